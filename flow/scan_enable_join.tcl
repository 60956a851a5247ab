# Clock gate test enables onto the scan enable tree

# Join every clock gate's SE pin to the nearest leaf of the scan enable tree that placement built,
# at most eight gates to a leaf. Run it once the clock tree stage has copied the gates: a copy
# takes its gate's SE net, which then spreads over all of the gate's registers (128 copies on one
# net in run r11, 262 ps of slew in trial t13-scan).
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_enable_leaves [list [[$inst findITerm Y] getNet] $x $y]
  }
}
if {![llength $scan_enable_leaves]} {
  error "scan enable: no leaves of the scan enable tree found"
}
set joined 0
set leaf_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 0
  foreach leaf $scan_enable_leaves {
    lassign $leaf net leaf_x leaf_y
    if {[dict exists $leaf_gates $net] && [dict get $leaf_gates $net] >= 8} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set enable [$inst findITerm SE]
  if {$nearest eq "" || [$enable getNet] eq $nearest} continue
  $enable disconnect
  $enable connect $nearest
  dict incr leaf_gates $nearest
  incr joined
}

# Remove the leaves left without loads
set removed 0
foreach leaf $scan_enable_leaves {
  set net [lindex $leaf 0]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock: $joined clock gate test enables joined to the nearest of [llength $scan_enable_leaves] scan enable leaves,\
  $removed empty leaves removed"
