# Stand-alone check of the hand-off constraints

source flow/config.tcl
set design lisboa_acq
set sdc $::env(CHECK_SDC)
set netlist $::env(CHECK_NETLIST)
set expected $::env(CHECK_EXPECTED)
set name [file tail $sdc]
set failures 0

proc fail {text} {
  global failures name
  puts "check sdc: $name FAIL, $text"
  incr failures
}

# Read the text: plain SDC commands with numbers, no sourced files, no variables
foreach file [list $sdc $netlist $expected] {
  if {![file readable $file]} {
    puts "check sdc: $name FAIL, $file is missing"
    exit 1
  }
}
set allowed {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing
  set_units current_design
}
set handle [open $sdc]
set text [read $handle]
close $handle
set commands 0
set command ""
foreach line [split $text "\n"] {
  if {$command eq "" && ([regexp {^\s*#} $line] || [string trim $line] eq "")} continue
  append command $line "\n"
  if {![info complete $command]} continue
  set first [lindex [split [string trim $command]] 0]
  if {$first ni $allowed} {
    fail "'$first' is not a plain SDC command"
  }
  if {[string first "\$" $command] >= 0} {
    fail "a Tcl variable is read: [string trim $command]"
  }
  incr commands
  set command ""
}
puts "check sdc: $name holds $commands commands"

# Read the constraints alone with the netlist and the slow corner's Liberty
foreach vt $flow_vts {
  foreach lib [corner_libs $slow_corner $vt] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
read_verilog $netlist
link_design $design
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc stopped: $message"
  puts "check sdc: FAIL"
  exit 1
}

# Compare the constraints as read with those of the session that evaluated the source
set written [file rootname $expected].standalone.sdc
write_sdc -no_timestamp $written
proc constraint_lines {file} {
  set handle [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#.*)?$}]
  close $handle
  return [lsort $lines]
}
set standalone [constraint_lines $written]
set session [constraint_lines $expected]
set missing {}
foreach line $session {
  if {$line ni $standalone} {
    lappend missing $line
  }
}
set extra {}
foreach line $standalone {
  if {$line ni $session} {
    lappend extra $line
  }
}
foreach line [lrange $missing 0 4] {
  fail "missing against the evaluating session: $line"
}
foreach line [lrange $extra 0 4] {
  fail "not in the evaluating session: $line"
}
if {[llength $missing] + [llength $extra] > 0} {
  fail "[llength $missing] constraints missing and [llength $extra] extra"
}
foreach {label pattern} {
  clocks {^create_clock } "input delays" {^set_input_delay } "output delays" {^set_output_delay }
  "case settings" {^set_case_analysis } "path exceptions" {^set_(max_delay|false_path|multicycle_path) }
} {
  puts "check sdc: $name $label: [llength [lsearch -all -regexp $standalone $pattern]] as read alone,\
    [llength [lsearch -all -regexp $session $pattern]] in the evaluating session"
}
if {[llength [lsearch -all -regexp $standalone {^create_clock }]] == 0} {
  fail "no clock is defined"
}

if {$failures} {
  puts "check sdc: FAIL"
  exit 1
}
puts "check sdc: $name PASS"
