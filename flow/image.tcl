# Layout picture data

set load_database $::env(IMAGE_DATABASE)
source flow/load.tcl
set block [ord::get_db_block]

# Write the die, the macros, each cell by kind, the blockages and the pins as boxes
set handle [open $flow_dir/[file rootname $load_database].boxes w]
set die [$block getDieArea]
puts $handle "dbu [$block getDbUnitsPerMicron]"
puts $handle "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob -- $master {
    fakeram*  { set kind macro }
    TAPCELL*  { set kind tap }
    SDF* - DFF* { set kind flop }
    ICG*      { set kind gate }
    BUF* - INV* { set kind buffer }
    default   { set kind logic }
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
