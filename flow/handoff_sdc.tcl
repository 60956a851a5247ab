# lisboa_acq hand-off constraints

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set mode $::env(HANDOFF_MODE)
set source_sdc constraints/lisboa_acq_$mode.sdc
set_thread_count 1
source $platform_dir/liberty_suppressions.tcl
set design lisboa_acq

# Load every corner, so that the reference pin of the port budgets is the one nearest the mean
# arrival at all of them, not at one
set view_corners {SS TT FF}
read_db $flow_dir/6_final.odb
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach vt $flow_vts {
    foreach lib [corner_libs $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_lib
}
foreach corner $view_corners {
  read_spef -corner $corner $flow_dir/6_final.spef
}
set ::clock_tree_built 1
puts "handoff sdc: $mode mode, design and parasitics of $view_corners read"

# Commands an integrator's timer reads, and those whose result is a plain object list
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing
  set_units current_design
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}

# Render an evaluated value as SDC text: objects by name, anything else as it stands
proc render_word {value} {
  if {[regexp {_p_(Port|Pin|Instance|Net|Clock)$} $value -> kind]} {
    set command [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} $kind]
    return "\[$command {[get_full_name $value]}\]"
  }
  return $value
}

proc render_list {value} {
  set objects {}
  set kinds {}
  foreach word $value {
    if {[regexp {_p_(\w+)$} $word -> kind]} {
      lappend objects $word
      lappend kinds $kind
    }
  }
  if {[llength $objects] == 0 || [llength $objects] != [llength $value]} {
    return [join [lmap word $value {render_word $word}] " "]
  }
  if {[llength [lsort -unique $kinds]] != 1} {
    error "handoff sdc: a value mixes object kinds: $kinds"
  }
  if {[llength $objects] == 1} {
    return [render_word [lindex $objects 0]]
  }
  set command [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks} [lindex $kinds 0]]
  return "\[$command {[join [lmap object $objects {get_full_name $object}] " "]}\]"
}

# Replace each command substitution that is not a plain object query by its value
proc evaluate_substitutions {text} {
  global object_commands
  set result ""
  set position 0
  while {[set open [string first "\[" $text $position]] >= 0} {
    append result [string range $text $position [expr {$open - 1}]]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
      set character [string index $text $index]
      if {$character eq "\[" && [string index $text [expr {$index - 1}]] ne "\\"} {
        incr depth
      } elseif {$character eq "\]" && [string index $text [expr {$index - 1}]] ne "\\"} {
        incr depth -1
        if {$depth == 0} break
      }
    }
    set inner [string range $text [expr {$open + 1}] [expr {$index - 1}]]
    if {[lindex [split [string trim $inner]] 0] in $object_commands} {
      append result "\[$inner\]"
    } else {
      append result [render_list [uplevel #0 $inner]]
    }
    set position [expr {$index + 1}]
  }
  append result [string range $text $position end]
  return $result
}

# Read the source command by command. Comments stay with the next command that is written.
set handle [open $source_sdc]
set lines [split [read $handle] "\n"]
close $handle
set output {}
set pending {}
set replacements {}
set command ""
set propagated {}
foreach line $lines {
  if {$command eq ""} {
    if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
      lappend pending $line
      continue
    }
  }
  append command $line "\n"
  if {![info complete $command]} continue
  set text [string trim $command]
  set command ""
  set name [lindex [split $text] 0]

  # Evaluate the command in the session, as a timer would
  uplevel #0 $text

  # Drop the procedures' source and keep each variable's value as SDC text
  if {$name eq "source"} {
    set pending {}
    continue
  }
  if {$name eq "set"} {
    regexp {^set\s+(\w+)\s+(.*)$} $text -> variable value_text
    if {[regexp {^\[(\w+)} $value_text -> inner] && $inner in $object_commands} {
      dict set replacements $variable $value_text
    } else {
      dict set replacements $variable [render_list [set ::$variable]]
    }
  } else {
    set rendered [evaluate_substitutions $text]
    foreach variable [lsort -decreasing [dict keys $replacements]] {
      set value [dict get $replacements $variable]
      set rendered [string map [list "\{*\}\$$variable" $value "\$$variable" $value] $rendered]
    }
    if {[string first "\$" $rendered] >= 0} {
      error "handoff sdc: a variable is left in: $rendered"
    }
    if {$name ni $sdc_commands} {
      error "handoff sdc: $name is no SDC command"
    }
    lappend output {*}$pending $rendered
    set pending {}
  }

  # Write down a clock that the evaluation propagated, since the procedures did it unseen
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[$clock is_propagated] && $clock_name ni $propagated} {
      lappend propagated $clock_name
      if {$name ne "set_propagated_clock"} {
        lappend output "" "# Clocks are propagated on the built tree" "set_propagated_clock \[get_clocks {$clock_name}\]"
      }
    }
  }
}
if {[string trim $command] ne ""} {
  error "handoff sdc: $source_sdc ends inside a command"
}

# Write the stand-alone constraints, with a title and the time and load units of the kit's Liberty
set target $handoff_dir/${design}_$mode.sdc
set handle [open $target w]
puts $handle "# [string map {"# " ""} [lindex $lines 0]], hand-off"
puts $handle "# Generated by flow/handoff_sdc.tcl from $source_sdc, evaluated on $flow_dir/6_final.odb"
puts $handle ""
puts $handle "set_units -time ps -capacitance fF"
puts $handle "current_design $design"
puts $handle [join $output "\n"]
close $handle
puts "handoff sdc: $target"

# Write the constraints as this session holds them, for the stand-alone check to compare with
write_sdc -no_timestamp $work_dir/${design}_$mode.session.sdc
puts "handoff sdc: $work_dir/${design}_$mode.session.sdc"

# Write the timing model's variant of the functional constraints, without driving cells:
# write_timing_model adds a driver's delay to every arc from its port (from the clock port, to
# all of them), and the level above times its own drivers into the pins
if {$mode eq "func"} {
  set model_target $work_dir/${design}_model.sdc
  set handle [open $model_target w]
  puts $handle "# [string map {"# " ""} [lindex $lines 0]], for write_timing_model"
  puts $handle "# Generated by flow/handoff_sdc.tcl from $source_sdc, without driving cells"
  puts $handle ""
  set dropped 0
  foreach line [split [join $output "\n"] "\n"] {
    if {[string match set_driving_cell* $line]} {
      incr dropped
      continue
    }
    puts $handle $line
  }
  close $handle
  if {$dropped == 0} {
    error "handoff sdc: no set_driving_cell in $source_sdc"
  }
  puts "handoff sdc: $model_target"
}
