# Database with a root clock gate renamed

# Deliberately broken input for scripts/idle_power.tcl: the datapath's root gate takes a name that
# the RTL does not have, as a flow that replaced it by a copy would leave it. The breakdown of the
# idle clock power must then stop, instead of counting the gated branch as ungated leaf gates.
# Read BAD_SOURCE, write BAD_DATABASE.
read_db $::env(BAD_SOURCE)
set gate [[ord::get_db_block] findInst u_gate_dp.u_icg]
if {$gate eq "NULL"} {
  error "the database has no root gate u_gate_dp.u_icg"
}
$gate rename clock_gate_dp_copy
puts "idle_power_breakdown_bad: u_gate_dp.u_icg renamed to [$gate getName]"
write_db $::env(BAD_DATABASE)
