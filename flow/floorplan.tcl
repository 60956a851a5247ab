# lisboa_acq floorplan

source flow/load.tcl
read_verilog $flow_dir/1_synth.v
link_design lisboa_acq
set_parasitics
read_sdc constraints/lisboa_acq_func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap flops for scan flops
source flow/scan_replace.tcl

# Sum cell and SRAM area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set macros [lmap entry [lsort -dictionary -index 0 [lmap inst $macros {list [$inst getName] $inst}]] {lindex $entry 1}]
set sram [[lindex $macros 0] getMaster]
set macro_width [$sram getWidth]
set macro_height [$sram getHeight]
set macro_area [expr {[llength $macros] * double($macro_width) * $macro_height / $dbu / $dbu}]
puts [format "floorplan: %.1f um2 of cells, %d SRAMs of %.1f um2" $cell_area [llength $macros] $macro_area]

# Size the core for the utilization and aspect ratio
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set margin [expr {round($core_margin * $dbu)}]
set core_width [expr {round($aspect_ratio * $core_height * $dbu / $site_dbu) * $site_dbu}]

# Keep the core of the RTL freeze (specification, "RTL freeze"): synthesis changes after it move
# the cell area, and with it the sized core, a little
if {[info exists frozen_core_um]} {
  lassign $frozen_core_um frozen_width frozen_height
  set core_width [expr {round($frozen_width * $dbu / $site_dbu) * $site_dbu}]
  set core_height $frozen_height
  puts [format "floorplan: core of the RTL freeze, sized core would be %.3f x %.3f um" \
    [expr {sqrt($core_area * $aspect_ratio)}] [expr {sqrt($core_area / $aspect_ratio)}]]
}

# Take the row count nearest the target at which the SRAM pins fall on M4 tracks, with the
# row flush at the top of the core. Both orientations flip the macro upside down.
set tech [[ord::get_db] getTech]
set m4_pitch [[$tech findLayer M4] getPitchY]
set m4_offset [expr {round(0.012 * $dbu)}]
set pin_box [lindex [[lindex [[$sram findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_centre [expr {$macro_height - ([$pin_box yMin] + [$pin_box yMax]) / 2}]
set target_rows [expr {round($core_height / $row_height)}]
set on_track 0
foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
  set rows [expr {$target_rows + $step}]
  set sram_y [expr {$margin + $rows * $row_dbu - $macro_height}]
  if {($sram_y + $pin_centre - $m4_offset) % $m4_pitch == 0} {
    set on_track 1
    break
  }
}
if {!$on_track} {
  error "floorplan: no row count near $target_rows puts the SRAM pins on M4 tracks"
}
set core_height [expr {$rows * $row_dbu}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, %d rows" \
  [expr {double($core_width) / $dbu}] [expr {double($core_height) / $dbu}] \
  [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}] $rows]

# Create the die, rows and tracks
initialize_floorplan \
  -die_area [list 0 0 [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]] \
  -core_area [list $core_margin $core_margin \
    [expr {double($margin + $core_width) / $dbu}] [expr {double($margin + $core_height) / $dbu}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAM row: four pairs along the north edge, centred, pairs abutting back to back.
# In each pair the left macro is R180 and the right one MX, so both pin edges face the channel
# and clk, address and control pins sit at the south end of the macros.
set channel [expr {round($sram_channel * $dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
set row_width [expr {[llength $macros] / 2 * $pair_width}]
if {$row_width > $core_width} {
  error "floorplan: SRAM row of [expr {$row_width / $dbu}] um is wider than the core"
}
set row_x [expr {$margin + ($core_width - $row_width) / 2 / $site_dbu * $site_dbu}]
set index 0
foreach inst $macros {
  set pair [expr {$index / 2}]
  set side [expr {$index % 2}]
  set x [expr {$row_x + $pair * $pair_width + $side * ($macro_width + $channel)}]
  $inst setOrient [lindex $sram_pair_orients $side]
  $inst setLocation $x $sram_y
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "floorplan: SRAM row %.2f x %.2f um at (%.3f, %.3f)" [expr {double($row_width) / $dbu}] \
  [expr {double($macro_height) / $dbu}] [expr {double($row_x) / $dbu}] [expr {double($sram_y) / $dbu}]]

# Block the channels between facing macros for global placement; buffers may still go there
set halo [expr {round($macro_halo * $dbu)}]
for {set pair 0} {$pair < [llength $macros] / 2} {incr pair} {
  set x [expr {$row_x + $pair * $pair_width + $macro_width}]
  set blockage [odb::dbBlockage_create $block $x $sram_y [expr {$x + $channel}] [expr {$sram_y + $macro_height}]]
  $blockage setSoft
  $blockage setMaxDensity $channel_blockage_density
}

# Cut rows under the macros and their halos, then add end caps and taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place pins: each group in its order along its edge, south pins around clk at the centre
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    if {![llength $matched]} {
      error "floorplan: pin pattern $pattern matches no port"
    }
    lappend names {*}$matched
  }
  return $names
}
proc track {value offset pitch} {
  return [expr {$offset + round(double($value - $offset) / $pitch) * $pitch}]
}
set pin_length [expr {round($pin_length * $dbu)}]
set logic_top [expr {$sram_y - $halo}]
foreach {edge layer_name patterns} $pin_groups {
  set layer [$tech findLayer $layer_name]
  set width [$layer getWidth]
  set names [port_names $patterns]
  set count [llength $names]
  if {$edge in {west east}} {
    set pitch [$layer getPitchY]
    set offset [expr {round(0.012 * $dbu)}]
    set step [expr {double($logic_top - $margin) / $count}]
    set x [expr {$edge eq "west" ? 0 : $die_width - $pin_length}]
    for {set i 0} {$i < $count} {incr i} {
      set y [track [expr {round($margin + ($i + 0.5) * $step)}] $offset $pitch]
      place_pin -pin_name [lindex $names $i] -layer $layer_name \
        -location [list [expr {double($x + $pin_length / 2) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size [list [expr {double($pin_length) / $dbu}] [expr {double($width) / $dbu}]] \
        -force_to_die_boundary
    }
  } else {
    set pitch [$layer getPitchX]
    set offset [expr {round(0.012 * $dbu)}]
    set centre_index [lsearch $names $centre_pin]
    set left [lrange $names 0 [expr {$centre_index - 1}]]
    set right [lrange $names [expr {$centre_index + 1}] end]
    set half [expr {$die_width / 2}]
    set positions [list $centre_pin $half]
    for {set i 0} {$i < [llength $left]} {incr i} {
      lappend positions [lindex $left $i] [expr {round(($i + 0.5) * double($half) / [llength $left])}]
    }
    for {set i 0} {$i < [llength $right]} {incr i} {
      lappend positions [lindex $right $i] [expr {$half + round(($i + 0.5) * double($half) / [llength $right])}]
    }
    foreach {name x} $positions {
      set x [track $x $offset $pitch]
      place_pin -pin_name $name -layer $layer_name \
        -location [list [expr {double($x) / $dbu}] [expr {double($pin_length / 2) / $dbu}]] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($pin_length) / $dbu}]] \
        -force_to_die_boundary
    }
  }
}

# Report and save
puts [format "floorplan: utilization %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($core_width) * $core_height)}]]
write_db $flow_dir/2_floorplan.odb
