# Core utilization and die outline

proc finish {verdict message} {
  puts "utilization: $message"
  puts "utilization: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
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
  finish FAIL "give a database: UTILIZATION_DATABASE=FILE UTILIZATION_RANGE=\"LOW HIGH\" openroad -no_init -exit scripts/utilization.tcl"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "the database holds no block"
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Sum cell areas by kind
# Fill and decap cells are left out, as they only take up the space that remains. Taps are
# shown apart and left out of the figure, as the floorplan sized the core without them.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[string match CORE_WELLTAP* $type] || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    incr taps
  } elseif {[string match CORE_SPACER* $type] || [regexp {^(FILLER|DECAP)} $name]} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0.0} {
  finish FAIL "the database has no core area"
}
puts [format "utilization: | item | count | area um2 |"]
puts [format "utilization: | standard cells | %d | %.1f |" $cells $cell_area]
puts [format "utilization: | macros | %d | %.1f |" $macros $macro_area]
puts [format "utilization: | taps, not counted | %d | %.1f |" $taps $tap_area]
puts [format "utilization: | fill and decap, not counted | %d | |" $fill]
puts [format "utilization: die %.3f x %.3f um, %.1f um2, width to height %.3f" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "utilization: core %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]
puts [format "utilization: with taps %.2f%%" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

# Judge standard cells and macros over the core
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set figure [format "standard cells and macros %.2f%% of the core, accepted %.1f%% to %.1f%%" \
  $utilization $lowest $highest]
if {$cells == 0} {
  finish FAIL "$figure, but the database has no standard cells"
}
if {$utilization < $lowest || $utilization > $highest} {
  finish FAIL $figure
}
finish PASS $figure
