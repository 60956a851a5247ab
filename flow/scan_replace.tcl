# Scan flop replacement

set block [ord::get_db_block]
set scan_en_net [[$block findBTerm scan_en] getNet]

# Read the registers that stay plain flops
set handle [open $flow_dir/1_synth.unscanned]
set unscanned {}
foreach name [split [string trim [read $handle]] "\n"] {
  dict set unscanned $name 1
}
close $handle

# Replace each flop by its scan twin, with the shift input tied to the flop's own output until
# the chains are stitched after global placement
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $unscanned [string map {\\ {}} $name]]} {
    incr kept
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x)(\d+)_(ASAP7_75t_\w+)$} $master_name -> kind drive suffix]} continue
  if {![dict exists $scan_swap $kind]} continue
  set twin [[ord::get_db] findMaster "[dict get $scan_swap $kind]${drive}_$suffix"]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "scan: $swapped flops replaced by scan flops, $kept kept plain"
if {$kept != [dict size $unscanned]} {
  error "scan: [dict size $unscanned] registers listed as unscanned, $kept found in the netlist"
}

# Tie the test enable of every clock gate to scan_en
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  set old_net [$enable getNet]
  if {$old_net eq $scan_en_net} continue
  $enable disconnect
  $enable connect $scan_en_net
  incr retied
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
}
puts "scan: test enable of $retied clock gates tied to scan_en"
