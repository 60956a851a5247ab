# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Assert the internal reset, so that the data input of every register with a synchronous reset
# takes a constant. The scan outputs show their chains' last registers in function mode, and
# only a register with reset is known there before the first write.
set reset_pin [get_pins {reset_stage_b\[0\]_reg/QN}]
if {![llength $reset_pin]} {
  error {scan: reset_stage_b[0]_reg/QN, the internal reset, is missing}
}
set_case_analysis 1 $reset_pin

# Collect scan flops with their centres, their edge, whether the clock port drives them without
# a clock gate between, and whether the reset clears them
set clock_net [[$block findBTerm clk] getNet]
set flops {}
set reset_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} continue
  set box [$inst getBBox]
  set falling [string match SDFL* $master]
  set ungated [expr {[[$inst findITerm CLK] getNet] eq $clock_net}]
  set reset [expr {[sta::pin_sim_logic_value [get_pins [$inst getName]/D]] in {0 1}}]
  incr reset_count $reset
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $falling $ungated $reset]
}
unset_case_analysis $reset_pin
puts "scan: $reset_count of [llength $flops] scan flops have a synchronous reset"
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan: $count scan flops for $scan_chains chains"
}

# Find the SRAM row's span from west to east
set row_min 1e12
set row_max -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_min [expr {min($row_min, [$box xMin])}]
    set row_max [expr {max($row_max, [$box xMax])}]
  }
}

# Cut the die into vertical stripes of equal flop counts, one chain each, west to east
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set stripe [lsort -integer -index 1 [lrange $flops $first $last]]

  # Run north along the stripe's west half and back south along its east half, so that the
  # chain starts and ends near its pins on the south edge
  set middle [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]]

  # Let falling-edge flops lead, so that no rising-edge flop feeds one within a shift cycle
  set leading [lsearch -all -inline -index 3 $order 1]
  set trailing [lsearch -all -inline -index 3 $order 0]

  # Start the chain on a flop clocked straight from the clock port, if there is one, so that
  # the clock tree can put it on the balanced branch of the stream pin registers. A chain led by
  # falling-edge flops starts on the first such flop that is.
  if {[llength $leading]} {
    set head [lsearch -exact -index 4 $leading 1]
    # Otherwise start on the first falling-edge flop within the SRAM row's span. The wr branch's
    # tree reaches a write-data register placed beyond the row's end last: in trial t23 the head
    # of chain 13 at x = 220.2 um, 2 um past the east end, came 61.6 ps after the register mean at
    # SS after the tree, against 50 ps for a port register.
    if {$head < 0} {
      set index 0
      foreach entry $leading {
        if {[lindex $entry 1] >= $row_min && [lindex $entry 1] <= $row_max} {
          set head $index
          break
        }
        incr index
      }
    }
    if {$head > 0} {
      set leading [linsert [lreplace $leading $head $head] 0 [lindex $leading $head]]
    }
  } else {
    set head [lsearch -exact -index 4 $trailing 1]
    if {$head > 0} {
      set trailing [linsert [lreplace $trailing $head $head] 0 [lindex $trailing $head]]
    }
  }

  # End the chain on the register with reset nearest its scan_out pin
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tail_list [expr {[llength $trailing] ? "trailing" : "leading"}]
  set tail -1
  set tail_distance 0
  set index 0
  foreach entry [set $tail_list] {
    if {[lindex $entry 5] && $index > 0} {
      set distance [expr {abs([lindex $entry 1] - $pin_x) + abs([lindex $entry 2] - $pin_y)}]
      if {$tail < 0 || $distance < $tail_distance} {
        set tail $index
        set tail_distance $distance
      }
    }
    incr index
  }
  if {$tail < 0} {
    error "scan: chain $chain holds no register with reset to end on"
  }
  set $tail_list [concat [lreplace [set $tail_list] $tail $tail] [list [lindex [set $tail_list] $tail]]]
  set chain_order [concat $leading $trailing]
  lappend chains $chain_order
  lappend tail_distances [expr {double($tail_distance) / $dbu}]
}

# A chain led by falling-edge flops starts on a register of the wr gate's branch, whose gate
# stands at the centre of that branch inside the SRAM row, and the branch's tree reaches the
# registers beyond the row's ends last. On run r12 the head of chain 14, beyond the row's east
# end, arrived 75 ps after the register mean at sign-off, against 50 ps for a port register, while
# the heads of the chains within the row's span stayed inside it (the tree's estimates from the
# same placement: 645 ps for that head, 567 to 605 ps for the others). So a chain whose scan_in pin
# lies beyond the row's ends gives its falling-edge flops to the nearest chain within the span
# that has falling-edge flops of its own, after them, and starts on a rising-edge flop.
proc scan_in_x {chain} {
  global block
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc leading_count {order} {
  return [llength [lsearch -all -index 3 $order 1]]
}
# Tell whether a chain starts on a falling-edge flop within the row's span
proc head_within {order} {
  global row_min row_max
  set head [lindex $order 0]
  return [expr {[lindex $head 3] && [lindex $head 1] >= $row_min && [lindex $head 1] <= $row_max}]
}
# A chain within the span whose falling-edge flops all lie beyond the row's end gives them away
# too (trial t23b: chain 13's 17 write-data flops all lay east of the row's end).
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [scan_in_x $chain]
  set order [lindex $chains $chain]
  set given [leading_count $order]
  if {(($x >= $row_min && $x <= $row_max) && (!$given || [head_within $order])) || !$given ||
      [llength $order] == $given} continue
  set receiver -1
  for {set other 0} {$other < $scan_chains} {incr other} {
    set other_x [scan_in_x $other]
    set other_order [lindex $chains $other]
    if {$other_x < $row_min || $other_x > $row_max || ![leading_count $other_order] ||
        ![head_within $other_order] || [leading_count $other_order] == [llength $other_order]} continue
    if {$receiver < 0 || abs($other_x - $x) < abs([scan_in_x $receiver] - $x)} {
      set receiver $other
    }
  }
  if {$receiver < 0} {
    error "scan: chain $chain lies beyond the SRAM row and no chain within it has falling-edge flops"
  }
  set receiving [lindex $chains $receiver]
  set kept [leading_count $receiving]
  lset chains $receiver [concat [lrange $receiving 0 [expr {$kept - 1}]] [lrange $order 0 [expr {$given - 1}]] \
    [lrange $receiving $kept end]]
  # Start on a flop clocked straight from the clock port, if there is one; the last flop, the
  # register with reset nearest scan_out, stays last
  set order [lrange $order $given end]
  set head [lsearch -exact -index 4 [lrange $order 0 end-1] 1]
  if {$head > 0} {
    set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
  }
  lset chains $chain $order

  # Take as many rising-edge flops back from the receiver, those nearest the giver's scan_in, so
  # that both chains keep their stripe's length. They go ahead of the giver's last flop, north to
  # south. Without this, chain 2 of trial t23 held 1,035 flops against 942 for chain 1.
  set receiving [lindex $chains $receiver]
  set candidates {}
  for {set index [leading_count $receiving]} {$index < [llength $receiving] - 1} {incr index} {
    lappend candidates [list $index [expr {abs([lindex $receiving $index 1] - $x)}]]
  }
  set taken [lmap entry [lrange [lsort -integer -index 1 $candidates] 0 [expr {$given - 1}]] {lindex $entry 0}]
  set moved [lmap index $taken {lindex $receiving $index}]
  foreach index [lsort -integer -decreasing $taken] {
    set receiving [lreplace $receiving $index $index]
  }
  lset chains $receiver $receiving
  set moved [lsort -integer -decreasing -index 2 $moved]
  lset chains $chain [concat [lrange $order 0 end-1] $moved [lrange $order end end]]
  puts "scan: chain $chain, its scan_in or its falling-edge flops beyond the SRAM row, gives $given falling-edge flops to chain $receiver and takes [llength $moved] rising-edge flops back"
}

# Connect the scan inputs, each flop to the next, and a buffer to each scan output
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set handle [open $flow_dir/4_1_global_place.chains w]
puts $handle "# Generated by flow/scan_stitch.tcl: scan chains, scan_in first, one flop a line"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan: ports of chain $chain are missing"
  }
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  puts $handle "chain $chain scan_in\[$chain\]"
  foreach entry [lindex $chains $chain] {
    set inst [lindex $entry 0]
    set shift_input [$inst findITerm SI]
    $shift_input disconnect
    $shift_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $handle [$inst getName]
  }
  puts $handle "scan_out\[$chain\]"

  # Drop the tie cell that held the scan output low
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex $chains $chain end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
  set falling [llength [lsearch -all -index 3 [lindex $chains $chain] 1]]
  set ends [lmap entry [list [lindex $chains $chain 0] [lindex $chains $chain end]] {expr {[lindex $entry 4] ? "ungated" : "gated"}}]
  puts [format "scan: chain %d, %d flops, %d falling-edge first, ends %s, last flop with reset %.1f um from scan_out" \
    $chain [llength [lindex $chains $chain]] $falling [join $ends /] [lindex $tail_distances $chain]]
}
close $handle
