# lisboa_acq placement

set load_database 4_1_global_place.odb
source flow/load.tcl
read_sdc constraints/lisboa_acq_func.sdc
set block [ord::get_db_block]

# Keep flops in RVT and leave SLVT to timing repair
set flop_patterns {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns *_ASAP7_75t_SL]
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout. Case analysis hides the test pins
# from repair_design, yet scan_en reaches every scan flop and clock gate in shift mode, so the
# repair runs with it lifted.
buffer_ports

# Give each net that drives several SRAMs a buffer beside each group of their pins. The SRAM
# write data go from one falling-edge register to all eight macros along the north row: in run
# r09 a single buffer drove the eight pins over about 200 um, with 509 ps of slew and 226 ps of
# wire delay at the far bank, and the half-cycle path missed setup by 45.4 ps. Pins closer than
# 20 um in x, a facing pair's pins across their channel, share a buffer.
set fanout_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set group_gap [expr {20 * $dbu}]
set fanout_buffers 0
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} {
      set box [$iterm getBBox]
      lappend macro_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $macro_pins] < 4} continue
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 1 $macro_pins] {
    if {[llength $group] && [lindex $pin 1] - [lindex $group end 1] > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group
  if {[llength $groups] < 2} continue
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      incr x [lindex $pin 1]
      incr y [lindex $pin 2]
    }
    set buffer [odb::dbInst_create $block $fanout_master "sram_fanout_$fanout_buffers"]
    set driven [odb::dbNet_create $block "sram_fanout_${fanout_buffers}_net"]
    [$buffer findITerm A] connect $net
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $driven
    }
    [$buffer findITerm Y] connect $driven
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr fanout_buffers
  }
  incr fanout_nets
}
puts "place: $fanout_buffers SRAM fan-out buffers on $fanout_nets nets"

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Legalize
detailed_placement
check_placement

# Repair setup at the slow corner, in LVT first and then with SLVT allowed. Each round is
# bounded, because a path far beyond repair otherwise takes every iteration.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use [concat $dont_use_cells $flop_patterns]
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose

# Legalize again and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

write_db $flow_dir/4_2_place.odb
report_worst_slack -max
report_tns
