# lisboa_acq hand-off abstract, netlists and scan chains

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count 1
set design lisboa_acq

read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# Write the abstract: pins, each routing layer blocked over the whole block, and the supply pins
# on M9 under the bumps
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
puts "handoff: $handoff_dir/$design.lef"

# Write the logic netlist without taps and fill, and the netlist with supply ports and every
# cell, as LVS compares it with the GDS
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $handoff_dir/$design.v
puts "handoff: $handoff_dir/$design.v"
write_verilog -include_pwr_gnd $handoff_dir/${design}_supply.v
puts "handoff: $handoff_dir/${design}_supply.v"

# Trace the scan chains
source scripts/handoff_scan.tcl
