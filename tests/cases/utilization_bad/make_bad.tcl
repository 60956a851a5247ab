# Database without its SRAM row

# Deliberately broken input for scripts/utilization.tcl: the eight SRAMs are removed, as if the
# floorplan had been sized without them. Read BAD_SOURCE, write BAD_DATABASE.
read_db $::env(BAD_SOURCE)
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "utilization_bad: $removed macros removed"
write_db $::env(BAD_DATABASE)
