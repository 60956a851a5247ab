# lisboa_acq power grid

set load_database 2_floorplan.odb
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid: rails on M1 and M2, straps on M5 to M7, and 1.6 um straps 1.0 um apart on
# M8 and M9, which carry the bump current across the block
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
foreach {layer settings} [list M5 $grid_m5 M6 $grid_m6 M7 $grid_m7 M8 $grid_m8 M9 $grid_m9] {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $settings width] \
    -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] \
    -offset [dict get $settings offset]
}

# Double the M5 and M7 straps over the correlator's span of the core, interleaved with the others
set core_width [expr {double([$core dx]) / $dbu}]
set dense_start [expr {[lindex $grid_dense_span 0] * $core_width}]
set dense_end [expr {[lindex $grid_dense_span 1] * $core_width}]
foreach {layer base} [list M5 $grid_m5 M7 $grid_m7] {
  set pitch [dict get $base pitch]
  set first [expr {ceil(($dense_start - [dict get $base offset]) / $pitch) * $pitch + [dict get $base offset] + $pitch / 2}]
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $base width] \
    -spacing [dict get $base spacing] \
    -pitch $pitch \
    -offset $first \
    -number_of_straps [expr {int(($dense_end - $dense_start) / $pitch)}]
}

# Vias between the layers; the upper cuts need a wider pitch than the via rules give
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $cut_pitch_m7_m8 $cut_pitch_m7_m8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# SRAM grid: dense M5 straps across the macros' M4 supply pins, kept clear of both long edges
# so that the straps never stand over the signal pins
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 \
  -width [dict get $grid_macro_m5 width] \
  -spacing [dict get $grid_macro_m5 spacing] \
  -pitch [dict get $grid_macro_m5 pitch] \
  -offset [dict get $grid_macro_m5 offset] \
  -number_of_straps [dict get $grid_macro_m5 count]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Bumps: a square array centred on the die, VDD and VSS alternating in both directions
proc bump_array {columns rows} {
  global die_width die_height bump_pitch
  set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]
    }
  }
  return $bumps
}

# Farthest point of the die, on a 2 um raster, from a bump of the net
proc farthest {bumps net} {
  global die_width die_height
  set worst 0.0
  for {set x 0.0} {$x <= $die_width} {set x [expr {$x + 2.0}]} {
    for {set y 0.0} {$y <= $die_height} {set y [expr {$y + 2.0}]} {
      set nearest 1e9
      foreach {bump_net bx by} $bumps {
        if {$bump_net eq $net} {
          set nearest [expr {min($nearest, hypot($x - $bx, $y - $by))}]
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
  }
  return $worst
}

# SRAM row span
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set sram_low $die_height
set sram_high 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set box [$inst getBBox]
  set sram_low [expr {min($sram_low, double([$box yMin]) / $dbu)}]
  set sram_high [expr {max($sram_high, double([$box yMax]) / $dbu)}]
}

# Take the column and row counts whose pads lie on the die, that put a bump row over the SRAM
# row, and that leave the smallest distance to a bump of each net
set best {}
foreach columns [list [expr {int($die_width / $bump_pitch)}] [expr {int($die_width / $bump_pitch) + 1}]] {
  foreach rows [list [expr {int($die_height / $bump_pitch)}] [expr {int($die_height / $bump_pitch) + 1}]] {
    set bumps [bump_array $columns $rows]
    set on_die 1
    set over_sram 0
    foreach {net bx by} $bumps {
      if {$bx < $bump_pad / 2 || $by < $bump_pad / 2 || $bx > $die_width - $bump_pad / 2 || $by > $die_height - $bump_pad / 2} {
        set on_die 0
      }
      if {$by - $bump_pad / 2 >= $sram_low && $by + $bump_pad / 2 <= $sram_high} {
        set over_sram 1
      }
    }
    if {!$on_die || !$over_sram} continue
    set worst [expr {max([farthest $bumps VDD], [farthest $bumps VSS])}]
    puts [format "grid: %d x %d bumps leave %.1f um to the farthest bump of a net" $columns $rows $worst]
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst $columns $rows $bumps]
    }
  }
}
if {![llength $best]} {
  error "grid: no bump array fits the die with a bump row over the SRAM row"
}
lassign $best worst columns rows bumps
puts [format "grid: %d x %d bumps at %.1f um pitch, every point within %.1f um of a bump of each net" \
  $columns $rows $bump_pitch $worst]

# Feed points on the M9 straps of each bump's net under its pad, written for the IR check;
# block pins on the same straps make the bumps the grid's only feeds
set m9 [[[ord::get_db] getTech] findLayer M9]
set points {VDD {} VSS {}}
foreach {net bx by} $bumps {
  set net_db [$block findNet $net]
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net_db $net]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
  }
  set pad_low [expr {round(($bx - $bump_pad / 2) * $dbu)}]
  set pad_high [expr {round(($bx + $bump_pad / 2) * $dbu)}]
  set pad_bottom [expr {round(($by - $bump_pad / 2) * $dbu)}]
  set pad_top [expr {round(($by + $bump_pad / 2) * $dbu)}]
  foreach swire [$net_db getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      if {[$wire xMin] < $pad_low || [$wire xMax] > $pad_high} continue
      if {[$wire yMin] > $pad_bottom || [$wire yMax] < $pad_top} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$wire xMin] $pad_bottom [$wire xMax] $pad_top
      $bpin setPlacementStatus FIRM
      set x [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
      foreach dy {-6.0 0.0 6.0} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {$by + $dy}]]
      }
    }
  }
}
set handle [open $flow_dir/3_pdn.sources.toml w]
puts $handle "# Generated by flow/pdn.tcl: feed points of the bump array on the M9 straps under each pad"
foreach net {VDD VSS} {
  if {![llength [dict get $points $net]]} {
    error "grid: no M9 strap of $net under any bump"
  }
  puts $handle "sources.$net = \[[join [dict get $points $net] {, }]\]"
  puts "grid: [llength [dict get $points $net]] feed points on $net"
}
close $handle

# Check every supply pin and the grid of each net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $flow_dir/3_pdn.odb
