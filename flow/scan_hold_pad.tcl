# lisboa_acq hold padding of scan inputs, sourced by flow/global_route.tcl after hold repair
#
# A scan-input path runs from one scan flop's output to the next flop's SI pin with little or no
# logic between, so its hold slack is the difference of the two registers' clock arrivals. Where
# the two hang on different branches of the tree, that difference moved by 18.5 ps at FF from the
# global-route estimates to the extracted wires on run r12: u_ingest.beat_data_q[87]_reg (west
# port branch) to u_config.coef_mf1[2]_reg/SI (cfg branch) read +14.6 ps after repair at global
# routing and -3.9 ps at sign-off, with every cell RVT, so that no threshold-voltage swap could
# slow it. Repair with a larger margin for the whole design would buffer every short path; these
# paths alone have a whole period for setup in function mode and 10 ns in shift, so each SI pin
# within scan_hold_margin_ps of hold at the fast corner gets delay cells in front of it here.
#
# Expects: fast_corner, block, and the session's parasitics estimated from the global routes.
# Call it between 'global_route -start_incremental' and 'detailed_placement', so that the
# incremental router sees the new cells and nets, and estimate the parasitics again before the
# next round.

set scan_hold_margin_ps 30.0
set scan_hold_skew_ps 20.0
# The kit's hold buffer. Repair may not use it (the platform's *xp* pattern), but one placed by
# name serves: about 12 ps at FF on the short net to one SI pin (estimate, checked in rounds)
set scan_hold_master HB1xp67_ASAP7_75t_R
set scan_hold_step_ps 12.0
set scan_hold_cells 0

# List the SI pins within margin_ps of hold at the corner whose capture register's clock arrives
# at least skew_ps after the launch register's (earliest arrivals, the fast corner's in a session
# of both). The misses of run r12 rested on 52 ps of skew between two branches at FF, while a
# path between registers of one leaf driver rests on almost none. Paths from scan_in are left out.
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
proc scan_hold_endpoints {corner margin_ps skew_ps} {
  # Read the paths first: a pin's arrival can start a search that frees the path objects
  set candidates {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin_ps] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] eq "SI"} {
      lappend candidates [list $pin [get_property $path startpoint] [get_property $path slack]]
    }
  }
  set found {}
  foreach candidate $candidates {
    lassign $candidate pin start slack
    # The clock pins of the launch register (the startpoint is its output) and the capture one
    set launch [register_clock_pin $start]
    set capture [register_clock_pin $pin]
    if {$capture eq "" || $launch eq ""} continue
    set skew [expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}]
    if {$skew >= $skew_ps} {
      lappend found [list [get_full_name $pin] $slack]
    }
  }
  return $found
}

# Pad once on the present parasitics; the caller reroutes and calls it again for what is left
proc scan_hold_pad {round} {
  global fast_corner block scan_hold_margin_ps scan_hold_skew_ps scan_hold_master scan_hold_step_ps
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set endpoints [scan_hold_endpoints $fast_corner $scan_hold_margin_ps $scan_hold_skew_ps]
  set cells 0
  set dbu [$block getDbUnitsPerMicron]
  foreach endpoint $endpoints {
    lassign $endpoint name slack
    # At most three cells a pin in one round; the next round measures again
    set count [expr {min(3, max(1, int(ceil(($scan_hold_margin_ps - $slack) / $scan_hold_step_ps))))}]
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      # Named here: without -buffer_name, insert_buffer crashed while making a name
      incr ::scan_hold_cells
      insert_buffer -buffer_cell $scan_hold_master -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_hold_$::scan_hold_cells -net_name scan_hold_${::scan_hold_cells}_net
      incr cells
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  puts [format "scan hold: round %d, %d SI pins within %.1f ps of hold at %s on %.1f ps of skew or more, padded with %d cells of %s" \
    $round [llength $endpoints] $scan_hold_margin_ps $fast_corner $scan_hold_skew_ps $cells $scan_hold_master]
}
