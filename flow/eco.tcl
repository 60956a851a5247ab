# lisboa_acq routed design repair
#
# Repairs slew, setup and hold on the routed database with its extracted parasitics, legalizes
# only new and resized cells, and routes the nets that changed. On run r09's database (trial of
# 2026-12-20) the repairs and the incremental global route completed: setup from -45.4 to +5.2 ps
# on placement estimates for the new nets, 374 cells changed and 707 nets to route. The detailed
# router then worked through its first iteration over the whole die at the pace and memory of
# the first route (33 GB after 7 minutes), so the run was stopped and the stage is not in the
# default chain. A repair by threshold-voltage swaps alone, which would keep every wire, stopped
# with a segmentation fault in the global router's callback on swapMaster.

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/6_2_route.odb"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$flow_dir/6_3_eco.odb"}]

# Read the routed database
read_db $eco_input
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

set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]
set flop_patterns {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Report slack at each corner, the electrical misses and cell counts
proc report_stage {stage} {
  global block slow_corner fast_corner
  set slow [sta::find_scene $slow_corner]
  set fast [sta::find_scene $fast_corner]
  puts [format "timing: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] $slow_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] $fast_corner]
  puts [format "timing: %s %d slew and %d capacitance misses" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
  }
  puts "cells: $stage $cells standard cells without taps and fill"
}

# Time the routed wires: parasitics extracted from them on every net, and placement estimates for
# the nets that repair changes. Extraction runs in a session of its own, because it rewrites the
# wires and the detailed router then misses pins of the nets that it reroutes. Global-route
# estimates are not used: the guides read back from the routed database miss pins of some nets,
# and repair_design then stops on them (RSZ-0074).
set routed_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/6_2_route.spef"}]
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $routed_spef
}
report_stage routed

# Record every cell and the pins of every signal net, to find the wires that repair breaks. The
# three threshold voltages share each cell's layout, so a swap between them keeps its wires.
proc cell_state {inst} {
  set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew and capacitance with a margin, since the misses left after routing sit on long
# enable nets whose extracted load exceeds the estimate. Wires are cut at 100 um as well: each
# SRAM write-data bit runs about 200 um along the row from one register to eight macros, and a
# single buffer left up to 497 ps of slew and 221 ps of wire delay at the far bank after global
# routing. The test pins are lifted, as at placement.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length 100 -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Give a root clock gate whose enable misses setup the SLVT cell. A root gate is clocked about
# 450 ps before the leaf registers that launch its enable, and the SLVT gate needs about 35 ps less
# setup time on the enable than the RVT one.
foreach gate {u_gate_wr.u_icg u_gate_dp.u_icg u_gate_cfg.u_icg} {
  set slack [get_property [get_pins $gate/ENA] slack_max]
  set master [get_property [get_cells $gate] ref_name]
  if {$slack < 0 && ![string match *_SL $master]} {
    set slvt [regsub {_(R|L)$} $master _SL]
    replace_cell $gate $slvt
    puts [format "eco: %s enable slack %.1f ps, %s replaced by %s" $gate $slack $master $slvt]
  }
}

# Repair setup at the slow corner, then hold at the fast corner with the test pins lifted
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
repair_timing -setup -setup_margin $eco_setup_margin_ps -max_iterations $repair_iterations -verbose
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $eco_hold_margin_ps -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize only new and resized cells: the rest are locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] \
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set locked_placement [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Free every cell where a new or resized cell finds no room between locked neighbours
if {$locked_placement} {
  puts "eco: legalizing with locked cells failed ($message), legalizing with every cell free"
  detailed_placement
}
check_placement

# Open the incremental global router only now. With it open during repair, repair_timing
# stopped with GRT-0703 (no routing segment reaches a pin) on a net that repair_design had
# buffered.
global_route -start_incremental

# Remove the wires of every net whose pins changed or whose cells moved or changed size
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set rerouted 0
set nets_to_route {}
set changed_names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  if {$changed} {
    lappend nets_to_route $net
    dict set changed_names $name 1
  }
}
puts "eco: [dict size $changed_cells] cells added, resized or moved, $rerouted nets to route again"

# Mark the nets of every changed cell for the incremental router: the changes came before it
# was opened, so it has not seen them. A move away and back again marks each net of the cell.
foreach name [dict keys $changed_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 1}] $y
  $inst setLocation $x $y
}

# The router does not know the nets that repair created before it was opened (a first run left
# all 372 of them without guides), so each is made again: a new net takes its pins and its name.
set remade 0
foreach net $nets_to_route {
  set name [$net getName]
  if {[dict exists $nets_before $name]} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set sig_type [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set remade_net [odb::dbNet_create $block $name]
  $remade_net setSigType $sig_type
  foreach iterm $iterms {
    $iterm connect $remade_net
  }
  foreach bterm $bterms {
    $bterm connect $remade_net
  }
  incr remade
}
set nets_to_route {}
foreach name [dict keys $changed_names] {
  lappend nets_to_route [$block findNet $name]
}
puts "eco: $remade nets that repair created made again for the router"

# Route the changed nets globally. Repair has already removed the wires of the nets that it
# touched.
global_route -end_incremental -congestion_report_file $flow_dir/6_3_eco.congestion.rpt
set unguided 0
foreach net $nets_to_route {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
puts "eco: $unguided of [llength $nets_to_route] changed nets without global routing guides"
if {$unguided} {
  error "eco: the incremental global router left $unguided changed nets without guides"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires before detailed routing"

# Fill the rows again, as before the first detailed route
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

# Route in detail
detailed_route \
  -droute_end_iter 30 \
  -output_drc $flow_dir/6_3_eco.drc.rpt \
  -verbose 1
check_antennas -report_file $flow_dir/6_3_eco.antenna.rpt
write_db $eco_output

# Report the repaired design on its own extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_3_eco.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $flow_dir/6_3_eco.spef
}
report_stage repaired
