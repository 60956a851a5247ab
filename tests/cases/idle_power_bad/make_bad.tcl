# Database with the root clock gates held open

# Deliberately broken input for scripts/idle_power.tcl: the enables of the three root clock
# gates are tied high, so the gated branches are clocked while idle. Read BAD_SOURCE, write
# BAD_DATABASE.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set tied 0
foreach gate {u_gate_dp u_gate_wr u_gate_cfg} {
  set inst [$block findInst $gate.u_icg]
  if {$inst eq "NULL"} {
    error "no root clock gate $gate.u_icg"
  }
  set tie [odb::dbInst_create $block $tie_master ${gate}_open_tie]
  set net [odb::dbNet_create $block ${gate}_open]
  [$tie findITerm H] connect $net
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $net
  set box [$inst getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  incr tied
}
puts "idle_power_bad: $tied root clock gates held open"
write_db $::env(BAD_DATABASE)
