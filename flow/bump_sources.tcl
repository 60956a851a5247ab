# Bump feed points in the sign-off configuration

# Usage: tclsh flow/bump_sources.tcl copy|compare GENERATED CONFIG
lassign $argv action generated config
set handle [open $generated]
set lines [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set handle [open $config]
set text [read $handle]
close $handle

# Replace the lines between the markers
set start [string first "# Bump feed points" $text]
set start [expr {[string first "\n" $text $start] + 1}]
set end [string first "# End of bump feed points" $text]
if {$start <= 0 || $end < $start} {
  puts "bumps: markers missing in $config"
  exit 1
}
set updated "[string range $text 0 [expr {$start - 1}]][join $lines "\n"]\n[string range $text $end end]"

if {$action eq "compare"} {
  if {$updated ne $text} {
    puts "bumps: the feed points in $config differ from $generated; run 'make bumps'"
    exit 1
  }
  puts "bumps: $config holds the feed points of the current grid"
} else {
  set handle [open $config w]
  puts -nonewline $handle $updated
  close $handle
  puts "bumps: [llength $lines] nets of feed points copied into $config"
}
