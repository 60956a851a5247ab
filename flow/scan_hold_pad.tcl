# lisboa_acq hold padding of paths between clock branches, sourced by flow/global_route.tcl
# after hold repair
#
# A scan-input path runs from one scan flop's output to the next flop's SI pin with little or no
# logic between, so its hold slack is the difference of the two registers' clock arrivals less
# the hold time. Where the two hang on different branches of the tree, that difference moves from
# the global-route estimates to the extracted wires: by 18.5 ps at FF on run r12
# (u_ingest.beat_data_q[87]_reg, west port branch, to u_config.coef_mf1[2]_reg/SI, cfg branch)
# and by about 20 ps on run r13, with every cell RVT, so that no threshold-voltage swap could
# slow them. A functional D pin behind the same skew moved alike (u_config.coef_mf1[54]_reg/D,
# -0.6 ps at sign-off on r13). Repair with a larger margin for the whole design would buffer
# every short path, so each such pin gets one hold cell in front of it here instead.
#
# Expects: fast_corner, slow_corner, block, and the session's parasitics estimated from the
# global routes. Call it between 'global_route -start_incremental' and 'detailed_placement', so
# that the incremental router sees the new cells and nets, and estimate the parasitics again
# before the next round.

# A pin is padded when its hold slack at FF is under scan_hold_margin_ps and its path rests on
# scan_hold_skew_ps of clock skew or more. Paths between registers of one branch rest on 18 to
# 23 ps by this measure (the derates on the leaf nets and the 8 ps hold uncertainty; ten
# u_config.coef_mf1 pins on run r13's tree database), those from the west port branch into the
# cfg branch on 46 to 51 ps.
set scan_hold_margin_ps 35.0
set scan_hold_skew_ps 25.0
# The kit's hold cells and their delay at FF on a short net to one pin, from the kit's FF
# Liberty tables at 5 to 10 ps of input slew and a light load. Repair may not use them (the
# platform's *xp* pattern), but a cell placed by name serves. One cell a pin and round: the
# smallest that covers the pin's deficit, the largest where none does.
set scan_hold_masters {
  HB1xp67_ASAP7_75t_R 12.0
  HB2xp67_ASAP7_75t_R 19.0
  HB3xp67_ASAP7_75t_R 27.0
  HB4xp67_ASAP7_75t_R 35.0
}
# A hold cell delays the path at SS about three times as much as at FF: a D pin takes one only
# where its setup slack at SS keeps this much after three times the cell's delay
set scan_hold_setup_keep_ps 30.0
set scan_hold_cells 0

proc register_clock_pin {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return {}
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
      return $cell_pin
    }
  }
  return {}
}

# List the SI and D pins within margin_ps of hold at the corner whose path rests on skew_ps of
# clock skew or more. The skew is read from the timing path: its data required time less the
# capture register's hold time (the late capture clock arrival less common-path pessimism, plus
# the hold uncertainty) less the launch register's early clock arrival. The launch arrival is the
# clock pin's, of the edge that launches: the one at or before the path's first data arrival.
# A clock pin's arrival property leaves out the root gate's branch behind some gates (run r13:
# 254.9 ps for a capture pin whose path gives 299.1 ps), which only raises the skew found here
# and pads more; the capture side is read from the path alone. Paths from scan_in are left out.
# Returns {pin slack skew} for each.
proc scan_hold_endpoints {corner margin_ps skew_ps} {
  # Read the paths first: a pin's arrival can start a search that frees the path objects
  set candidates {}
  foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin_ps] {
    set pin [get_property $path_end endpoint]
    set kind [get_property $pin lib_pin_name]
    if {$kind ni {SI D}} continue
    set start [[$path_end path] start_path]
    lappend candidates [list [get_full_name $pin] [get_full_name [$start pin]] \
      [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$start arrival]] \
      [sta::time_sta_ui [expr {[$path_end data_required_time] - [$path_end margin]}]]]
  }
  set found {}
  foreach candidate $candidates {
    lassign $candidate name start_name slack start_arrival capture
    set start [get_pins -quiet $start_name]
    if {![llength $start]} continue
    set launch_clock [register_clock_pin $start]
    if {$launch_clock eq ""} continue
    set launch {}
    foreach arrival [list [get_property $launch_clock arrival_min_rise] [get_property $launch_clock arrival_min_fall]] {
      if {$arrival <= $start_arrival && ($launch eq "" || $arrival > $launch)} {
        set launch $arrival
      }
    }
    if {$launch eq ""} continue
    set skew [expr {$capture - $launch}]
    if {$skew >= $skew_ps} {
      lappend found [list $name $slack $skew]
    }
  }
  return $found
}

# Pad once on the present parasitics; the caller reroutes and calls it again for what is left
proc scan_hold_pad {round} {
  global fast_corner block scan_hold_margin_ps scan_hold_skew_ps scan_hold_masters scan_hold_setup_keep_ps
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set endpoints [scan_hold_endpoints $fast_corner $scan_hold_margin_ps $scan_hold_skew_ps]
  # Setup slack of each D pin, read before any change
  set setup_slack {}
  foreach endpoint $endpoints {
    set name [lindex $endpoint 0]
    if {[string match */D $name]} {
      dict set setup_slack $name [get_property [get_pins $name] slack_max]
    }
  }
  set counts {}
  set pins 0
  set skipped 0
  set dbu [$block getDbUnitsPerMicron]
  foreach endpoint $endpoints {
    lassign $endpoint name slack skew
    set deficit [expr {$scan_hold_margin_ps - $slack}]
    set master {}
    foreach {candidate delay} $scan_hold_masters {
      set master $candidate
      set master_delay $delay
      if {$delay >= $deficit} break
    }
    if {[dict exists $setup_slack $name]} {
      # Step down to a smaller cell where setup cannot take this one
      while {[dict get $setup_slack $name] < 3 * $master_delay + $scan_hold_setup_keep_ps} {
        set index [lsearch -exact $scan_hold_masters $master]
        if {$index < 2} {
          set master {}
          break
        }
        set master [lindex $scan_hold_masters [expr {$index - 2}]]
        set master_delay [lindex $scan_hold_masters [expr {$index - 1}]]
      }
      if {$master eq ""} {
        incr skipped
        continue
      }
    }
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    # Named here: without -buffer_name, insert_buffer crashed while making a name
    incr ::scan_hold_cells
    insert_buffer -buffer_cell $master -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold_$::scan_hold_cells -net_name scan_hold_${::scan_hold_cells}_net
    dict incr counts $master
    incr pins
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set used [join [lmap {master count} $counts {string cat "$count $master"}] ", "]
  puts [format "scan hold: round %d, %d pins within %.1f ps of hold at %s on %.1f ps of skew or more, %d padded (%s), %d D pins left for setup" \
    $round [llength $endpoints] $scan_hold_margin_ps $fast_corner $scan_hold_skew_ps $pins \
    [expr {$used eq "" ? "none" : $used}] $skipped]
}
