# lisboa_acq clock tree

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl

# Read the placed design
read_db $flow_dir/4_2_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read setup and hold corners. The SRAM has a typical view only, which serves both.
set fast_corner FF
define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
  foreach vt $flow_vts {
    foreach lib [corner_libs $corner $vt] {
      read_liberty -corner $corner $lib
    }
  }
  read_liberty -corner $corner $macro_lib
}

# Set wire parasitics; the kit leaves M8 and M9 without resistance
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
}

# Estimate clock wires on M5, where the tree is routed, instead of the kit's 51 ohm/um average
set_wire_rc -clock -layer M5

read_sdc constraints/lisboa_acq_func.sdc
set flop_patterns {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns]

# Find the root clock gates: clock gates on the clock port's net whose gated clock feeds
# another clock gate or an SRAM. Inferred gates feed registers alone.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    set load_master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ([string match ICG* [$load_master getName]] || [$load_master isBlock])} {
      lappend root_gates $inst
      break
    }
  }
}
puts "clock: root gates [lmap gate $root_gates {$gate getName}]"
if {[llength $root_gates] != 4} {
  error "clock: found [llength $root_gates] root clock gates, expected 4"
}

# Take the SRAM clock pins off their net, so that the tree builder does not put the macros on a
# tree of their own, clocked apart from their registers
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}
puts "clock: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off the tree"

# Create a buffer that drives the given loads from their net, placed at x y in DBU
proc insert_driver {master name net loads x y} {
  global block
  set driver [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block ${name}_clk]
  $driven setSigType CLOCK
  [$driver findITerm A] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
  }
  [$driver findITerm Y] connect $driven
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $driven
}

# Drive the root gates and the ungated branch from buffers at the clock pin
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set clock_y [expr {[$core yMin] + $row_dbu}]
set root_loads [$clock_net getITerms]
set trunk_net [insert_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] clock_root $clock_net \
  $root_loads $clock_x $clock_y]
set ungated_loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $root_gates} {
    lappend ungated_loads $iterm
  }
}
set ungated_net [insert_driver [[ord::get_db] findMaster BUFx12_ASAP7_75t_R] clock_ungated $trunk_net \
  $ungated_loads $clock_x [expr {$clock_y + $row_dbu}]]
# The root gates are SLVT: a root gate is clocked several hundred ps before the leaf registers
# that launch its enable, and the SLVT gate needs about 35 ps less setup time on a slow enable
# than the RVT one (a trial on run r09's tree moved the wr gate's enable from -30.6 to -1.8 ps).
# The three flavors share one layout.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach gate $root_gates {
  $gate swapMaster $root_gate_master
}

# Estimate the load in fF of a leaf net on a list of {iterm x y}: the clock pins and a wire of
# the sinks' half perimeter plus 2 um a sink. That wire puts the three ICGx2 leaf gates with ten
# registers each, whose clock pins reached 64.9 ps at TT on the extracted run r11, at 12 to 13 fF,
# where the kit's table gives 55 to 60 ps.
set sink_pin_ff 0.47
set leaf_wire_ff_per_um 0.19
set sink_wire_um 2.0
proc group_load {sinks} {
  global sink_pin_ff leaf_wire_ff_per_um sink_wire_um dbu
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set spread [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set wire [expr {$spread + $sink_wire_um * [llength $sinks]}]
  return [expr {$sink_pin_ff * [llength $sinks] + $leaf_wire_ff_per_um * $wire}]
}

# Split a list of {iterm x y} into groups of at most capacity fF of load, each within span DBU
# of half perimeter, by halving along the longer side
proc sink_groups {sinks capacity span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([group_load $sinks] <= $capacity && $width + $height <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$middle - 1}]] $capacity $span] \
    [sink_groups [lrange $sorted $middle end] $capacity $span]]
}

# Pick the smallest master whose load limit covers a group, from a list of {master limit}
proc master_for {group masters} {
  set load [group_load $group]
  foreach {master limit} $masters {
    if {$load <= $limit} {
      return [[ord::get_db] findMaster $master]
    }
  }
  return [[ord::get_db] findMaster $master]
}

# List the register clock pins on a net, with their centres
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![string match SDF* $master_name] && ![string match DFF* $master_name]} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

# Find the centre of a group of sinks
proc group_centre {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Give every register a leaf driver next to it. Each inferred clock gate is cloned once for
# each group of its registers, with the same enable, and the registers clocked without a gate
# get a leaf buffer for each group. The trees are then built down to these drivers alone,
# which keeps the two gate levels of the datapath branch from adding tree levels of their own.
# A group is as large as its largest driver allows, since every copy of a gate on the ungated
# branch is clocked in idle.
set group_span [expr {40 * $dbu}]
set leaf_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set leaf_buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Size leaf drivers for 45 ps of slew at TT on the estimated load, which leaves 15 ps below the
# specification's 60 ps for extraction. Limits in fF from the kit's TT tables at 20 ps input slew.
set leaf_gate_masters {
  ICGx2_ASAP7_75t_R 9.6 ICGx3_ASAP7_75t_R 14.0 ICGx4_ASAP7_75t_R 18.4 ICGx5_ASAP7_75t_R 22.2
}
set leaf_buffer_masters {BUFx4_ASAP7_75t_R 17.5 BUFx6f_ASAP7_75t_R 27.6 BUFx8_ASAP7_75t_R 33.5}
set gate_group_capacity [lindex $leaf_gate_masters end]
set buffer_group_capacity [lindex $leaf_buffer_masters end]
set inferred_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $root_gates} {
    lappend inferred_gates $inst
  }
}
set clones 0
foreach gate $inferred_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  set groups [sink_groups [register_sinks $gate_net] $gate_group_capacity $group_span]
  $gate swapMaster [master_for [lindex $groups 0] $leaf_gate_masters]
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set clone [odb::dbInst_create $block [master_for $group $leaf_gate_masters] "[$gate getName]_clone_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gate getName]_clone_${index}_gclk"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $clone_net
    }
    lassign [group_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock: [llength $inferred_gates] inferred clock gates, $clones clones added"
set branch_nets [list ungated $ungated_net]
foreach gate $root_gates {
  lappend branch_nets [lindex [split [$gate getName] .] 0] [[$gate findITerm GCLK] getNet]
}

# Give the stream pin registers a branch of their own on each edge. The tree builder serves the
# die edges from far-off buffers, so pin registers on the ungated tree would arrive late.
set stream_groups {
  west {{s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast} {s_axis_tready}}
  east {{m_axis_tready} {m_axis_tvalid m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast}}
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set port_registers {}
foreach {side patterns} $stream_groups {
  lassign $patterns inputs outputs
  set loads {}
  foreach pin [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
      [get_fanin -to [get_ports $outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    dict set port_registers [[$clock_pin getInst] getName] 1
    if {[$clock_pin getNet] eq $ungated_net} {
      dict set loads $clock_pin 1
    }
  }
  set side_net [insert_driver $buffer_master clock_$side $trunk_net [dict keys $loads] \
    $clock_x [expr {$clock_y + 2 * $row_dbu}]]
  lappend branch_nets $side $side_net
  puts "clock: [dict size $loads] $side pin registers on a branch of their own"
}
# Give the scan pin registers a branch of their own as well: the flop that each scan input
# feeds and the flop that drives each scan output. A chain led by falling-edge flops starts on a
# register of the gated write path, and some chains hold no ungated register near their ends.
# Such a register keeps its root gate, the RTL's cell: below that gate, a buffer beside the gate
# drives the gate's own branch and a second one a scan sub-branch, on which the register gets
# copies of its inferred leaf gates, with the same enable and test pins. Copies of a root gate
# broke the rtl check's clock comparison on run r10 (a cell that the RTL does not have), while
# copied leaf gates passed it as enables.
set scan_net [insert_driver $buffer_master clock_scan $trunk_net {} \
  [expr {$clock_x + 2 * [$buffer_master getWidth]}] [expr {$clock_y + 2 * $row_dbu}]]
set scan_registers {}
foreach pin [concat [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] \
    [get_fanin -to [get_ports scan_out*] -startpoints_only -flat]] {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] ne "NULL"} {
    dict set scan_registers [$inst getName] $inst
    dict set port_registers [$inst getName] 1
  }
}

# Give a root gate its two buffers once, and return the scan sub-branch's net
set scan_sub_branches {}
proc scan_sub_branch {gate} {
  global block buffer_master row_dbu scan_sub_branches branch_nets
  set branch [lindex [split [$gate getName] .] 0]
  if {[dict exists $scan_sub_branches $branch]} {
    return [dict get $scan_sub_branches $branch]
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  lassign [$gate getLocation] x y
  set y [expr {$y + $row_dbu}]
  set main_net [insert_driver $buffer_master clock_main_$branch $gate_net $loads $x $y]
  set sub_net [insert_driver $buffer_master clock_scan_$branch $gate_net {} \
    [expr {$x + [$buffer_master getWidth]}] $y]
  set index [lsearch -exact $branch_nets $gate_net]
  set branch_nets [lreplace $branch_nets $index $index $main_net]
  lappend branch_nets scan_$branch $sub_net
  dict set scan_sub_branches $branch $sub_net
  return $sub_net
}

# List the enable nets of the clock gates above a clock pin, up to the clock port
proc clock_enables {iterm} {
  set enables {}
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      lappend enables [[[$driver findITerm ENA] getNet] getName]
      set net [[$driver findITerm CLK] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return [lsort $enables]
}

set scan_moved 0
set scan_clones 0
dict for {name register} $scan_registers {
  set clock_pin [$register findITerm CLK]
  set enables [clock_enables $clock_pin]
  set gates {}
  set net [$clock_pin getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    # Step over the buffer that an earlier scan pin register put below its root gate
    if {[string match clock_main_* [$driver getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    if {![string match ICG* [[$driver getMaster] getName]]} break
    set gates [linsert $gates 0 $driver]
    set net [[$driver findITerm CLK] getNet]
  }
  if {![llength $gates] && $net ne $ungated_net} continue
  set upstream $scan_net
  if {[llength $gates] && [lindex $gates 0] in $root_gates} {
    set upstream [scan_sub_branch [lindex $gates 0]]
    set gates [lrange $gates 1 end]
  }
  lassign [$register getLocation] x y
  foreach gate $gates {
    set clone [odb::dbInst_create $block $leaf_gate_master "clock_scan_gate_[incr scan_clones]"]
    foreach gate_pin {ENA SE} {
      [$clone findITerm $gate_pin] connect [[$gate findITerm $gate_pin] getNet]
    }
    [$clone findITerm CLK] connect $upstream
    set gated [odb::dbNet_create $block "clock_scan_gate_${scan_clones}_gclk"]
    $gated setSigType CLOCK
    [$clone findITerm GCLK] connect $gated
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set upstream $gated
  }
  $clock_pin disconnect
  $clock_pin connect $upstream
  incr scan_moved
  # The register must keep the enables of every gate above it
  if {[clock_enables $clock_pin] ne $enables} {
    error "clock: $name is clocked through enables [clock_enables $clock_pin] instead of $enables"
  }
}
lappend branch_nets scan $scan_net
puts "clock: $scan_moved of [dict size $scan_registers] scan pin registers on a branch of their own, $scan_clones leaf gates copied for them, scan sub-branches below [dict keys $scan_sub_branches]"


set leaf_buffers 0
foreach {branch net} $branch_nets {
  set sinks [register_sinks $net]
  if {![llength $sinks]} continue
  foreach group [sink_groups $sinks $buffer_group_capacity $group_span] {
    lassign [group_centre $group] x y
    insert_driver [master_for $group $leaf_buffer_masters] "clock_leaf_$leaf_buffers" $net \
      [lmap sink $group {lindex $sink 0}] $x $y
    incr leaf_buffers
  }
}
puts "clock: $leaf_buffers leaf buffers added"

# Move each root gate to the centre of its branch's leaf drivers, with the buffers below it.
# At the clock pin, a gated branch ran about 100 ps of buffers below its gate before its tree
# began, and the enable, launched at a leaf register, was captured that much earlier.
foreach gate $root_gates {
  set branch [lindex [split [$gate getName] .] 0]
  set branch_net [dict get $branch_nets $branch]
  set xs {}
  set ys {}
  foreach iterm [$branch_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $gate setLocation $x $y
  if {[dict exists $scan_sub_branches $branch]} {
    [$block findInst clock_main_$branch] setLocation $x [expr {$y + $row_dbu}]
    [$block findInst clock_scan_$branch] setLocation [expr {$x + [$buffer_master getWidth]}] [expr {$y + $row_dbu}]
  }
}

# Run a trunk of buffers from the root buffer to each root gate, one every 40 um along the
# vertical and then the horizontal leg. It is clocked in idle, so it carries no delay cells.
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set trunk_step [expr {40 * $dbu}]
set trunk_buffers {}
foreach gate $root_gates {
  set branch [lindex [split [$gate getName] .] 0]
  lassign [$gate getLocation] gate_x gate_y
  set rise [expr {abs($gate_y - $clock_y)}]
  set length [expr {$rise + abs($gate_x - $clock_x)}]
  set stages [expr {$length / $trunk_step}]
  set clock_pin [$gate findITerm CLK]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set distance [expr {$stage * $length / ($stages + 1)}]
    if {$distance <= $rise} {
      set x $clock_x
      set y [expr {$clock_y + ($gate_y > $clock_y ? $distance : -$distance)}]
    } else {
      set x [expr {$clock_x + ($gate_x > $clock_x ? 1 : -1) * ($distance - $rise)}]
      set y $gate_y
    }
    set name clock_trunk_${branch}_$stage
    insert_driver $trunk_master $name [$clock_pin getNet] [list $clock_pin] $x $y
    set clock_pin [[$block findInst $name] findITerm A]
    lappend trunk_buffers [$block findInst $name]
  }
  puts [format "clock: %s at the centre of its branch, %.1f um from the clock pin, %d trunk buffers" \
    $branch [expr {double($length) / $dbu}] $stages]
}

# Join the gates' test enables, copies included, to the scan enable tree, once every gate
# stands where the tree will have it
source flow/scan_enable_join.tcl
detailed_placement

# Build a tree for each branch, down to the leaf drivers. The dummy loads stay off, because
# with two corners loaded the builder picks a dummy cell that has no physical view (CTS-0118).
set tree_nets {}
foreach {branch net} $branch_nets {
  if {[string match {*\\*} [$net getName]]} {
    $net rename ${branch}_gclk
  }
  lappend tree_nets [$net getName]
}

# Hold the root buffers, the trunk and the root gates where they stand, since the tree builder
# otherwise moves root drivers to the centre of their branches
set root_drivers [concat $root_gates $trunk_buffers]
foreach name {clock_root clock_ungated clock_west clock_east clock_scan} {
  lappend root_drivers [$block findInst $name]
}
dict for {branch net} $scan_sub_branches {
  lappend root_drivers [$block findInst clock_main_$branch] [$block findInst clock_scan_$branch]
}
foreach driver $root_drivers {
  $driver setPlacementStatus FIRM
}
set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -root_buf BUFx12_ASAP7_75t_R \
  -clk_nets $tree_nets \
  -repair_clock_nets \
  -dont_use_dummy_load

# Buffer long tree wires. The builder moves tree buffers out of the SRAM row, which can leave a
# branch buffer over 100 um from the leaves that it drives.
repair_clock_nets -max_wire_length 40
unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns]
foreach driver $root_drivers {
  $driver setPlacementStatus PLACED
}
foreach name [lmap driver $root_drivers {$driver getName}] {
  set location [[$block findInst $name] getLocation]
  puts [format "clock: %s at (%.2f, %.2f) um" $name \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}

# Take out the buffer below each root gate that has a scan sub-branch, now that the trees are
# built, so that the gate drives its tree and the sub-branch's buffer directly. Kept, it made
# the wr branch the latest by 26 ps and every other branch was delayed to it (run r11).
dict for {branch sub_net} $scan_sub_branches {
  set main [$block findInst clock_main_$branch]
  set gate_net [[$main findITerm A] getNet]
  set main_net [[$main findITerm Y] getNet]
  foreach iterm [$main_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gate_net
    }
  }
  odb::dbInst_destroy $main
  odb::dbNet_destroy $main_net
  set index [lsearch -exact $branch_nets $main_net]
  set branch_nets [lreplace $branch_nets $index $index $gate_net]
  puts "clock: clock_main_$branch taken out"
}

# Name the branch of a clock pin by the root gate or root buffer above it
proc branch_of {iterm} {
  global root_gates
  set net [$iterm getNet]
  while {1} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ungated
    }
    if {[$driver getName] in {clock_ungated clock_west clock_east} || [string match clock_scan* [$driver getName]]} {
      return [string range [$driver getName] 6 end]
    }
    if {$driver in $root_gates} {
      return [lindex [split [$driver getName] .] 0]
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
}

# Hang each SRAM clock pin, through a leaf buffer of its own, on the tree net that feeds the
# nearest leaf driver of its branch
foreach {pin branch_net} $sram_clock_pins {
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {(![llength $best] || $distance < [lindex $best 0]) && [branch_of [$inst findITerm A]] eq "u_gate_wr"} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance leaf
  set macro_name [[$pin getInst] getName]
  insert_driver $leaf_buffer_master "clock_leaf_$leaf_buffers" [[$leaf findITerm A] getNet] [list $pin] $pin_x $pin_y
  incr leaf_buffers
  puts [format "clock: %s hung beside %s, %.1f um away" $macro_name [$leaf getName] [expr {double($distance) / $dbu}]]
}

# Balance the arrivals. The tree builder balances each branch alone, and the leaf drivers
# differ in load, so delay buffers are added where a branch or a leaf is early: first at the
# root of each branch, then in front of each early leaf driver. Slow leaf drivers are upsized.
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni $root_gates} {
    # A copied root gate on the scan branch drives a copied leaf gate, not registers
    if {![llength [register_sinks [[$inst findITerm GCLK] getNet]]]} continue
    lappend leaf_drivers [list $inst CLK GCLK [branch_of [$inst findITerm CLK]]]
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    lappend leaf_drivers [list $inst A Y [branch_of [$inst findITerm A]]]
  }
}

# Give the clock arrival in ps on a sink's active edge: a falling-edge flop's arrival is its
# falling edge's, less half the period. The falling edge comes later through the delay buffers
# and gates, and balancing on the rising edge alone left the falling-edge scan head
# u_buffer.sram_write_data_q[74] 93.4 ps from the port registers' mean at sign-off (run r10);
# a trial on r10's placement balanced on the active edge reached 59.0 ps after the tree.
set half_period_ps [expr {[get_property [get_clocks clk] period] / 2.0}]
proc active_arrival {pin master} {
  global half_period_ps
  if {[string match SDFL* $master] || [string match DFFL* $master]} {
    return [expr {[get_property $pin arrival_max_fall] - $half_period_ps}]
  }
  return [get_property $pin arrival_max_rise]
}

# Measure each leaf driver: its number of sinks and their mean clock arrival in ps
proc leaf_arrivals {{leaves {}}} {
  global leaf_drivers
  if {![llength $leaves]} {
    set leaves $leaf_drivers
  }
  set arrivals {}
  foreach leaf $leaves {
    lassign $leaf inst input output
    set total 0.0
    set count 0
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set total [expr {$total + [active_arrival $pin [[[$iterm getInst] getMaster] getName]]}]
      incr count
    }
    dict set arrivals $inst [list $count [expr {$total / max($count, 1)}]]
  }
  return $arrivals
}

# Find the arrival below which the given fraction of the sinks lie
proc arrival_quantile {arrivals fraction} {
  set total 0
  dict for {inst entry} $arrivals {
    incr total [lindex $entry 0]
  }
  set seen 0
  foreach entry [lsort -real -index 1 [dict values $arrivals]] {
    incr seen [lindex $entry 0]
    if {$seen >= $fraction * $total} {
      return [lindex $entry 1]
    }
  }
}

# Insert a chain of count buffers in front of the given loads of a net
proc insert_delay {master name net loads count x y} {
  global block
  for {set index 0} {$index < $count} {incr index} {
    insert_driver $master ${name}_$index $net $loads $x $y
    set loads [list [[$block findInst ${name}_$index] findITerm A]]
  }
}

# Delay each branch to the latest one, by the mean arrival of its sinks. A root gate is delayed
# at its clock pin rather than below it, which leaves its enable path the same time. The port
# register branches follow further below.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set branch_pad_ps 45.0
set leaf_pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set leaf_pad_ps 20.0
set port_branches {west east scan scan_*}
set control_branch u_gate_ctl
proc port_branch {branch} {
  global port_branches
  foreach pattern $port_branches {
    if {[string match $pattern $branch]} {
      return 1
    }
  }
  return 0
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals [leaf_arrivals]
set branch_arrivals {}
foreach leaf $leaf_drivers {
  lassign $leaf inst input output branch
  dict set branch_arrivals $branch $inst [dict get $arrivals $inst]
}
set latest 0.0
dict for {branch entries} $branch_arrivals {
  set total_count 0
  set total_arrival 0.0
  dict for {inst entry} $entries {
    lassign $entry count mean
    incr total_count $count
    set total_arrival [expr {$total_arrival + $count * $mean}]
  }
  dict set branch_means $branch [expr {$total_arrival / $total_count}]
  if {$branch ne $control_branch} {
    set latest [expr {max($latest, [dict get $branch_means $branch])}]
  }
}
set branch_counts {}
foreach {branch net} $branch_nets {
  if {![port_branch $branch]} {
    dict set branch_counts $branch [expr {round(($latest - [dict get $branch_means $branch]) / $branch_pad_ps)}]
  }
}

# Aim the control branch at the ungated branch's arrival after its delay buffers, not at the
# latest branch. Its registers were on the ungated branch before the control gate existed, and
# the port budgets count from the mean arrival of all registers: in trial t15c, 6,022 registers
# on a branch 14.5 ps later than the ungated one moved that mean by 6.3 ps and failed s_axis
# port skew. Its delay buffers are added below, once the ungated branch has its own.
dict set branch_counts $control_branch 0
foreach {branch net} $branch_nets {
  if {[port_branch $branch]} continue
  set mean [dict get $branch_means $branch]
  set count [dict get $branch_counts $branch]
  puts [format "clock: branch %s at %.1f ps, %d delay buffers" $branch $mean $count]
  if {!$count} continue
  set driver [[$net getFirstOutput] getInst]
  if {[string match clock_main_* [$driver getName]]} {
    set driver [[[$driver findITerm A] getNet] getFirstOutput]
    set driver [$driver getInst]
  }
  lassign [$driver getLocation] x y
  if {$driver in $root_gates} {
    set clock_pin [$driver findITerm CLK]
    insert_delay $pad_master clock_delay_$branch [$clock_pin getNet] [list $clock_pin] $count $x $y
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  insert_delay $pad_master clock_delay_$branch $net $loads $count $x $y
}

# Bring the control branch to the ungated branch's mean one buffer at a time, in front of the
# gate's clock pin: branch delay buffers while the gap exceeds 40 ps, then single BUFx2 buffers
# while it exceeds half of their step. Each buffer is measured before the next, since the
# ungated branch's buffers came out short of their nominal 45 ps (397.4 ps plus four of them gave
# 538.9 ps in trial t23).
proc branch_mean {branch} {
  global leaf_drivers
  set leaves {}
  foreach leaf $leaf_drivers {
    if {[lindex $leaf 3] eq $branch} {
      lappend leaves $leaf
    }
  }
  set total_count 0
  set total_arrival 0.0
  dict for {inst entry} [leaf_arrivals $leaves] {
    lassign $entry count mean
    incr total_count $count
    set total_arrival [expr {$total_arrival + $count * $mean}]
  }
  return [expr {$total_arrival / $total_count}]
}
set control_gate [$block findInst $control_branch.u_icg]
set control_pads {}
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set control_gap [expr {[branch_mean ungated] - [branch_mean $control_branch]}]
  if {$control_gap >= 40.0} {
    set master $pad_master
  } elseif {$control_gap >= $leaf_pad_ps / 2} {
    set master $leaf_pad_master
  } else {
    break
  }
  set clock_pin [$control_gate findITerm CLK]
  lassign [$control_gate getLocation] x y
  insert_driver $master clock_delay_${control_branch}_$round [$clock_pin getNet] [list $clock_pin] $x $y
  lappend control_pads [$master getName]
}
estimate_parasitics -placement
set control_gap [expr {[branch_mean ungated] - [branch_mean $control_branch]}]
puts [format "clock: branch %s at %.1f ps against the ungated branch at %.1f ps, delay buffers: %s" \
  $control_branch [branch_mean $control_branch] [branch_mean ungated] [expr {[llength $control_pads] ? $control_pads : "none"}]]

# Stop on a control branch that ends far from the ungated one. Buffers only delay it, so one that
# comes out later cannot be pulled back here, and its registers, over a third of all, would move
# the mean arrival that the port budgets count from.
if {$control_gap >= $leaf_pad_ps / 2 || $control_gap < -$leaf_pad_ps} {
  error [format "clock: branch %s ends %.1f ps from the ungated branch's mean" $control_branch [expr {-$control_gap}]]
}

# Delay each port register branch one buffer at a time, until its latest leaf is within a step
# of the arrival that half of all registers reach. Its registers must lie within the port skew
# limit of the whole design's mean, and its early leaves are delayed further below. A chain in
# front of a tree root delays more than its nominal step (seven buffers put the east branch 22 ps
# past that arrival in trial t13b), so each buffer is measured before the next.
estimate_parasitics -placement
set leaf_target [arrival_quantile [leaf_arrivals] 0.5]

# Aim the west branch 8 ps later than the others. Routing moves it earlier against the register
# mean than the placement estimates show: the earliest s_axis register lay 6.2 ps before the mean
# after the tree and 28.9 ps before it on the final views of run r16, 6.0 and 30.1 ps in run r19,
# against a budget of 30 ps. The east branch moved 7 to 10 ps less.
set branch_offsets {west 8.0}
proc branch_target {branch target} {
  global branch_offsets
  return [expr {$target + ([dict exists $branch_offsets $branch] ? [dict get $branch_offsets $branch] : 0.0)}]
}
set branch_leaves {}
foreach leaf $leaf_drivers {
  if {[port_branch [lindex $leaf 3]]} {
    dict lappend branch_leaves [lindex $leaf 3] $leaf
  }
}
set branch_delays {}
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set added 0
  dict for {branch leaves} $branch_leaves {
    set last 0.0
    dict for {inst entry} [leaf_arrivals $leaves] {
      set last [expr {max($last, [lindex $entry 1])}]
    }
    dict set branch_lasts $branch $last
    if {$last >= [branch_target $branch $leaf_target] - $leaf_pad_ps} continue
    set net [dict get $branch_nets $branch]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_driver $leaf_pad_master clock_delay_${branch}_$round $net $loads $x $y
    dict incr branch_delays $branch
    incr added
  }
  if {!$added} break
}
dict for {branch leaves} $branch_leaves {
  puts [format "clock: branch %s latest leaf at %.1f ps against %.1f ps, %d delay buffers" $branch \
    [dict get $branch_lasts $branch] $leaf_target [expr {[dict exists $branch_delays $branch] ? [dict get $branch_delays $branch] : 0}]]
}

# A leaf driver within this much of the target keeps its arrival. Each delay buffer in front of a
# leaf driver toggles on every clock edge, gated or not: in run r09 (a tolerance of 8 ps and a
# target at four fifths of the sinks) 1,750 of 2,504 leaf drivers were delayed, and the delay
# buffers drew 3.7 mW of the 5.8 mW idle clock power after the tree.
set leaf_tolerance_ps 12.0

# Delay early leaf drivers on the port register branches, and those of port registers on other
# branches, where the port skew limit applies. Elsewhere the sized leaf drivers keep the spread,
# and repair takes what is left.
set port_leaves {}
foreach leaf $leaf_drivers {
  set port [port_branch [lindex $leaf 3]]
  foreach iterm [[[[lindex $leaf 0] findITerm [lindex $leaf 2]] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $port_registers [[$iterm getInst] getName]]} {
      set port 1
    }
  }
  if {$port} {
    lappend port_leaves $leaf
  }
}

# Delay each early port leaf driver to the target arrival, and upsize each late leaf driver. A
# delay buffer's delay follows its load, so this runs in rounds.
set upsized_masters {
  BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
  ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
}
set delay_chains 0
proc balance_leaves {target rounds} {
  global leaf_drivers port_leaves leaf_tolerance_ps leaf_pad_ps leaf_pad_master upsized_masters delay_chains
  set common_target $target
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [leaf_arrivals]
    set padded 0
    set upsized 0
    foreach leaf $leaf_drivers {
      lassign $leaf inst input output branch
      set target [branch_target $branch $common_target]
      lassign [dict get $arrivals $inst] count mean
      set master_name [[$inst getMaster] getName]
      if {$mean < $target - $leaf_tolerance_ps && $leaf in $port_leaves} {
        # Rounded down, since a delay buffer on a light leaf delays more than the nominal step
        # and later rounds add what is still missing
        set pads [expr {max(1, int(($target - $mean) / $leaf_pad_ps))}]
        lassign [$inst getLocation] x y
        set load [$inst findITerm $input]
        insert_delay $leaf_pad_master "clock_delay_[incr delay_chains]" [$load getNet] [list $load] $pads $x $y
        incr padded
      } elseif {$mean > $target + 2 * $leaf_tolerance_ps && [dict exists $upsized_masters $master_name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $upsized_masters $master_name]]
        incr upsized
      }
    }
    puts [format "clock: target %.1f ps (west %.1f ps), %d leaf drivers delayed, %d upsized" $common_target \
      [branch_target west $common_target] $padded $upsized]
  }
}

# Aim at the arrival that half of all registers reach
balance_leaves $leaf_target 3

# Legalize the new clock cells, and correct the leaves that legalizing moved
detailed_placement
balance_leaves $leaf_target 1
detailed_placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
estimate_parasitics -placement

# Report the tree at the slow corner: arrivals at every register and clock cells added
proc report_tree {} {
  global block
  set arrivals [leaf_arrivals]
  set earliest 1e9
  set latest 0.0
  dict for {inst entry} $arrivals {
    set earliest [expr {min($earliest, [lindex $entry 1])}]
    set latest [expr {max($latest, [lindex $entry 1])}]
  }
  set clock_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_* $name] || [string match clkbuf* $name] || [string match ICG* [[$inst getMaster] getName]]} {
      incr clock_cells
    }
  }
  puts [format "clock: leaf groups at %s arrive from %.1f to %.1f ps, half of the sinks by %.1f ps" \
    $::slow_corner $earliest $latest [arrival_quantile $arrivals 0.5]]
  puts "clock: $clock_cells clock buffers and gates"
}

# Report slack at each corner, cell area and the SLVT share
proc report_stage {stage} {
  global block slow_corner fast_corner dbu
  set slow [sta::find_scene $slow_corner]
  set fast [sta::find_scene $fast_corner]
  puts [format "timing: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] $slow_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] $fast_corner]
  set cells 0
  set slvt 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "cells: %s %d standard cells, %.1f um2 without taps, SLVT %.1f%%" $stage $cells $area [expr {100.0 * $slvt / $cells}]]
}

report_tree
report_stage "before repair"
report_clock_latency -scenes $slow_corner
report_clock_latency -scenes $fast_corner

# Keep repair off the clock buffers, which are balanced above. The clock gates stay free, so
# that their enable nets can be buffered.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver setDoNotTouch 1
  }
}

# Repair slew, capacitance and fanout with the test pins lifted, as at placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Repair setup at the slow corner, with SLVT allowed for logic
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose

# Repair hold at the fast corner with a margin for routing and extraction. The test pins are
# lifted, so that shift paths between scan flops are repaired too.
set hold_margin_ps 15
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $hold_margin_ps -verbose
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize and connect the supplies of new cells
detailed_placement
check_placement
global_connect
write_db $flow_dir/5_cts.odb

# Report the repaired design
estimate_parasitics -placement
report_tree
report_stage "after repair"
report_checks -path_delay max -scenes $slow_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes $fast_corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
