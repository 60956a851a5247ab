# lisboa_acq final database

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set design lisboa_acq
set rcx_rules $platform_dir/rcx_patterns.rules

# Set wire parasitics; the kit leaves M8 and M9 without resistance, which stops power analysis
proc set_parasitics {} {
  global platform_dir upper_layer_resistance
  source $platform_dir/setRC.tcl
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
  }
}

# Read the routed database
read_db [expr {[info exists ::env(FINISH_DATABASE)] ? $::env(FINISH_DATABASE) : "$flow_dir/6_2_route.odb"}]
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
set_parasitics
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]

# Connect every supply pin and check the placement. global_connect skips dont_touch cells, and
# the clock tree's cells are dont_touch, so the flag is lifted while it runs.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply
    }
  }
}
puts "finish: [llength $held] dont_touch cells connected, $open_supply supply pins left open"
if {$open_supply > 0} {
  error "finish: $open_supply supply pins are on no net"
}
check_placement

# Write the database, DEF and netlist before extraction, which drops the router's patches.
# The netlist leaves out cells without logic: taps, fill and decap.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $flow_dir/6_final.v

# Extract parasitics with the kit's rules and time both corners on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/6_final.spef
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $flow_dir/6_final.spef
}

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
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells: %s %d standard cells, %.1f um2 without taps and fill, SLVT %.1f%%" $stage $cells $area \
    [expr {100.0 * $slvt / $cells}]]
}
report_stage routed
report_checks -path_delay max -scenes $slow_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes $fast_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/6_final.drv.rpt

# Write the constraints as read, with the port budgets' reference pin resolved
write_sdc $flow_dir/6_final.sdc

# Write the layout picture without the supply mesh, which would hide the signal routing. The
# renderer needs Qt's offscreen platform in a session without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $flow_dir/6_final.png

# Stream the GDS with KLayout: the kit's layer map from its technology file, with the LEFs
# named by absolute path, and the cells' GDS merged in. The SRAM has no GDS in the kit, so it
# stays an empty cell, as the stock flow allows for fakeram.
set lefs [concat [list $tech_lef] $cell_lefs [list $macro_lef]]
set handle [open $platform_dir/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lef_entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set handle [open $flow_dir/6_final.lyt w]
puts -nonewline $handle $technology
close $handle
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) $macro_master
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=[file normalize $flow_dir/6_final.def] \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $flow_dir/6_final.gds] \
  -rd tech_file=[file normalize $flow_dir/6_final.lyt] \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: $flow_dir/6_final.gds"
