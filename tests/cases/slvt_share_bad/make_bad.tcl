# SLVT-heavy copy of a database

# Deliberately broken input for scripts/slvt_share.tcl: every RVT and LVT cell takes its SLVT
# twin, as if synthesis had put SLVT first. Read BAD_SOURCE, write BAD_DATABASE.
read_db $::env(BAD_SOURCE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt_share_bad: $swapped RVT and LVT cells swapped to SLVT"
write_db $::env(BAD_DATABASE)
