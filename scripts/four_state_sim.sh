#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

# Take an optional folder of files that replace RTL files of the same name
replacements=${1:-}
work=build/checks/four_state${replacements:+_$(basename "$replacements")}
# Compile the clock gate cell from the platform's own model, by path
kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/four_state_tb.sv
started=$(date +%s)

fail() {
  echo "four_state_sim: $*"
  echo "four_state_sim: FAIL"
  exit 1
}

# Check the tools and inputs
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$kit_model" ] || fail "platform model $kit_model is missing"
[ -f "$bench" ] || fail "$bench is missing"
mkdir -p "$work"

# List the RTL files, package first as design.json gives them
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list of design.json"
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no RTL files"
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file from design.json is missing"
done

# Swap in replacement files
if [ -n "$replacements" ]; then
  [ -d "$replacements" ] || fail "$replacements is not a folder"
  for replacement in "$replacements"/*.sv "$replacements"/*.v; do
    [ -f "$replacement" ] || continue
    found=0
    for index in "${!files[@]}"; do
      if [ "$(basename "${files[$index]}")" = "$(basename "$replacement")" ]; then
        files[$index]=$replacement
        found=1
      fi
    done
    [ "$found" -eq 1 ] || fail "$replacement replaces no RTL file"
    echo "four_state_sim: using $replacement"
  done
fi

# Compile with Icarus
echo "four_state_sim: compiling ${#files[@]} RTL files, tb/fakeram_256x128.v and $kit_model ($(iverilog -V 2>&1 | head -1))"
iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "${files[@]}" tb/fakeram_256x128.v "$kit_model" "$bench" \
  > "$work/compile.log" 2>&1
status=$?
sorry=$(grep -c 'sorry: constant selects in always_\* processes' "$work/compile.log")
echo "four_state_sim: $sorry notes that an always_* process wakes on a whole array (slower, same results)"
grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | grep -v 'ifnone with an edge-sensitive path' | sed 's/^/  /'
if [ "$status" -ne 0 ] || grep -q -i 'error' "$work/compile.log"; then
  fail "Icarus did not compile the design, see $work/compile.log"
fi

# Simulate
echo "four_state_sim: simulating, log in $work/sim.log"
timeout 900 stdbuf -oL vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log" |
  grep --line-buffered -v -E '^WARNING: .*readmemh.*Not enough words|\$finish called' | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation ran past 900 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^FOUR-STATE FAIL' "$work/sim.log" && fail "a control output was unknown after reset, or the run was incomplete"
grep -q '^FOUR-STATE PASS' "$work/sim.log" || fail "the bench gave no verdict"

echo "four_state_sim: done in $(( $(date +%s) - started )) s"
echo "four_state_sim: PASS"
