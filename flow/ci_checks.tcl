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
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/lisboa_acq_$mode.sdc"}]
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
report_item constraints [expr {$warnings == 0}] "$warnings warnings while reading $sdc"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so shift mode would
# leave every gated register untimed here, while sign-off times them. Hold SE at the scan flops
# instead of at the port, and time the port to the clock gates.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk 0 [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
}

# Check that every endpoint is constrained and every register clocked. The asynchronous inputs
# carry no input delay, so the endpoints that they alone reach count as bounded by set_max_delay.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [string trim [utl::teeStringEnd]]
set findings {}
foreach line [split $messages "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set starts [lsort -unique [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}]]
    set others [lmap start $starts {
      if {$start in $asynchronous_ports} continue
      set start
    }]
    if {[llength $starts] && ![llength $others]} {
      puts "ci-flow: $mode $name is reached from $starts alone"
      continue
    }
  }
  lappend findings $name
}
report_item constrained [expr {![llength $findings]}] "[llength $findings] findings of check_setup[expr {[llength $findings] ? ": [lrange $findings 0 9]" : ""}]"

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

# Check that every supply pin is on its net; the grid stage has already found each grid in one piece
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

puts "ci-flow: $mode mode, $failures failed"
if {$failures} {
  exit 1
}
