#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."

started=$(date +%s)

fail() {
  echo "scan_shift_sim: $*"
  echo "scan_shift_sim: FAIL"
  exit 1
}

# Take a netlist, or a database whose netlist is written here, and the chain list that the flow
# wrote beside its global placement
[ $# -ge 1 ] || fail "give a netlist or database, e.g. scripts/scan_shift_sim.sh build/flow/6_final.v [CHAINS]"
design=$1
chains=${2:-$(dirname "$design")/4_1_global_place.chains}
name=$(basename "$design")
work=${CHECKS_DIR:-build/checks}/scan_${name%.*}
[ -f "$design" ] || fail "$design is missing"
[ -f "$chains" ] || fail "chain list $chains is missing"
for tool in openroad iverilog vvp python3 tclsh; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Write the netlist of a database
case "$design" in
  *.v)
    netlist=$design
    ;;
  *.odb)
    netlist=$work/netlist.v
    echo "scan_shift_sim: writing the netlist of $design"
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/write_netlist.tcl"
    openroad -no_init -exit -threads "${CHECK_THREADS:-4}" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
      { tail -5 "$work/write_netlist.log"; fail "openroad could not write the netlist"; }
    ;;
  *)
    fail "$design is neither a netlist (.v) nor a database (.odb)"
    ;;
esac
[ -s "$netlist" ] || fail "the netlist $netlist is empty"
echo "scan_shift_sim: simulating $netlist"

# Check the chain list against the netlist, and derive each chain's delay and inversion
echo "scan_shift_sim: reading $chains"
python3 - "$chains" "$netlist" "$work" <<'EOF' || fail "the chain list or the netlist does not fit"
import os
import re
import sys

chains_path, netlist, work = sys.argv[1:4]

# Cells of the netlist, by instance name as the database writes it
cells = {}
for line in open(netlist):
    match = re.match(r"^ (\w+) (\\\S+|\w+)\s+\(", line)
    if match:
        cells[match.group(2).lstrip("\\")] = match.group(1)
scan_flops = {name for name, cell in cells.items() if cell.startswith("SDF")}
print(f"scan_shift_sim: netlist has {len(cells)} instances, {len(scan_flops)} scan flops")

# Parse the chain list strictly
errors = []
chains = {}
current = None
for number, line in enumerate(open(chains_path), 1):
    text = line.strip()
    if not text or text.startswith("#"):
        continue
    start = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\]", text)
    end = re.fullmatch(r"scan_out\[(\d+)\]", text)
    if start and start.group(1) == start.group(2) and current is None:
        current = int(start.group(1))
        if current in chains:
            errors.append(f"line {number}: chain {current} listed twice")
        chains[current] = []
    elif end and current is not None and int(end.group(1)) == current:
        current = None
    elif re.fullmatch(r"\S+", text) and current is not None:
        chains[current].append((number, text.replace("\\", "")))
    else:
        errors.append(f"line {number}: unparsed: {text}")
if current is not None:
    errors.append(f"chain {current} has no scan_out line")

# Check the flops and work out when a bit comes out
# Each 10 ns cycle applies its bit at 2 ns, has the rising edge at 5 ns and the falling edge at
# 10 ns, and strobes scan_out at 9 ns. A flop takes its input at the first edge of its kind
# after the previous stage changed, so a chain of N flops shows a bit N - 1 cycles later.
table = []
seen = set()
for chain in range(16):
    if chain not in chains:
        errors.append(f"chain {chain} is missing")
        continue
    time = 2
    falling = 0
    for number, name in chains[chain]:
        cell = cells.get(name)
        if cell is None:
            errors.append(f"line {number}: {name} is not in the netlist")
            continue
        if not cell.startswith(("SDFH", "SDFL")):
            errors.append(f"line {number}: {name} is a {cell}, not a scan flop")
            continue
        if name in seen:
            errors.append(f"line {number}: {name} is on two chains")
        seen.add(name)
        phase = 0 if cell.startswith("SDFL") else 5
        falling += phase == 0
        time = (time - phase) // 10 * 10 + 10 + phase
    length = len(chains[chain])
    delay = time // 10
    # Every scan flop drives the chain from QN, so each one inverts
    table.append(f"{chain} {length} {delay} {length % 2}")
    print(f"scan_shift_sim: chain {chain}: {length} flops, {falling} falling-edge, "
          f"expect the pattern after {delay} cycles, inverted {length % 2}")
extra = sorted(set(chains) - set(range(16)))
if extra:
    errors.append(f"chains {extra} have no ports")
missing = scan_flops - seen
if missing:
    errors.append(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")
for error in errors[:20]:
    print(f"scan_shift_sim: {error}")
if errors:
    sys.exit(1)
open(os.path.join(work, "chains.txt"), "w").write("\n".join(table) + "\n")

# List the cells to model
open(os.path.join(work, "cells.txt"), "w").write("\n".join(sorted(set(cells.values()) - {"fakeram_256x128"})) + "\n")
EOF

# Model the cells from their typical Liberty
# The kit's own models flop in the active region, so a flop behind a clock gate takes the new
# value of an ungated flop at the same edge and a chain seems one flop short. Models written
# from Liberty flop by nonblocking assignment, as the ideal balanced clock of shift mode does.
echo "scan_shift_sim: writing cell models from Liberty"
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
    puts "scan_shift_sim: no Liberty function for \$cell"
    exit 1
  }
  puts \$handle "module \$cell;\nendmodule"
}
close \$handle
puts "scan_shift_sim: [llength \$written] cells modelled, [expr {[llength \$cells] - [llength \$written]}] without logic"
EOF
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} tclsh "$work/cell_models.tcl" || fail "the cell models could not be written"

# Compile the netlist
echo "scan_shift_sim: compiling with Icarus ($(iverilog -V 2>&1 | head -1))"
iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "$work/cell_models.v" tb/fakeram_256x128.v "$netlist" \
  tests/scan_shift_tb.sv > "$work/compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ] || grep -q -i 'error' "$work/compile.log"; then
  grep -i 'error' "$work/compile.log" | head -10
  fail "Icarus did not compile the netlist, see $work/compile.log"
fi

# Shift
echo "scan_shift_sim: simulating, log in $work/sim.log"
timeout 3600 stdbuf -oL vvp -n "$work/sim.vvp" +chains="$work/chains.txt" 2>&1 | tee "$work/sim.log" |
  grep --line-buffered -E '^(scan|chain|ERROR|SCAN)' | sed -u 's/^/  /'
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "the simulation ran past 3600 s"
[ "$status" -eq 0 ] || fail "vvp stopped with status $status"
grep -q '^SCAN FAIL' "$work/sim.log" && fail "a chain did not shift its pattern as listed"
grep -q '^SCAN PASS' "$work/sim.log" || fail "the bench gave no verdict"

echo "scan_shift_sim: done in $(( $(date +%s) - started )) s"
echo "scan_shift_sim: PASS"
