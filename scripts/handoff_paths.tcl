# Stream paths through the timing model and the flat design

source flow/config.tcl
set design lisboa_acq
set view $::env(PATHS_VIEW)
set corner $::env(PATHS_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)

foreach vt $flow_vts {
  foreach lib [corner_libs $corner $vt] {
    read_liberty $lib
  }
}

# The model sits alone in a wrapper whose ports meet its pins. Its arcs already hold the block's
# derates and clock tree, so the wrapper takes no derate, and the budgets count from the clock
# port: an input arrives at the block's mean clock arrival plus its budget, and an output is
# captured at that arrival less its budget.
if {$view eq "model"} {
  read_liberty $handoff_dir/${design}_$corner.lib
  set handle [open $handoff_dir/$design.v]
  set netlist [read $handle]
  close $handle
  regexp {module\s+lisboa_acq\s*\(([^;]*)\);} $netlist -> port_list
  set declarations [join [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;$} $netlist] "\n"]
  set wrapper $work_dir/paths_wrapper.v
  set handle [open $wrapper w]
  set names [lmap port [split [string map {, " " \n " "} $port_list]] {if {$port eq ""} continue; set port}]
  puts $handle "module ${design}_wrapper ([join $names {, }]);"
  puts $handle [string trim $declarations]
  puts $handle " $design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design ${design}_wrapper
  set latency $::env(PATHS_LATENCY)
  create_clock -name clk -period 1000 [get_ports clk]
  # Propagate the clock as after the top's tree. With an ideal clock OpenSTA adds the model's
  # clock-tree arcs to arcs that already hold the tree (PATHS_IDEAL=1 shows it).
  if {![info exists ::env(PATHS_IDEAL)]} {
    set_propagated_clock [get_clocks clk]
  }
  set_clock_uncertainty -setup 30 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_load 10 [all_outputs]
  foreach {ports direction budget} {
    {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast} input 400
    s_axis_tready output 400
    m_axis_tready input 500
    {m_axis_tvalid m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast} output 500
  } {
    set sign [expr {$direction eq "input" ? 1 : -1}]
    set_${direction}_delay -clock clk -max [expr {$sign * $latency + $budget}] [get_ports $ports]
    set_${direction}_delay -clock clk -min [expr {$sign * $latency}] [get_ports $ports]
  }
} else {
  read_liberty $macro_lib
  read_verilog $handoff_dir/$design.v
  link_design $design
  read_spef $handoff_dir/${design}_$corner.spef
  read_sdc $handoff_dir/${design}_func.sdc
}

# Report the worst input and output path of each stream, setup and hold
set missing 0
foreach {label from to} {
  "s_axis input" {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast} {}
  "s_axis output" {} s_axis_tready
  "m_axis input" m_axis_tready {}
  "m_axis output" {} {m_axis_tvalid m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast}
} {
  set ends [expr {$from ne "" ? [list -from [get_ports $from]] : [list -to [get_ports $to]]}]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side {*}$ends]
    if {[llength $paths] == 0} {
      puts "paths: $view $corner $label $check FAIL, no path"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    puts [format "paths: %s %s %s %s slack %.1f ps, %s to %s" $view $corner $label $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $side -format full_clock_expanded -digits 1 {*}$ends
  }
}
if {$missing} {
  exit 1
}
