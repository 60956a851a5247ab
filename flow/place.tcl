# lisboa_acq placement

set load_database 4_1_global_place.odb
source flow/load.tcl
read_sdc constraints/lisboa_acq_func.sdc
set block [ord::get_db_block]

# Keep flops in RVT and leave SLVT to timing repair
set flop_patterns {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns *_ASAP7_75t_SL]
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout. Case analysis hides the test pins
# from repair_design, yet scan_en reaches every scan flop and clock gate in shift mode, so the
# repair runs with it lifted.
buffer_ports

# Give each net that drives several SRAMs a buffer beside each group of their pins. The SRAM
# write data go from one falling-edge register to all eight macros along the north row: in run
# r09 a single buffer drove the eight pins over about 200 um, with 509 ps of slew and 226 ps of
# wire delay at the far bank, and the half-cycle path missed setup by 45.4 ps. Pins closer than
# 20 um in x, a facing pair's pins across their channel, share a buffer.
set fanout_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set group_gap [expr {20 * $dbu}]
set fanout_buffers 0
set fanout_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} {
      set box [$iterm getBBox]
      lappend macro_pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $macro_pins] < 4} continue
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 1 $macro_pins] {
    if {[llength $group] && [lindex $pin 1] - [lindex $group end 1] > $group_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $pin
  }
  lappend groups $group
  if {[llength $groups] < 2} continue
  foreach group $groups {
    set x 0
    set y 0
    foreach pin $group {
      incr x [lindex $pin 1]
      incr y [lindex $pin 2]
    }
    set buffer [odb::dbInst_create $block $fanout_master "sram_fanout_$fanout_buffers"]
    set driven [odb::dbNet_create $block "sram_fanout_${fanout_buffers}_net"]
    [$buffer findITerm A] connect $net
    foreach pin $group {
      [lindex $pin 0] disconnect
      [lindex $pin 0] connect $driven
    }
    [$buffer findITerm Y] connect $driven
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr fanout_buffers
  }
  incr fanout_nets
}
puts "place: $fanout_buffers SRAM fan-out buffers on $fanout_nets nets"

# Build the scan enable tree. In run r11 the net was left to repair_design, whose buffers sat at
# the slew limit, and the clock tree stage's copies of the clock gates then put the SE pins of
# two gates 1.9 ps over it after routing. The leaves here serve compact groups of scan flops and
# are sized for 70% of the 320 ps limit at the slow corner. Each clock gate counts for the copies
# that the clock tree stage will make of it, one for every 12 registers, because the copies
# share the gate's SE net.
set scan_enable_port_net [[$block findBTerm scan_en] getNet]
set scan_enable_net $scan_enable_port_net
foreach iterm [$scan_enable_port_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
set scan_enable_loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set weight 1
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    set weight [expr {max(1, ($registers + 11) / 12)}]
  }
  lassign [$inst getLocation] x y
  lappend scan_enable_loads [list $iterm $x $y $weight]
}

# Split a set of loads at the median of its longer side until each part weighs at most the limit
# and spans at most the given side
proc split_loads {loads limit {span 0}} {
  set weight 0
  foreach load $loads {
    incr weight [lindex $load 3]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] < 2 || ($weight <= $limit && ($span == 0 || max($width, $height) <= $span))} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half 0
  set cut 0
  while {$cut < [llength $sorted] - 1 && 2 * ($half + [lindex $sorted $cut 3]) <= $weight} {
    incr half [lindex $sorted $cut 3]
    incr cut
  }
  set cut [expr {max(1, $cut)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_loads [lrange $sorted $cut end] $limit $span]]
}

# Drive each group from a buffer at its centre, on a net of its own
proc drive_groups {groups master prefix} {
  global block scan_enable_net
  set drivers {}
  foreach group $groups {
    set index [llength $drivers]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_${index}_net"]
    set x 0
    set y 0
    set weight 0
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
      incr x [lindex $load 1]
      incr y [lindex $load 2]
      incr weight [lindex $load 3]
    }
    # Give a gate that stands alone for many copies a stronger leaf
    if {$weight > 48} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    } elseif {$weight > 24} {
      $buffer swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    }
    [$buffer findITerm A] connect $scan_enable_net
    [$buffer findITerm Y] connect $net
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y 1]
  }
  return $drivers
}

# Build the leaves, each within 30 um, then levels of eight above them up to one top buffer, the
# first level within 40 um. The SRAM channels lie about 47 um apart, and a net that joins two of
# them is routed far around the macros: in trial t13-scan such a leaf reached 240 ps on global
# routes, against 132 ps estimated at placement, and in trial t15-scan such a first-level net
# reached 295 ps.
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set level_loads [drive_groups [split_loads $scan_enable_loads 24 [expr {30 * $dbu}]] $leaf_master scan_enable_leaf]
set scan_enable_leaves [llength $level_loads]
set level 1
while {[llength $level_loads] > 1} {
  set span [expr {$level == 1 ? 40 * $dbu : 0}]
  set level_loads [drive_groups [split_loads $level_loads 8 $span] $branch_master scan_enable_level$level]
  incr level
}

# Drive the top of the tree from a root beside the pin when no port buffer does. In trial
# t14-scan a top buffer moved to the pin drove the die-wide top level itself and stayed at
# 227 ps however large it was made.
if {$scan_enable_net eq $scan_enable_port_net} {
  set root [odb::dbInst_create $block $branch_master scan_enable_root]
  set root_net [odb::dbNet_create $block scan_enable_root_net]
  set top_input [lindex $level_loads 0 0]
  $top_input disconnect
  $top_input connect $root_net
  [$root findITerm A] connect $scan_enable_port_net
  [$root findITerm Y] connect $root_net
  set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
  $root setLocation [$pin_box xMin] [expr {[$pin_box yMax] + $dbu}]
  $root setPlacementStatus PLACED
  incr level
}
set scan_enable_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_enable_*]]
puts "place: scan_en tree of $scan_enable_buffers buffers in $level levels, $scan_enable_leaves leaves,\
  [llength $scan_enable_loads] pins"

# Size up the tree buffers whose loads see more than 70% of the slew limit
set scan_enable_slew_ps 224
set scan_enable_sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
proc scan_enable_nets {} {
  global block
  set nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach net [scan_enable_nets] {
    if {[worst_load_slew $net] <= $scan_enable_slew_ps} continue
    if {[$net getFirstOutput] eq "NULL"} continue
    set driver [[$net getFirstOutput] getInst]
    regexp {^(BUFx[0-9]+f?)_} [[$driver getMaster] getName] -> size
    set next [lindex $scan_enable_sizes [expr {[lsearch -exact $scan_enable_sizes $size] + 1}]]
    if {$next eq ""} continue
    $driver swapMaster [[ord::get_db] findMaster ${next}_ASAP7_75t_L]
    incr resized
  }
  if {!$resized} break
  estimate_parasitics -placement
  puts "place: scan_en tree, $resized buffers sized up"
}

repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Legalize
detailed_placement
check_placement

# Repair setup at the slow corner, in LVT first and then with SLVT allowed. Each round is
# bounded, because a path far beyond repair otherwise takes every iteration.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use [concat $dont_use_cells $flop_patterns]
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose

# Legalize again and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

write_db $flow_dir/4_2_place.odb

# Report the worst slew on the scan enable tree
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
set worst_slew 0.0
set tree_nets [scan_enable_nets]
foreach net $tree_nets {
  set worst_slew [expr {max($worst_slew, [worst_load_slew $net])}]
}
set_case_analysis 0 [get_ports scan_en]
puts [format "place: scan_en worst slew %.1f ps on %d nets at %s, target %d ps" $worst_slew [llength $tree_nets] \
  $slow_corner $scan_enable_slew_ps]
report_worst_slack -max
report_tns
