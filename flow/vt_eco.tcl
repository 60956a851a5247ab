# lisboa_acq threshold-voltage repair of the routed design
#
# Swaps cells between the RVT, LVT and SLVT flavors of one layout: SLVT on setup paths that miss
# at SS, a slower flavor on hold paths that miss at FF. The flavors share their footprint and
# pins, so every wire stays and the design needs no routing again. Timing is read on the
# routed database's extracted parasitics. The full repair (flow/eco.tcl) reroutes the whole die.

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/6_2_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/6_2_route.spef"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$flow_dir/6_3_vt_eco.odb"}]

# Read the routed database, both corners and the extracted wires
read_db $eco_input
set block [ord::get_db_block]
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
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $eco_spef
}

# Margins that the swaps aim for: the final extraction of the finishing stage reads a little
# differently from this one
set setup_margin_ps 4.0
set hold_margin_ps 2.0
set max_rounds 12

proc worst {corner kind} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}
proc report_slack {stage} {
  global slow_corner fast_corner
  puts [format "vt eco: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [worst $slow_corner max] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow_corner] max]] $slow_corner \
    [worst $fast_corner min] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $fast_corner] min]] $fast_corner]
}
report_slack routed

# The cells that may change: logic on data paths. Flops keep RVT, as everywhere in the flow, and
# clock cells stay as the tree was balanced.
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return 0
  }
  if {[string match SDF* $base] || [string match DFF* $base] || [string match ICG* $base] ||
      [string match TAP* $base] || [string match DECAP* $base] || [string match FILL* $base]} {
    return 0
  }
  if {[string match clock_* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc flavor {inst} {
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt
  return [list $base $vt]
}

# Record each cell's footprint, place and orientation, to prove at the end that only flavors
# changed
proc cell_state {inst} {
  return [list [lindex [flavor $inst] 0] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
set cell_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [cell_state $inst]]
  }
}

# Swap a cell to another flavor
set swaps {}
proc swap {inst vt} {
  global swaps
  lassign [flavor $inst] base old
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  dict set swaps [$inst getName] $vt
  return 1
}

# The data cells of the worst paths to each failing endpoint, launch to capture
proc path_cells {kind corner margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin] {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [swappable $inst] && $inst ni $insts} {
        lappend insts $inst
      }
    }
    lappend cells $insts
  }
  return $cells
}

# Setup: speed up every swappable cell on each failing path, one flavor step a round
for {set round 1} {$round <= $max_rounds && [worst $slow_corner max] < $setup_margin_ps} {incr round} {
  set changed 0
  foreach insts [path_cells max $slow_corner $setup_margin_ps] {
    foreach inst $insts {
      switch [lindex [flavor $inst] 1] {
        R {incr changed [swap $inst L]}
        L {incr changed [swap $inst SL]}
      }
    }
  }
  report_slack "setup round $round, $changed swaps,"
  if {!$changed} break
}

# Hold: slow down the cell nearest the capture end of each failing path, one step a round,
# where setup keeps its margin
for {set round 1} {$round <= $max_rounds && [worst $fast_corner min] < $hold_margin_ps} {incr round} {
  set changed 0
  foreach insts [path_cells min $fast_corner $hold_margin_ps] {
    foreach inst [lreverse $insts] {
      set vt [lindex [flavor $inst] 1]
      if {$vt eq "R"} continue
      set slower [expr {$vt eq "SL" ? "L" : "R"}]
      swap $inst $slower
      set setup_slack 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {$pin ne ""} {
            set setup_slack [expr {min($setup_slack, [get_property $pin slack_max])}]
          }
        }
      }
      if {$setup_slack < $setup_margin_ps} {
        swap $inst $vt
        continue
      }
      incr changed
      break
    }
  }
  report_slack "hold round $round, $changed swaps,"
  if {!$changed} break
}

# Prove that only flavors changed, and count the swaps
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master state
  if {$state ne [cell_state $inst]} {
    error "vt eco: $name changed its footprint, place or orientation"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != $cell_count} {
  error "vt eco: cells were added or removed"
}
puts "vt eco: $swapped cells changed flavor, no cell moved and no wire changed"
report_slack "repaired"
write_db $eco_output
