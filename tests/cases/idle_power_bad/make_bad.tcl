# Database with the root clock gates held open

# Deliberately broken input for scripts/idle_power.tcl: the enables of the four root clock gates,
# and of any clones the clock tree made of them, are tied high, so the gated branches are clocked
# while idle. The inferred gates are left alone, because they stand in for load enables and the
# bench fails once they are open. Read BAD_SOURCE, write BAD_DATABASE.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Refuse a database without a clock tree. There the open root gates drive no tree buffers, and on
# the placed design idle power rose only from 7.6% to 13.1% of the workload's, under the limit.
set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_pins > 100} {
  error "the clk port drives $clock_pins pins directly: give a database with its clock tree"
}

# Tie each root gate open
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set roots 0
set tied 0
foreach inst [$block getInsts] {
  if {![regexp {^u_gate_(dp|wr|cfg|ctl)\.u_icg} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set tie [odb::dbInst_create $block $tie_master idle_power_bad_tie_$tied]
  set net [odb::dbNet_create $block idle_power_bad_open_$tied]
  [$tie findITerm H] connect $net
  set enable [$inst findITerm ENA]
  $enable disconnect
  $enable connect $net
  set box [$inst getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
  if {[lsearch -exact {u_gate_dp.u_icg u_gate_wr.u_icg u_gate_cfg.u_icg u_gate_ctl.u_icg} [$inst getName]] >= 0} {
    incr roots
  }
  incr tied
}
if {$roots != 4} {
  error "found $roots of the four root clock gates"
}
puts "idle_power_bad: $tied root clock gates and clones held open"
write_db $::env(BAD_DATABASE)
