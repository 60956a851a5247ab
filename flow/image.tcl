# Layout picture data

set load_database $::env(IMAGE_DATABASE)
source flow/load.tcl
set block [ord::get_db_block]

# Cells to mark, from a stage report with one "added NAME" line each (IMAGE_MARK), if given
set marked {}
if {[info exists ::env(IMAGE_MARK)]} {
  set mark_file [open $::env(IMAGE_MARK)]
  foreach line [split [read $mark_file] \n] {
    if {[lindex $line 0] eq "added"} {
      dict set marked [lindex $line 1] 1
    }
  }
  close $mark_file
}

# Write the die, the macros, each cell by kind, the blockages and the pins as boxes
set handle [open $flow_dir/[file rootname $load_database].boxes w]
set die [$block getDieArea]
puts $handle "dbu [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    FILLER* - DECAP* { continue }
    fakeram*  { set kind macro }
    TAPCELL*  { set kind tap }
    SDF* - DFF* { set kind flop }
    ICG*      { set kind gate }
    BUF* - INV* { set kind buffer }
    default   { set kind logic }
  }
  if {[dict exists $marked [string map {\\ {}} [$inst getName]]]} {
    set kind marked
  }
  set box [$inst getBBox]
  puts $handle "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $handle "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $handle
puts "image: boxes written"
