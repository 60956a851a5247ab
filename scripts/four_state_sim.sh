#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

# Take a netlist or a database to simulate in place of the RTL, or a folder of files that
# replace RTL files of the same name
target=${1:-}
netlist=
replacements=
case "$target" in
  "") ;;
  *.v | *.odb) netlist=$target ;;
  *) replacements=$target ;;
esac
name=$(basename "$target")
work=${CHECKS_DIR:-build/checks}/four_state${target:+_${name%.*}}
# Compile the clock gate cell of the RTL from the platform's own model, by path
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
[ -f "$bench" ] || fail "$bench is missing"
mkdir -p "$work"

if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "$netlist is missing"
  command -v tclsh > /dev/null || fail "tclsh is not installed"

  # Write the netlist of a database
  if [ "${netlist%.odb}" != "$netlist" ]; then
    command -v openroad > /dev/null || fail "openroad is not installed"
    echo "four_state_sim: writing the netlist of $netlist"
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$work/netlist.v" > "$work/write_netlist.tcl"
    openroad -no_init -exit -threads "${CHECK_THREADS:-4}" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
      { tail -5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
    netlist=$work/netlist.v
  fi

  # List the cells of the netlist
  grep -q '^module lisboa_acq' "$netlist" || fail "$netlist has no module lisboa_acq"
  grep -oE '^ +[A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_]*) +\(' "$netlist" |
    awk '{print $1}' | grep -v -x fakeram_256x128 | sort -u > "$work/cells.txt"
  [ -s "$work/cells.txt" ] || fail "no cells found in $netlist"
  echo "four_state_sim: $netlist holds $(wc -l < "$work/cells.txt") kinds of cell"

  # Model the cells from their typical Liberty, since the kit has Verilog models of RVT cells only
  cat > "$work/cell_models.tcl" <<EOF
source flow/config.tcl
source tests/cell_models.tcl
set cells [split [string trim [read [open $work/cells.txt]]] \n]
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries {*}[corner_libs TT \$vt]
}
set written [write_cell_models \$libraries \$cells $work/cell_models.v]
set handle [open $work/cell_models.v a]
foreach cell \$cells {
  if {[lsearch -exact \$written \$cell] >= 0} continue
  if {![regexp {^(TAPCELL|FILLER|DECAP)} \$cell]} {
    puts "four_state_sim: no Liberty function for \$cell"
    exit 1
  }
  puts \$handle "module \$cell;\nendmodule"
}
close \$handle
puts "four_state_sim: [llength \$written] cells modelled from Liberty"
EOF
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} tclsh "$work/cell_models.tcl" || fail "the cell models could not be written"
  sources=("$work/cell_models.v" tb/fakeram_256x128.v "$netlist" "$bench")
  description="the netlist $netlist"
else
  # List the RTL files, package first as design.json gives them
  [ -f "$kit_model" ] || fail "platform model $kit_model is missing"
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
  sources=("${files[@]}" tb/fakeram_256x128.v "$kit_model" "$bench")
  description="${#files[@]} RTL files, tb/fakeram_256x128.v and $kit_model"
fi

# Compile with Icarus
echo "four_state_sim: compiling $description ($(iverilog -V 2>&1 | head -1))"
iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
sorry=$(grep -c 'sorry: constant selects in always_\* processes' "$work/compile.log")
[ "$sorry" -gt 0 ] && echo "four_state_sim: $sorry notes that an always_* process wakes on a whole array (slower, same results)"
grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log" | grep -v 'ifnone with an edge-sensitive path' |
  head -20 | sed 's/^/  /'
if [ "$status" -ne 0 ] || grep -q -i 'error' "$work/compile.log"; then
  fail "Icarus did not compile the design, see $work/compile.log"
fi

# Simulate, with the stimulus cut to FOUR_STATE_STIMULUS_CYCLES when it is set
options=()
if [ -n "${FOUR_STATE_STIMULUS_CYCLES:-}" ]; then
  options+=("+stimulus_cycles=$FOUR_STATE_STIMULUS_CYCLES")
  echo "four_state_sim: stimulus cut to $FOUR_STATE_STIMULUS_CYCLES cycles"
fi
echo "four_state_sim: simulating, log in $work/sim.log"
timeout 1800 stdbuf -oL vvp -n "$work/sim.vvp" "${options[@]}" 2>&1 | tee "$work/sim.log" |
  grep --line-buffered -v -E '^WARNING: .*readmemh.*Not enough words|\$finish called' | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation ran past 1800 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^FOUR-STATE FAIL' "$work/sim.log" && fail "a control output was unknown after reset, or the run was incomplete"
grep -q '^FOUR-STATE PASS' "$work/sim.log" || fail "the bench gave no verdict"

echo "four_state_sim: done in $(( $(date +%s) - started )) s"
echo "four_state_sim: PASS"
