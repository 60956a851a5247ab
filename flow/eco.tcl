# lisboa_acq routed design repair

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/6_2_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/6_2_route.spef"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$flow_dir/6_3_eco.placed.odb"}]

# Read the routed database
read_db $eco_input
set block [ord::get_db_block]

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
  puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] $slow_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] $fast_corner]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  puts [format "eco: %s %d slew and %d capacitance misses with the test pins free" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
  }
  puts "eco: $stage $cells standard cells without taps and fill"
}

# Time the routed wires: parasitics extracted from them on every net, and placement estimates for
# the nets that repair changes. The fill cells go first: removed after read_spef, they leave the
# estimator inconsistent and repair_design stops (EST-0104). Global-route estimates are not used:
# the guides read back from the routed database miss pins of some nets, and repair_design then
# stops on them (RSZ-0074).
remove_fillers
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $eco_spef
}
report_stage [expr {[info exists ::env(ECO_CHECK)] ? "rerouted" : "routed"}]

# Check a repaired and rerouted database on its own extraction, and stop there: every net with
# two pins or more must have a wire. ECO_CHECK_UNWIRE takes the wires off that many nets first,
# to see the check fail.
if {[info exists ::env(ECO_CHECK)]} {
  set taken 0
  foreach net [$block getNets] {
    if {[info exists ::env(ECO_CHECK_UNWIRE)] && $taken < $::env(ECO_CHECK_UNWIRE) && [$net getWire] ne "NULL" \
        && [$net getSigType] ni {POWER GROUND CLOCK}} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  set unwired 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  }
  puts "eco: $unwired nets with two pins or more without a wire"
  if {$unwired} {
    error "eco: $unwired nets are not routed"
  }
  exit 0
}

# Record every cell and the pins of every signal net, to find the wires that repair breaks. The
# three threshold voltages share each cell's layout, so a swap between them keeps its wires.
proc cell_state {inst} {
  set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}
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

# Count the endpoints that the repairs aim at
proc failing_endpoints {kind corner margin_ps} {
  return [llength [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $margin_ps]]
}
set eco_setup_margin_ps 5
set eco_hold_margin_ps 5
puts "eco: [failing_endpoints max $slow_corner $eco_setup_margin_ps] endpoints within $eco_setup_margin_ps ps of setup at $slow_corner,\
  [failing_endpoints min $fast_corner $eco_hold_margin_ps] within $eco_hold_margin_ps ps of hold at $fast_corner"

# Repair only the slew and capacitance misses on the extraction, with the test pins lifted as at
# placement. On run r11 this buffered 14 long nets along the SRAM row even without margin, and
# they are rerouted whole, over a quarter of the die. Long wires are not cut here: global routing
# does that.
set eco_repairs [expr {[info exists ::env(ECO_REPAIRS)] ? $::env(ECO_REPAIRS) : "slew setup hold"}]
if {"slew" in $eco_repairs} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 0 -cap_margin 0
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Give a root clock gate whose enable misses setup the SLVT cell. A root gate is clocked about
# 450 ps before the leaf registers that launch its enable, and the SLVT gate needs about 35 ps less
# setup time on the enable than the RVT one.
foreach gate {u_gate_wr.u_icg u_gate_dp.u_icg u_gate_cfg.u_icg u_gate_ctl.u_icg} {
  set slack [get_property [get_pins $gate/ENA] slack_max]
  set master [get_property [get_cells $gate] ref_name]
  if {$slack < 0 && ![string match *_SL $master]} {
    set slvt [regsub {_(R|L)$} $master _SL]
    replace_cell $gate $slvt
    puts [format "eco: %s enable slack %.1f ps, %s replaced by %s" $gate $slack $master $slvt]
  }
}

# Repair hold at the fast corner with the test pins lifted, then setup at the slow corner on the
# worst paths by sizing and threshold-voltage swaps. repair_timing -setup as the first repair of
# the session crashed (signal 11) on r11's database. Setup gets no buffers: on run r11 they
# went onto high-fanout nets that span the correlator, and every net of a changed cell is rerouted
# whole. The pass and buffer limits keep the repair to a few hundred cells.
if {"hold" in $eco_repairs} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_timing -hold -hold_margin $eco_hold_margin_ps -max_buffer_percent 0.3 -verbose
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {"setup" in $eco_repairs} {
  repair_timing -setup -setup_margin $eco_setup_margin_ps -max_passes 10 -max_repairs_per_pass 20 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
}
report_stage "repaired on estimates"

# Legalize only new and resized cells: the others are locked while the placer runs. If they find
# no room between locked neighbours, the repair is not local and the stage stops.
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
if {$locked_placement} {
  error "eco: legalizing new and resized cells between locked neighbours failed: $message"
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
set unwired 0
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
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  lappend nets_to_route $net
  dict set changed_names $name 1
}
puts "eco: [dict size $changed_cells] cells added, resized or moved, [dict size $changed_names] of their nets to route\
  ($unwired of them lost their wires here)"

# Route too every net that repair left without a wire although its pins and cells are as before.
# On r11's database repair_timing -setup took the wires off 71 such nets, around the moves that it
# tried and undid.
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed_names [$net getName]]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend nets_to_route $net
    dict set changed_names [$net getName] 1
    incr bare
  }
}
puts "eco: $bare more nets without wires after repair, [dict size $changed_names] nets to route"

# Stop where the repair is not local. The bound is on the nets to route, which set the size of
# the routing window.
set max_nets_to_route [expr {[info exists ::env(ECO_MAX_NETS)] ? $::env(ECO_MAX_NETS) : 2000}]
if {[dict size $changed_names] > $max_nets_to_route} {
  error "eco: [dict size $changed_names] nets to route, more than the bound of $max_nets_to_route"
}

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
puts "eco: $remade nets that repair created made again for the router"

# Route the changed nets globally; every other net keeps its guides and its wires
global_route -end_incremental -congestion_report_file $flow_dir/6_3_eco.congestion.rpt
set unguided 0
foreach name [dict keys $changed_names] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: the incremental global router left $unguided changed nets without guides"
}
set unrouted 0
set expected 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
  if {[dict exists $changed_names [$net getName]]} {
    incr expected
  }
}
puts "eco: $unrouted nets without wires, $expected expected"
if {$unrouted != $expected} {
  error "eco: $unrouted nets without wires, but $expected changed nets to route"
}

# Fill the rows again, as before the first detailed route
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Write the placed database and the nets that the incremental route must wire
write_db $eco_output
set net_list [open [file rootname $eco_output].nets w]
puts $net_list [join [lsort [dict keys $changed_names]] \n]
close $net_list
