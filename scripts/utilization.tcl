# Core utilization and die outline

# The specification's outline is a rectangle of about 1.3 to 1, taken with the floorplan check's
# tolerance
set target_aspect 1.3
set aspect_tolerance 0.05

proc finish {verdict message} {
  puts "utilization: $message"
  puts "utilization: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Judge one item and keep the failures
set failures {}
proc check {item passed text} {
  global failures
  if {$passed} {
    puts "utilization: pass $item: $text"
  } else {
    puts "utilization: FAIL $item: $text"
    lappend failures $item
  }
}

# Sum cell areas by kind
# Fill and decap cells are left out, as they only take up the space that remains. Taps are
# shown apart and left out of the figure, as the floorplan sized the core without them.
proc cell_areas {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set sums [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 fill 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set name [$master getName]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {$type eq "BLOCK"} {
      set kind macro
    } elseif {[string match CORE_WELLTAP* $type] || [string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match CORE_SPACER* $type] || [regexp {^(FILLER|DECAP)} $name]} {
      dict incr sums fill
      continue
    } else {
      set kind cell
    }
    dict incr sums ${kind}s
    dict set sums ${kind}_area [expr {[dict get $sums ${kind}_area] + $area}]
  }
  return $sums
}

# Give the utilization in percent of standard cells and macros over the core
proc core_share {block sums} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
  if {$core_area <= 0.0} {
    finish FAIL "the database has no core area"
  }
  return [expr {100 * ([dict get $sums cell_area] + [dict get $sums macro_area]) / $core_area}]
}

proc box_text {block box} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  return [format "%.3f x %.3f um" [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}]]
}

# Take the accepted range in percent, e.g. UTILIZATION_RANGE="52 54"
if {![info exists ::env(UTILIZATION_RANGE)] ||
    [scan $::env(UTILIZATION_RANGE) "%f %f" lowest highest] != 2 || $lowest > $highest} {
  finish FAIL "give the accepted range in percent: UTILIZATION_RANGE=\"LOW HIGH\""
}

# Open the database named by UTILIZATION_DATABASE, or the one given with -db
if {[info exists ::env(UTILIZATION_DATABASE)]} {
  set database $::env(UTILIZATION_DATABASE)
  if {![file exists $database]} {
    finish FAIL "database $database is missing"
  }
  puts "utilization: reading $database"
  read_db $database
} elseif {[ord::get_db_block] ne "NULL"} {
  puts "utilization: using the database opened with -db"
} else {
  finish FAIL "give a database: UTILIZATION_DATABASE=FILE UTILIZATION_RANGE=\"LOW HIGH\" \[UTILIZATION_FLOORPLAN=FILE\] openroad -no_init -exit scripts/utilization.tcl"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "the database holds no block"
}
set sums [cell_areas $block]
if {[dict get $sums cells] == 0} {
  finish FAIL "the database has no standard cells"
}

# Report the areas and the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "utilization: | item | count | area um2 |"
puts [format "utilization: | standard cells | %d | %.1f |" [dict get $sums cells] [dict get $sums cell_area]]
puts [format "utilization: | macros | %d | %.1f |" [dict get $sums macros] [dict get $sums macro_area]]
puts [format "utilization: | taps, not counted | %d | %.1f |" [dict get $sums taps] [dict get $sums tap_area]]
puts [format "utilization: | fill and decap, not counted | %d | |" [dict get $sums fill]]
puts [format "utilization: die %s, %.1f um2" [box_text $block $die] [expr {[$die dx] / $dbu * [$die dy] / $dbu}]]
puts [format "utilization: core %s, %.1f um2" [box_text $block $core] [expr {[$core dx] / $dbu * [$core dy] / $dbu}]]
set utilization [core_share $block $sums]
puts [format "utilization: standard cells and macros %.2f%% of the core, %.2f%% with taps" $utilization \
  [expr {$utilization + 100 * [dict get $sums tap_area] / ([$core dx] / $dbu * [$core dy] / $dbu)}]]

# Judge the outline's width to height
foreach {name box} [list die $die core $core] {
  set aspect [expr {double([$box dx]) / [$box dy]}]
  check aspect_$name [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "%s %s, width to height %.3f, accepted %.2f to %.2f" $name [box_text $block $box] $aspect \
      [expr {$target_aspect - $aspect_tolerance}] [expr {$target_aspect + $aspect_tolerance}]]
}

# Hold a later database to the outline of its floorplan, and judge the starting utilization there.
# Clock tree, repair and hold cells add area after the floorplan, so a later database's own
# utilization is reported only.
if {[info exists ::env(UTILIZATION_FLOORPLAN)]} {
  set floorplan_path $::env(UTILIZATION_FLOORPLAN)
  if {![file exists $floorplan_path]} {
    finish FAIL "floorplan database $floorplan_path is missing"
  }
  puts "utilization: reading the floorplan $floorplan_path"
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  foreach {name box reference} [list die $die [$floorplan getDieArea] core $core [$floorplan getCoreArea]] {
    set same [expr {[$box xMin] == [$reference xMin] && [$box yMin] == [$reference yMin] &&
                    [$box xMax] == [$reference xMax] && [$box yMax] == [$reference yMax]}]
    check floorplan_$name $same [format "%s %s, floorplan %s" $name [box_text $block $box] [box_text $floorplan $reference]]
  }
  set floorplan_sums [cell_areas $floorplan]
  set starting [core_share $floorplan $floorplan_sums]
  puts [format "utilization: this database %.2f%% of the core, not judged" $utilization]
  set source "the floorplan"
} else {
  set starting $utilization
  set source "this database"
}
check starting_utilization [expr {$starting >= $lowest && $starting <= $highest}] \
  [format "standard cells and macros %.2f%% of the core in %s, accepted %.1f%% to %.1f%%" $starting $source $lowest $highest]

if {[llength $failures] > 0} {
  finish FAIL "failed: [join $failures {, }]"
}
finish PASS [format "outline as planned, starting utilization %.2f%% in %s" $starting $source]
