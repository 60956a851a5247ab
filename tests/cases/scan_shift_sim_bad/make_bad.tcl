# Netlist with one flop cut out of a chain

# Deliberately broken input for scripts/scan_shift_sim.sh: in chain 5, the shift input of the
# 100th flop is taken from the 98th, so the chain is one flop shorter than the chain list says.
# Read BAD_SOURCE and its chain list BAD_CHAINS, write the netlist BAD_NETLIST.
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set handle [open $::env(BAD_CHAINS) r]
set flops {}
set chain -1
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} continue
  if {$chain == 5 && ![string match scan_out* $line]} {
    lappend flops $line
  }
  if {[string match scan_out* $line]} {
    set chain -1
  }
}
close $handle
set source [$block findInst [lindex $flops 97]]
set target [$block findInst [lindex $flops 99]]
if {$source eq "NULL" || $target eq "NULL"} {
  error "chain 5 flops not found"
}
set shift_input [$target findITerm SI]
$shift_input disconnect
$shift_input connect [[$source findITerm QN] getNet]
puts "scan_shift_sim_bad: [$target getName] now shifts from [$source getName]"
write_verilog $::env(BAD_NETLIST)
