# Routing trial on a window of the die

source flow/config.tcl
set_thread_count $route_threads
set window_name $::env(WINDOW_NAME)
set window_dir $::env(WINDOW_DIR)
set iterations [expr {[info exists ::env(WINDOW_ITERATIONS)] ? $::env(WINDOW_ITERATIONS) : 0}]
set grid_trial [expr {[info exists ::env(WINDOW_GRID)] ? $::env(WINDOW_GRID) : "built"}]

read_db $::env(WINDOW_DATABASE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Snap the window to rows and sites
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
lassign $::env(WINDOW_BOX) x0 y0 x1 y1
set x0 [expr {[$core xMin] + int(floor(($x0 * $dbu - [$core xMin]) / $site_dbu)) * $site_dbu}]
set x1 [expr {[$core xMin] + int(ceil(($x1 * $dbu - [$core xMin]) / $site_dbu)) * $site_dbu}]
set y0 [expr {[$core yMin] + int(floor(($y0 * $dbu - [$core yMin]) / $row_dbu)) * $row_dbu}]
set y1 [expr {[$core yMin] + int(ceil(($y1 * $dbu - [$core yMin]) / $row_dbu)) * $row_dbu}]
proc inside {box} {
  global x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
}
proc touches {box} {
  global x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1}]
}

# Record the M5 straps west of the dense span at the window's height, before the cut
set dense_start [expr {[$core xMin] + [lindex $grid_dense_span 0] * [$core dx]}]
set base_phases {}
set strap_pitch [expr {round([dict get $grid_m5 pitch] * $dbu)}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5" || [$sbox getDY] < [$sbox getDX]} continue
      if {[$sbox xMax] < $dense_start && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
        lappend base_phases [expr {[$sbox xMin] % $strap_pitch}]
      }
    }
  }
}

# Remove the cells and pins outside the window. The clock tree's cells and nets are dont_touch,
# which blocks their removal.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {![inside [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  if {![inside [$bterm getBBox]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Cut the signal nets at the window's edge; global routing is redone inside it
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
    continue
  }
  incr nets
}

# Clip the supply wires to the window
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside $sbox]} continue
      if {[$sbox isVia] || ![touches $sbox]} {
        odb::dbSBox_destroy $sbox
        continue
      }
      set layer [$sbox getTechLayer]
      set type [$sbox getWireShapeType]
      set box [list [expr {max([$sbox xMin], $x0)}] [expr {max([$sbox yMin], $y0)}] \
        [expr {min([$sbox xMax], $x1)}] [expr {min([$sbox yMax], $y1)}]]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $layer {*}$box $type
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {![touches [$obstruction getBBox]]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Trim the rows and the die
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$row getName] [$row getSite] [$box xMin] [$box yMin] [$box yMax] [$row getOrient]]
  odb::dbRow_destroy $row
}
foreach row $rows {
  lassign $row name site row_x row_y row_top orient
  if {$row_y < $y0 || $row_top > $y1} continue
  set start [expr {max($row_x, $x0)}]
  set count [expr {($x1 - $start) / $site_dbu}]
  if {$count > 0} {
    odb::dbRow_create $block $name $site $start $row_y $orient HORIZONTAL $count $site_dbu
  }
}
$block setDieArea [odb::new_Rect $x0 $y0 $x1 $y1]
$block setCoreArea [odb::new_Rect $x0 $y0 $x1 $y1]
if {[$block getGCellGrid] ne "NULL"} {
  [$block getGCellGrid] resetGrid
}
puts [format "window: %s at (%.3f, %.3f) to (%.3f, %.3f) um, %d cells, %d nets" $window_name \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
  [llength [$block getInsts]] $nets]

# Find the M5 straps in the window, and mark those that the dense span adds: their phase on
# the strap pitch differs from that of the straps west of the span
set m3 [$tech findLayer M3]
set m5 [$tech findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m5 || [$sbox getDY] < [$sbox getDX]} continue
      lappend straps [list $swire $sbox [$sbox xMin] [$sbox xMax] [expr {[$sbox xMin] % $strap_pitch}]]
    }
  }
}
set base_phases [lsort -unique $base_phases]
puts "window: [llength $straps] M5 straps, phases of the straps west of the dense span: $base_phases"
proc added_strap {phase} {
  global base_phases
  foreach base $base_phases {
    if {abs($phase - $base) <= 2} {
      return 0
    }
  }
  return 1
}

# The supply vias that stand on each strap, and the M3 and M4 pads that the grid adds to each
# via stack as separate shapes
set on_strap {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set left [lindex [$sbox getViaXY] 0]
        set right $left
      } elseif {[[$sbox getTechLayer] getName] in {M3 M4}} {
        set left [$sbox xMin]
        set right [$sbox xMax]
      } else {
        continue
      }
      foreach strap $straps {
        lassign $strap strap_wire strap_box xmin xmax
        if {$left >= $xmin && $right <= $xmax} {
          dict lappend on_strap $xmin [list $swire $sbox]
          break
        }
      }
    }
  }
}

# Recreate a supply via or strap moved sideways
proc move_via {swire sbox dx} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $via [expr {$x + $dx}] $y $type
}
proc move_box {swire sbox dx} {
  set box [list [expr {[$sbox xMin] + $dx}] [$sbox yMin] [expr {[$sbox xMax] + $dx}] [$sbox yMax]]
  set layer [$sbox getTechLayer]
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $layer {*}$box $type
}

# Grid trial: move each strap with its vias so that its centre, and the M3 pads of its via
# stacks, stand on an M3 track
if {$grid_trial eq "shifted"} {
  set tracks [[$block findTrackGrid $m3] getGridX]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set moved 0
  foreach strap $straps {
    lassign $strap swire sbox xmin xmax
    set centre [expr {($xmin + $xmax) / 2}]
    set dx [expr {$origin + round(double($centre - $origin) / $pitch) * $pitch - $centre}]
    if {$dx == 0} continue
    if {[dict exists $on_strap $xmin]} {
      foreach item [dict get $on_strap $xmin] {
        if {[[lindex $item 1] isVia]} {
          move_via {*}$item $dx
        } else {
          move_box {*}$item $dx
        }
      }
    }
    move_box $swire $sbox $dx
    incr moved
  }
  puts "window: $moved straps moved onto M3 tracks with their vias"
}

# Grid trial: take the stacks from M2 up to M5, with their M3 and M4 pads, out from under the
# straps that the dense span adds, keeping the straps and their vias to M6
if {$grid_trial eq "thinned"} {
  set removed 0
  foreach strap $straps {
    lassign $strap swire sbox xmin xmax phase
    if {![added_strap $phase] || ![dict exists $on_strap $xmin]} continue
    foreach item [dict get $on_strap $xmin] {
      set shape [lindex $item 1]
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$shape getTechVia] getBoxes]}]
        set layers [lmap box $boxes {[$box getTechLayer] getName}]
        if {![llength [lsearch -all -inline -regexp $layers {^V[234]$}]]} continue
      }
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
  puts "window: $removed vias and pads from M2 to M5 removed under the added straps"
}

# Fill the rows as the flow does before detailed routing
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect

# Route globally with the flow's layer adjustments, or a trial set
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.15 M7 0.15}
if {[info exists ::env(WINDOW_ADJUSTMENTS)]} {
  set layer_adjustments $::env(WINDOW_ADJUSTMENTS)
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 30

# Route in detail and count the markers by type and layer
set report $window_dir/$window_name.drc.rpt
set start [clock seconds]
detailed_route -droute_end_iter $iterations -output_drc $report -verbose 1
set elapsed [expr {[clock seconds] - $start}]
if {[info exists ::env(WINDOW_OUTPUT)]} {
  write_db $::env(WINDOW_OUTPUT)
}
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set counts {}
set supply_m3 0
set markers 0
foreach line $lines {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    set sources {}
    incr markers
  } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr counts "$type $layer"
    if {$layer eq "M3" && [regexp {net:(VDD|VSS)\M} $sources]} {
      incr supply_m3
    }
  }
}
set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
foreach key [lsort [dict keys $counts]] {
  puts "window: $window_name $key [dict get $counts $key]"
}
puts [format "window: %s grid %s, %d markers (%.2f per um2), %d of them on M3 against a supply net, routed in %d s" \
  $window_name $grid_trial $markers [expr {$markers / $area}] $supply_m3 $elapsed]
