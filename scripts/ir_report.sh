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
figures = report.get("figures", {})
wanted = [name for name in figures if name.startswith(("ir_drop", "power_mw", "workload_", "annotated_"))
          or name.endswith("_power_mw")]
if "ir_drop_pct" not in figures or "power_mw" not in figures:
    print("ir_report: report.json lacks ir_drop_pct or power_mw")
    sys.exit(1)
print(f"| figure | value |")
for name in sorted(wanted):
    print(f"| {name} | {figures[name]} |")
for check in ("power", "ir"):
    print(f"| {check} check | {report['checks'][check]['status']} |")
print(f"| sign-off verdict | {report.get('verdict')} |")
EOF

# Find the workload's activity and the drop maps
mapfile -t activity < <(find "$run/power" -type f \( -name '*.vcd*' -o -name '*.saif*' -o -name '*.fst' \) 2>/dev/null)
[ "${#activity[@]}" -gt 0 ] || fail "no activity file under $run/power"
mapfile -t maps < <(find "$run/ir" -maxdepth 1 -type f -name '*.csv' 2>/dev/null)
[ "${#maps[@]}" -gt 0 ] || fail "no drop maps under $run/ir"

# Collect
cp "$run/report.json" "${activity[@]}" "${maps[@]}" "$handoff/"
sed 's/^/  /' "$handoff/figures.md"
echo "ir_report: ${#activity[@]} activity files and ${#maps[@]} drop maps copied to $handoff"
echo "ir_report: PASS"
