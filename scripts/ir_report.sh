#!/usr/bin/env bash
# IR report hand-off

set -u
cd "$(dirname "$0")/.."

fail() {
  echo "ir_report: $*"
  echo "ir_report: FAIL"
  exit 1
}

# Take the output folder of a whole sign-off run and the hand-off folder
[ $# -ge 1 ] || fail "give a sign-off output folder, e.g. scripts/ir_report.sh build/signoff/lisboa_acq [HANDOFF_DIR]"
run=$1
handoff=${2:-build/handoff/ir}
[ -f "$run/report.json" ] || fail "$run/report.json is missing"

# Check that the run measured power and drop, and list its figures
echo "ir_report: reading $run/report.json"
mkdir -p "$handoff"
python3 - "$run/report.json" > "$handoff/figures.md" <<'EOF' || { cat "$handoff/figures.md"; fail "the run has no power and drop figures to hand off"; }
import json
import sys

report = json.load(open(sys.argv[1]))
missing = [check for check in ("power", "ir") if check in report.get("not_run", []) or check not in report.get("checks", {})]
if missing:
    print(f"ir_report: the run did not make the {' and '.join(missing)} check{'s' if len(missing) > 1 else ''}")
    sys.exit(1)
if report.get("early") or report.get("not_run"):
    print(f"ir_report: the run left out {', '.join(report.get('not_run', [])) or 'the layout checks'}, so it is no whole run")
    sys.exit(1)
figures = report.get("figures", {})
if "ir_drop_pct" not in figures or "power_mw" not in figures:
    print("ir_report: report.json lacks ir_drop_pct or power_mw")
    sys.exit(1)
wanted = [name for name in figures if name.startswith(("ir_drop", "power_mw", "workload_"))
          or name.endswith("_power_mw")]
print("| figure | value |")
for name in sorted(wanted):
    print(f"| {name} | {figures[name]} |")
for check in ("power", "ir"):
    print(f"| {check} check | {report['checks'][check]['status']} |")
print(f"| sign-off verdict | {report.get('verdict')} |")
EOF

# Find the workload's activity by pin, its simulation log, the power by instance and the drop maps
activity=$run/activity/activity.tcl
workload_log=$run/activity/run.log
instances=$run/power/instances.tsv
for file in "$activity" "$workload_log" "$instances"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
grep -q 'SUMMARY test workload:' "$workload_log" && grep -q '^BENCH PASS' "$workload_log" ||
  fail "$workload_log is no passing run of the workload test"
mapfile -t maps < <(find "$run/ir" -maxdepth 1 -type f -name '*.csv' 2>/dev/null | sort)
[ "${#maps[@]}" -gt 0 ] || fail "no drop maps under $run/ir"

# Collect
cp "$run/report.json" "$activity" "$instances" "${maps[@]}" "$handoff/"
cp "$workload_log" "$handoff/workload_run.log"
sed 's/^/  /' "$handoff/figures.md"
pins=$(grep -c '^set ' "$activity")
[ "$pins" -gt 0 ] || fail "$activity gives no pin activity"
echo "ir_report: activity of $pins pins, power of $(( $(wc -l < "$instances") - 1 )) instances and ${#maps[@]} drop maps copied to $handoff"
echo "ir_report: PASS"
