# Netlist whose reset synchronizer never clears

# Deliberately broken input for scripts/four_state_sim.sh: the asynchronous clears of both stages
# of u_reset_sync are tied inactive, so the internal reset never asserts after power-up and the
# control outputs must stay unknown. Read BAD_SOURCE, write the netlist BAD_NETLIST.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set tied 0
foreach inst [$block getInsts] {
  if {![string match u_reset_sync*stage_* [$inst getName]]} continue
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL"} continue
  set tie [odb::dbInst_create $block $tie_master four_state_bad_tie_$tied]
  set net [odb::dbNet_create $block four_state_bad_clear_$tied]
  [$tie findITerm H] connect $net
  $clear disconnect
  $clear connect $net
  puts "four_state_sim_bad: [$inst getName]/RESETN tied high"
  incr tied
}
if {$tied != 2} {
  error "expected the two stages of u_reset_sync, found $tied"
}
write_verilog $::env(BAD_NETLIST)
