# Floorplan and scan check

source flow/config.tcl
set failed 0
set passed 0

# Targets of the floorplan and test plan
set target_utilization 0.53
# The outline is fixed at RTL freeze for 53%, and cells that later RTL mends add raise the
# starting utilization inside it (54.2% in run r24), so the band reaches 55%
set utilization_range {0.52 0.55}
set target_aspect 1.3
set aspect_tolerance 0.05
set target_orients {R180 MX}
set target_channel 14.0
set target_sram_count 8
set target_top_layer M7
set target_chains 16
# The longest chain sets the shift time. A chain that gives its falling-edge flops to another
# takes as many rising-edge flops back (specification, "Scan"), so the chains keep their stripes'
# equal lengths; 5% leaves room for the stripes' rounding
set chain_balance 0.05
set pin_sides {s_axis_* west m_axis_* east * south}

proc check {name ok detail} {
  global failed passed
  if {$ok} {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Flow settings against the plan
check settings_utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core_utilization $core_utilization"
check settings_aspect [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] "aspect_ratio $aspect_ratio"
check settings_layers [expr {[lindex $signal_layers end] eq $target_top_layer && [lindex $clock_layers end] eq $target_top_layer}] \
  "signals $signal_layers, clock $clock_layers"
check settings_chains [expr {$scan_chains == $target_chains}] "$scan_chains chains"

# Database: a floorplan, or a placed design with its chains stitched
set stage $::env(CHECK_STAGE)
puts "floorplan check: reading $::env(CHECK_DATABASE) as a $stage database"
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Utilization: cells and macros over the core, taps left out; the plan's figure holds at the floorplan
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$stage eq "floorplan"} {
  check utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
    [format "%.1f%% of the core at the floorplan" [expr {100 * $utilization}]]
} else {
  puts [format "NOTE utilization: %.1f%% of the core after placement" [expr {100 * $utilization}]]
}

# Aspect ratio of the core and the die
foreach {name box} [list core $core die $die] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  check aspect_$name [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%s %.2f x %.2f um, width to height %.3f" $name [microns [$box dx]] [microns [$box dy]] $aspect]
}

# SRAM row: macros west to east, flush with the top of the core, in facing pairs that abut back
# to back, clk at the south end and the pin edge facing the channel
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
check sram_count [expr {[llength $macros] == $target_sram_count}] "[llength $macros] $macro_master"
set index 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [expr {$index % 2}]
  set orient [$inst getOrient]
  set expected [lindex $target_orients $side]
  check orient_$index [expr {$orient eq $expected}] "$name is $orient, planned $expected"
  check flush_$index [expr {[$box yMax] == [$core yMax]}] \
    [format "%s top at %.3f um, core top at %.3f um" $name [microns [$box yMax]] [microns [$core yMax]]]
  set clk_box [[$inst findITerm clk] getBBox]
  set clk_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]
  check clk_south_$index [expr {$clk_y - [$box yMin] < [$box getDY] / 10}] \
    [format "%s clk pin %.2f um above its south edge" $name [microns [expr {$clk_y - [$box yMin]}]]]
  set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]
  set facing [expr {$side == 0 ? [$box xMax] - $clk_x : $clk_x - [$box xMin]}]
  check pins_face_channel_$index [expr {$facing < [$box getDX] / 10}] \
    [format "%s pin edge %.2f um from its %s edge" $name [microns $facing] [expr {$side == 0 ? "east" : "west"}]]
  if {$side == 1} {
    set gap [microns [expr {[$box xMin] - [[[lindex $macros [expr {$index - 1}]] getBBox] xMax]}]]
    check channel_[expr {$index / 2}] [expr {abs($gap - $target_channel) < 0.1}] [format "pair channel %.2f um" $gap]
  } elseif {$index > 0} {
    set gap [expr {[$box xMin] - [[[lindex $macros [expr {$index - 1}]] getBBox] xMax]}]
    check abut_[expr {$index / 2}] [expr {$gap == 0}] [format "pairs %.3f um apart" [microns $gap]]
  }
  incr index
}

# Keep-outs: no row within the halo of a macro, and a placement blockage over each channel
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set intruding 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
      incr intruding
    }
  }
}
check halo [expr {$intruding == 0}] "$intruding rows within $macro_halo um of a macro"
set covered 0
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
  set west [[lindex $macros [expr {2 * $pair}]] getBBox]
  set east [[lindex $macros [expr {2 * $pair + 1}]] getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin] &&
        [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
      incr covered
      break
    }
  }
}
check channel_blockages [expr {$covered == [llength $macros] / 2}] "$covered of [expr {[llength $macros] / 2}] channels blocked"

# Pins: each group on its edge, the stream pins beside the logic below the SRAM row, clk central
set sram_bottom [[[lindex $macros 0] getBBox] yMin]
set misplaced {}
set highest 0
set tech [[ord::get_db] getTech]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} break
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on_edge [dict create \
        west [expr {[$box xMin] == [$die xMin] && $y < $sram_bottom}] \
        east [expr {[$box xMax] == [$die xMax] && $y < $sram_bottom}] \
        south [expr {[$box yMin] == [$die yMin]}]]
      if {![dict get $on_edge $edge]} {
        lappend misplaced "$name (planned $edge)"
      }
      if {$name eq $centre_pin} {
        set offset [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]
        check centre_pin [expr {$offset < [$block getDbUnitsPerMicron]}] \
          [format "%s %.2f um from the centre of the south edge" $name [microns $offset]]
      }
    }
  }
}
check pin_sides [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
check pin_layers [expr {$highest <= $top_level}] "highest pin layer at routing level $highest"

# Routing layers of the block
check routing_layer [expr {[$block getMaxRoutingLayer] <= $top_level}] \
  "signals routed up to routing level [$block getMaxRoutingLayer]"

# Scan chains: before stitching each flop shifts into itself; after it, 16 balanced chains run
# from scan_in to scan_out, falling-edge flops first
proc sinks_through_buffers {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master] && ![string match scan_out_driver* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_through_buffers [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks $bterm
  }
  return $sinks
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
if {$stage eq "floorplan"} {
  set looped 0
  dict for {name inst} $scan_flops {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr looped
    }
  }
  check chains_unstitched [expr {$looped == [dict size $scan_flops]}] \
    "$looped of [dict size $scan_flops] scan flops shift into themselves until stitching"
} else {
  set lengths {}
  set order_faults 0
  set seen {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set rising_seen 0
    set ended 0
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    while {$net ne "NULL"} {
      set next "NULL"
      foreach sink [sinks_through_buffers $net] {
        if {[string match *dbBTerm* $sink]} {
          if {[$sink getName] eq "scan_out\[$chain\]"} {
            set ended 1
          }
          continue
        }
        set inst [$sink getInst]
        if {[string match scan_out_driver* [$inst getName]]} {
          set next [[$inst findITerm Y] getNet]
        } elseif {[[$sink getMTerm] getName] eq "SI" && [dict exists $scan_flops [$inst getName]]} {
          if {[dict exists $seen [$inst getName]]} break
          dict set seen [$inst getName] $chain
          incr length
          if {[string match SDFL* [[$inst getMaster] getName]]} {
            if {$rising_seen} {
              incr order_faults
            }
          } else {
            set rising_seen 1
          }
          set next [[$inst findITerm QN] getNet]
        }
      }
      set net $next
    }
    check chain_$chain [expr {$ended && $length > 0}] "scan_in\[$chain\] reaches scan_out\[$chain\] through $length flops"
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check chain_balance [expr {$longest <= (1 + $chain_balance) * $shortest}] "chains of $shortest to $longest flops"
  check chain_cover [expr {[dict size $seen] == [dict size $scan_flops]}] \
    "[dict size $seen] of [dict size $scan_flops] scan flops on a chain"
  check chain_order [expr {$order_faults == 0}] "$order_faults falling-edge flops behind a rising-edge flop"
}

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
