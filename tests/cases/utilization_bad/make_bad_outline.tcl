# Database with a widened die

# Deliberately broken input for scripts/utilization.tcl: the die is widened by a tenth, as if the
# outline had moved after the floorplan. Read BAD_SOURCE, write BAD_DATABASE.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]
set widened [odb::Rect]
$widened init [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]
$block setDieArea $widened
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts [format "utilization_bad: die widened from %.3f to %.3f um" [expr {[$die dx] / $dbu}] [expr {[$widened dx] / $dbu}]]
write_db $::env(BAD_DATABASE)
