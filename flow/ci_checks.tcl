# Flow checks for continuous integration

set load_database $::env(CHECK_DATABASE)
set mode $::env(CHECK_MODE)
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report_item {name passed detail} {
  global failures
  if {$passed} {
    puts "ci-flow: $::mode $name passed ($detail)"
  } else {
    puts "ci-flow: $::mode $name FAILED ($detail)"
    incr failures
  }
}

# Read the mode's constraints; any warning means a name that matches nothing or a bad command
utl::teeStringBegin
read_sdc constraints/lisboa_acq_$mode.sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
report_item constraints [expr {$warnings == 0}] "$warnings warnings while reading constraints/lisboa_acq_$mode.sdc"

# Check that every endpoint is constrained and every register clocked
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay \
  -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
set lines [expr {$messages eq "" ? 0 : [llength [split $messages "\n"]]}]
report_item constrained [expr {$lines == 0}] "$lines lines from check_setup"

# Check that the macros lie inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
set bad {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad "[$inst getName] outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad "[$inst getName] off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$inst getName] not fixed"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [lindex $other 2] && [lindex $other 0] < [$box xMax] &&
        [$box yMin] < [lindex $other 3] && [lindex $other 1] < [$box yMax]} {
      lappend bad "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report_item macros [expr {![llength $bad]}] [expr {[llength $bad] ? [join $bad "; "] : "[expr {[llength $boxes] / 2}] macros legal"}]

# Check that every supply pin is on its net and that each grid is one connected piece
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_item supply_pins [expr {![llength $unconnected]}] \
  "[llength $unconnected] supply pins off their net[expr {[llength $unconnected] ? ": [lrange $unconnected 0 9]" : ""}]"
foreach net {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net} message]}]
  report_item grid_$net $passed [expr {$passed ? "connected" : $message}]
}

puts "ci-flow: $mode mode, $failures failed"
if {$failures} {
  exit 1
}
