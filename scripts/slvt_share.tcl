# SLVT share of the standard cells

# The specification's limit on SLVT cells, as a fraction of the counted cells
set slvt_limit 0.32

proc finish {verdict message} {
  puts "slvt_share: $message"
  puts "slvt_share: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Open the database named by SLVT_DATABASE, or the one given with -db
if {[info exists ::env(SLVT_DATABASE)]} {
  set database $::env(SLVT_DATABASE)
  if {![file exists $database]} {
    finish FAIL "database $database is missing"
  }
  puts "slvt_share: reading $database"
  read_db $database
} elseif {[ord::get_db_block] ne "NULL"} {
  puts "slvt_share: using the database opened with -db"
} else {
  finish FAIL "give a database: SLVT_DATABASE=FILE openroad -no_init -exit scripts/slvt_share.tcl"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "the database holds no block"
}

# Count standard cells by threshold flavour
# Taps, fill, decap and end caps carry no logic, and macros are no standard cells, so none is
# counted. Tie cells, clock gates, flops, buffers and inverters are counted like any logic cell.
set dbu [$block getDbUnitsPerMicron]
array set count {R 0 L 0 SL 0}
array set area {R 0.0 L 0.0 SL 0.0}
set excluded 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK" || [string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type] ||
      [string match ENDCAP* $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr excluded
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Report
if {[llength $unknown] > 0} {
  finish FAIL "[llength $unknown] cells have no threshold flavour, e.g. [lindex [lsort -unique $unknown] 0]"
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
  finish FAIL "no standard cells counted"
}
puts [format "slvt_share: %d cells counted, %d taps, fill, decap and macros left out" $total $excluded]
puts "slvt_share: | flavour | cells | share | area um2 |"
foreach {flavour label} {R RVT L LVT SL SLVT} {
  puts [format "slvt_share: | %-4s | %6d | %5.1f%% | %9.1f |" $label $count($flavour) \
    [expr {100.0 * $count($flavour) / $total}] $area($flavour)]
}
set share [expr {double($count(SL)) / $total}]
set figure [format "SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  finish FAIL $figure
}
finish PASS $figure
