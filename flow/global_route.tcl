# lisboa_acq global routing

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl

# Read the clock tree database
read_db $flow_dir/5_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read setup and hold corners. The SRAM has a typical view only, which serves both.
set fast_corner FF
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach vt $flow_vts {
    foreach lib [corner_libs $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_lib
}

# Set wire parasitics; the kit leaves M8 and M9 without resistance
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
}

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]
set flop_patterns {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns]

# Report slack at each corner, cell area and the SLVT share
proc report_stage {stage} {
  global block slow_corner fast_corner dbu
  set slow [sta::find_scene $slow_corner]
  set fast [sta::find_scene $fast_corner]
  puts [format "timing: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] $slow_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] $fast_corner]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells: %s %d standard cells, %.1f um2 without taps, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
}

# Route signals on M2 to M7 and the clock on M4 to M7; M8 and M9 carry supply alone
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Keep routing capacity in reserve where pin access crowds: M2 carries the M1 pins' vias and
# the rails, M3 the vias up from it. The upper layers need less.
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Without -allow_congestion the router stops with an error on any overflow,
# after writing the congestion report.
global_route \
  -congestion_iterations 100 \
  -congestion_report_file $flow_dir/6_1_grt.congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage "global route"

# Repair slew, capacitance and fanout on the routed wires, with the test pins lifted as at
# placement, and reroute what moved. The margins cover the step from global-route estimates to
# extracted wires: with 10% margins, 12 pins at the ends of long nets still came out at
# 0.331 ns against 0.32 ns on the extracted design (run r09).
#
# Nets of more than 40 loads are split as well. On run r13 net7500, a placement repair buffer's
# net to 54 loads within 28 x 26 um, passed here on its estimates and reached 0.352 ns at its far
# pins on the extracted wires; and the 56-load select of the 64-bit output register's mux gave
# 90 ps of wire delay on the one path that missed setup (m_axis_tready to u_output.tdata_q[0]).
# The limit holds in this session only: sign-off has no fanout limit, and the clock and scan
# enable trees are built to their own.
set max_fanout 40
proc count_wide_nets {limit} {
  global block
  set wide 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr wide
    }
  }
  return $wide
}
puts "fanout: [count_wide_nets $max_fanout] signal nets over $max_fanout loads before repair"
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
puts "fanout: [count_wide_nets $max_fanout] signal nets over $max_fanout loads after repair"

# The repair splits a wide net with the smallest buffer that meets its estimates. On run r14 four
# such BUFx2 cells, each on 40 loads over up to 54 x 31 um, brought their far pins to 0.384 ns
# of slew at SS on the extracted wires, against 0.32 ns. On those same wires, read at SS alone,
# the worst far pin came to 0.335 ns with an SLVT BUFx2, 0.257 ns with BUFx4f, 0.198 ns with
# BUFx6f and 0.159 ns with BUFx12f. So every buffer that drives more than 24 loads is made at
# least a BUFx6f here, in its own flavor, before the placement is legalized. On run r19 one LVT
# BUFx6f on 40 loads still reached 0.329 ns at SS, so a buffer on more than 32 loads is made a
# BUFx12f.
set wide_net_loads 24
set wide_net_master BUFx6f
set widest_net_loads 32
set widest_net_master BUFx12f
proc size_wide_net_buffers {limit master_base} {
  global block
  set sized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads <= $limit} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> strength vt]} continue
    regexp {^BUFx(\d+)} $master_base -> wanted
    if {$strength >= $wanted} continue
    set master [[ord::get_db] findMaster ${master_base}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "fanout: no master ${master_base}_ASAP7_75t_$vt"
    }
    $inst swapMaster $master
    incr sized
  }
  return $sized
}
puts "fanout: [size_wide_net_buffers $widest_net_loads $widest_net_master] buffers on nets over $widest_net_loads loads made $widest_net_master"
puts "fanout: [size_wide_net_buffers $wide_net_loads $wide_net_master] buffers on nets over $wide_net_loads loads made $wide_net_master"
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_1_grt.congestion.rpt

# Repair setup at the slow corner, then hold at the fast corner with the test pins lifted, so
# that shift paths are repaired too, and reroute what moved. Setup keeps 10 ps for the step from
# global-route estimates to extracted wires.
estimate_parasitics -global_routing
set route_setup_margin_ps 10
repair_timing -setup -setup_margin $route_setup_margin_ps -max_iterations $repair_iterations -verbose
set hold_margin_ps 15
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_1_grt.congestion.rpt

# Pad the scan and data inputs whose hold rests on the skew between two branches, in two rounds
# on the rerouted wires (flow/scan_hold_pad.tcl)
source flow/scan_hold_pad.tcl
foreach round {1 2} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  scan_hold_pad $round
  detailed_placement
  global_route -end_incremental -congestion_report_file $flow_dir/6_1_grt.congestion.rpt
}
check_placement
global_connect
estimate_parasitics -global_routing
report_stage "global route repaired"
write_db $flow_dir/6_1_grt.odb

