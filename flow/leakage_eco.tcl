# lisboa_acq leakage recovery of the routed design
#
# Gives LVT logic cells with setup slack to spare at SS their RVT flavor. The flavors share their
# footprint and pins, so no wire changes. An RVT cell leaks about a tenth of its LVT twin at SS,
# where idle power is judged, and it is slower, so data paths lose setup slack and gain hold. Each pass swaps the cells above a slack threshold, then gives back LVT to every swapped
# cell on a path that ends below the margin, and to every swapped cell whose output slew or load
# breaks its bound, so a path that holds a swapped cell keeps at least the margin and the others
# keep their slack. Hold is read at FF alone on the database before and after, in sessions of
# their own. An RVT input pin loads its net a little less than the LVT one, so a driver ahead of
# a hold path can get faster by tenths of a ps (1.34 to 1.12 ps on run r24): hold may fall, but
# not below 1 ps or where it was, whichever is lower.

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set eco_input [expr {[info exists ::env(LEAKAGE_INPUT)] ? $::env(LEAKAGE_INPUT) : "$flow_dir/6_3_vt_eco.odb"}]
set eco_spef [expr {[info exists ::env(LEAKAGE_SPEF)] ? $::env(LEAKAGE_SPEF) : "$flow_dir/6_2_route.spef"}]
set eco_output [expr {[info exists ::env(LEAKAGE_OUTPUT)] ? $::env(LEAKAGE_OUTPUT) : "$flow_dir/6_4_leakage.odb"}]
set session [expr {[info exists ::env(LEAKAGE_SESSION)] ? $::env(LEAKAGE_SESSION) : "recover"}]

# Read one corner and the extracted wires before the constraints, as sign-off does
set corner [expr {$session eq "hold_FF" ? "FF" : $slow_corner}]
foreach vt $flow_vts {
  foreach lib [corner_libs $corner $vt] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_db [expr {$session eq "hold_FF" ? $::env(LEAKAGE_CHECK) : $eco_input}]
set block [ord::get_db_block]
read_spef $eco_spef
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]

proc worst {kind} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Report hold at FF alone and stop
if {$session eq "hold_FF"} {
  puts [format "leakage eco: hold WNS %.2f ps at FF alone on %s" [worst min] $::env(LEAKAGE_CHECK)]
  exit 0
}

proc leakage {} {
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $report -> total] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
    error "leakage eco: no Total or Macro line in the power report"
  }
  return [expr {1e6 * ($total - $macro)}]
}

# Margins: many paths end near the margin after the swaps, so it is kept well above the few ps
# by which the finishing stage's extraction can differ from this one
set setup_margin_ps 15.0
set slew_bound_ps 250.0
set thresholds_ps {150.0 90.0 50.0}
set max_rounds 12
set start_worst [worst max]
set start_leakage [leakage]
puts [format "leakage eco: start setup WNS %.1f ps at %s, margin %.1f ps, standard-cell leakage %.1f uW" \
  $start_worst $slow_corner $setup_margin_ps $start_leakage]

# Candidates: LVT logic off the clock network, with an RVT twin
set candidates {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
  if {[regexp {^(SDF|DFF|ICG|TAP|DECAP|FILL)} $base]} continue
  if {[string match clock_* [$inst getName]]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} continue
  dict set candidates [get_full_name $cell] [list $inst [$inst getMaster] $twin $cell]
}
puts "leakage eco: [dict size $candidates] LVT logic cells may change"

proc output_pins {name} {
  global candidates
  return [get_pins -of_objects [lindex [dict get $candidates $name] 3] -filter "direction == output"]
}
proc output_slack {name} {
  set worst 1e9
  foreach pin [output_pins $name] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc output_slew {name} {
  set slew 0.0
  foreach pin [output_pins $name] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
proc give_back {name} {
  global candidates swapped
  lassign [dict get $candidates $name] inst lvt
  $inst swapMaster $lvt
  dict unset swapped $name
}

# Load violations in the report of electrical checks
proc load_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set start_loads [llength [load_violators]]

set swapped {}
foreach threshold $thresholds_ps {
  set chosen {}
  dict for {name entry} $candidates {
    if {[dict exists $swapped $name]} continue
    if {[output_slack $name] >= $threshold} {
      lappend chosen $name
    }
  }
  foreach name $chosen {
    lassign [dict get $candidates $name] inst lvt rvt
    $inst swapMaster $rvt
    dict set swapped $name 1
  }

  # Give back the swapped cells of every path below the margin, until none holds one
  set returned 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $setup_margin_ps]
    set back 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[dict exists $swapped $name]} {
          give_back $name
          incr back
        }
      }
    }
    incr returned $back
    if {$back == 0} break
  }
  if {$round > $max_rounds} {
    error "leakage eco: swapped cells still on paths below the margin after $max_rounds rounds"
  }

  # Give back cells whose output slew or load breaks its bound
  set electrical 0
  foreach name $chosen {
    if {[dict exists $swapped $name] && [output_slew $name] > $slew_bound_ps} {
      give_back $name
      incr electrical
    }
  }
  foreach pin [load_violators] {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
    if {$cell eq ""} continue
    set name [get_full_name $cell]
    if {[dict exists $swapped $name]} {
      give_back $name
      incr electrical
    }
  }
  puts [format "leakage eco: threshold %.0f ps, %d swapped, %d given back on timing, %d on slew or load, %d RVT in all" \
    $threshold [llength $chosen] $returned $electrical [dict size $swapped]]
}

# Check the result: the worst path holds no swapped cell unless it keeps the margin
set end_worst [worst max]
if {$end_worst < min($start_worst, $setup_margin_ps) - 0.05} {
  error [format "leakage eco: setup WNS %.2f ps against %.2f ps at the start" $end_worst $start_worst]
}
set end_loads [llength [load_violators]]
if {$end_loads > $start_loads} {
  error "leakage eco: $end_loads load violations against $start_loads at the start"
}
set end_leakage [leakage]
puts [format "leakage eco: %d cells from LVT to RVT, setup WNS %.1f ps at %s, standard-cell leakage %.1f uW against %.1f uW" \
  [dict size $swapped] $end_worst $slow_corner $end_leakage $start_leakage]
write_db $eco_output

# Hold at FF alone before and after
proc hold_at_ff {database} {
  global eco_spef
  set text [exec env LEAKAGE_SESSION=hold_FF LEAKAGE_CHECK=$database LEAKAGE_SPEF=$eco_spef \
    openroad -no_init -exit flow/leakage_eco.tcl 2>@ stderr]
  if {![regexp {leakage eco: hold WNS (\S+) ps} $text -> slack]} {
    error "leakage eco: no hold figure from the FF session on $database"
  }
  puts "leakage eco: hold WNS $slack ps at FF alone on [file tail $database]"
  return $slack
}
set hold_floor_ps 1.0
set hold_before [hold_at_ff $eco_input]
set hold_after [hold_at_ff $eco_output]
if {$hold_after < min($hold_before, $hold_floor_ps)} {
  error "leakage eco: hold at FF fell from $hold_before to $hold_after ps, below $hold_floor_ps ps"
}
