# lisboa_acq functional ECO: patch, placement and repair

source flow/config.tcl
package require json
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set start_database $::env(ECO_START)
set start_spef $::env(ECO_START_SPEF)
set start_chains $::env(ECO_START_CHAINS)
set patch_file $::env(ECO_PATCH)
set eco_output $flow_dir/7_1_patch.odb
set stage_start [clock seconds]

# Read the start database and the patch
read_db $start_database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $patch_file]
set patch [json::json2dict [read $handle]]
close $handle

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
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
}
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Record every start cell and the pins of every signal net
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set fill_types {CORE_SPACER}
set cells_before {}
set fill_before 0
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
    incr fill_before
    continue
  }
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}
puts "eco: start database with [dict size $cells_before] cells besides $fill_before fill and decap cells"

# Cells whose outputs drive nothing already are left alone by the sweep below
proc drives_nothing {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}
set dead_before {}
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
puts "eco: [dict size $dead_before] start cells drive nothing before the patch"

# Names in the netlists carry no escapes; the database escapes brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start database"
  }
  return $inst
}

# Resolve a net reference of the patch; constants get a tie cell beside their load later
set new_nets {}
proc ref_net {ref} {
  global block new_nets
  set kind [lindex [dict keys $ref] 0]
  set value [dict get $ref $kind]
  switch $kind {
    pin {
      lassign $value inst_name pin_name
      set net [[[find_inst $inst_name] findITerm $pin_name] getNet]
      if {$net eq "NULL"} {
        error "eco: pin $inst_name/$pin_name is on no net"
      }
      return $net
    }
    net {
      set name [db_name $value]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        dict set new_nets $name 1
      }
      return $net
    }
    port {
      set bterm [$block findBTerm [db_name $value]]
      if {$bterm eq "NULL"} {
        error "eco: no port $value"
      }
      return [$bterm getNet]
    }
    const {
      return "const$value"
    }
  }
  error "eco: unknown reference $ref"
}

set tie_count 0
set new_insts {}
set placed_new {}
proc connect_ref {inst pin ref} {
  global block tie_count new_insts
  set net [ref_net $ref]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {[string match const* $net]} {
    lassign [expr {$net eq "const1" ? {TIEHIx1_ASAP7_75t_R H} : {TIELOx1_ASAP7_75t_R L}}] master output
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr tie_count]"]
    set net [odb::dbNet_create $block "eco_tie_${tie_count}_out"]
    [$tie findITerm $output] connect $net
    lappend new_insts $tie
  }
  $iterm connect $net
}

# Create the new logic cells of the patched cones
foreach cell [dict get $patch new_cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "eco: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  lappend new_insts $inst
}
foreach cell [dict get $patch new_cells] {
  set inst [$block findInst [db_name [dict get $cell name]]]
  dict for {pin ref} [dict get $cell pins] {
    connect_ref $inst $pin $ref
  }
}

# Create the new registers as scan flops, the kind that the floorplan gives every register
set new_registers {}
foreach register [dict get $patch new_registers] {
  set synth_master [dict get $register master]
  if {![regexp {^([A-Z]+x)(\d+)_(ASAP7_75t_\w+)$} $synth_master -> kind drive suffix] || ![dict exists $scan_swap $kind]} {
    error "eco: new register [dict get $register name] is a $synth_master, which has no scan twin"
  }
  set master [[ord::get_db] findMaster "[dict get $scan_swap $kind]${drive}_$suffix"]
  set inst [odb::dbInst_create $block $master [db_name [dict get $register name]]]
  [$inst findITerm QN] connect [ref_net [dict create net [dict get $register QN]]]
  lappend new_insts $inst
  lappend new_registers [list $inst $register]
}
foreach entry $new_registers {
  lassign $entry inst register
  connect_ref $inst D [dict get $register D]
}

# Move the changed endpoints onto the patched cones
set reconnected 0
set moved_endpoints {}
foreach item [dict get $patch reconnect] {
  dict set moved_endpoints [db_name [dict get $item inst]]/[dict get $item pin] 1
  connect_ref [find_inst [dict get $item inst]] [dict get $item pin] [dict get $item to]
  incr reconnected
}

# Give each changed gate group its new enable: the gate, its clones and the scan copies share
# the enable net, and every register below them must be one that the patch lists
proc clocked_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm GCLK]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm QN] ne "NULL"} {
      lappend registers [string map {\\ {}} [$inst getName]]
    } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend registers {*}[clocked_registers [$output getNet]]
    }
  }
  return $registers
}
set gates_changed 0
foreach change [dict get $patch enable_changes] {
  set gate [find_inst [dict get $change gate]]
  set old_enable [[$gate findITerm ENA] getNet]
  set new_enable [ref_net [dict get $change enable]]
  set members [dict get $change registers]
  foreach iterm [$old_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "ENA" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    set below [clocked_registers [[[$iterm getInst] findITerm GCLK] getNet]]
    set strangers [lmap name $below {expr {$name in $members ? [continue] : $name}}]
    if {[llength $strangers]} {
      error "eco: gate [[$iterm getInst] getName] shares the enable of [dict get $change gate] but clocks [lrange $strangers 0 4]"
    }
    $iterm disconnect
    $iterm connect $new_enable
    incr gates_changed
  }
}
# Give registers that leave their gate group a new leaf gate beside each gate that clocks them
set regated 0
set regate_count 0
foreach regate [dict get $patch regates] {
  set enable [ref_net [dict get $regate enable]]
  set by_gate {}
  foreach name [dict get $regate registers] {
    set register [find_inst $name]
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "eco: $name is not clocked by a leaf gate"
    }
    dict lappend by_gate [[$driver getInst] getName] $register
  }
  dict for {gate_name registers} $by_gate {
    set gate [$block findInst $gate_name]
    set new_gate [odb::dbInst_create $block [$gate getMaster] "eco_clock_gate_regate_[incr regate_count]"]
    [$new_gate findITerm CLK] connect [[$gate findITerm CLK] getNet]
    [$new_gate findITerm SE] connect [[$gate findITerm SE] getNet]
    [$new_gate findITerm ENA] connect $enable
    set gated [odb::dbNet_create $block "eco_clock_gate_regate_${regate_count}_gclk"]
    $gated setSigType CLOCK
    [$new_gate findITerm GCLK] connect $gated
    lassign [$gate getLocation] x y
    $new_gate setLocation $x $y
    dict set placed_new $new_gate 1
    lappend new_insts $new_gate
    foreach register $registers {
      [$register findITerm CLK] disconnect
      [$register findITerm CLK] connect $gated
      incr regated
    }
  }
}
puts "eco: $regated registers moved to $regate_count new leaf gates"
puts "eco: [llength [dict get $patch new_cells]] logic cells and [llength $new_registers] registers added,\
  $reconnected endpoints moved, $gates_changed clock gates given a new enable"

# Remove the cells that now drive nothing, until none is left: the old cones, and leaf gates
# whose registers all moved to new gates
set swept {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|TAP|DECAP|FILLER)} $name] || [string match eco_* [$inst getName]]} continue
    if {[dict exists $dead_before [$inst getName]] || ![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $swept] cells of the start netlist drive nothing now and are removed"

# Place each new cell at the centre of the placed cells that it connects to, and repeat so that
# new cells that only meet each other follow their neighbours. Clock, scan enable and supply
# nets and nets of over 40 pins do not pull.
proc pulling_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    if {[string match scan_enable* [$net getName]] || [$net getName] eq "scan_en"} continue
    lappend nets $net
  }
  return $nets
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $new_insts {
    if {[string match eco_clock_gate_regate_* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach net [pulling_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} continue
        if {[$other getPlacementStatus] eq "NONE" && ![dict exists $placed_new $other]} continue
        lassign [$other getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    dict set placed_new $inst 1
  }
}
foreach inst $new_insts {
  if {![dict exists $placed_new $inst]} {
    error "eco: new cell [$inst getName] connects to no placed cell"
  }
  $inst setPlacementStatus PLACED
}

# Nearest cell of a list to a point
proc nearest {insts x y} {
  set best ""
  set best_distance 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Scan enable leaves of the tree that placement built
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf_* [$inst getName]]} {
    lappend scan_enable_leaves $inst
  }
}
if {![llength $scan_enable_leaves]} {
  error "eco: no leaves of the scan enable tree found"
}
proc scan_enable_net {x y} {
  global scan_enable_leaves
  return [[[nearest $scan_enable_leaves $x $y] findITerm Y] getNet]
}

# Hang each new register on the leaf clock driver of the nearest start register of its clock
# class. A register whose enable no start gate has gets a leaf gate of its own, clocked from
# the net that feeds the nearest gate of its root.
set classes [dict get $patch classes]
set leaf_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
set new_gates 0
foreach entry $new_registers {
  lassign $entry inst register
  lassign [$inst getLocation] x y
  set siblings {}
  foreach name [lindex $classes [dict get $register class]] {
    set sibling [$block findInst [db_name $name]]
    if {$sibling ne "NULL"} {
      lappend siblings $sibling
    }
  }
  if {![llength $siblings]} {
    error "eco: no start register shares the clock of [dict get $register name]"
  }
  set sibling [nearest $siblings $x $y]
  set leaf_net [[$sibling findITerm CLK] getNet]
  if {[dict exists $register enable]} {
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    if {![string match ICG* [[$leaf_driver getMaster] getName]]} {
      error "eco: [dict get $register name] needs a gate, but [$sibling getName] is clocked by [$leaf_driver getName]"
    }
    set gate [odb::dbInst_create $block $leaf_gate_master "eco_clock_gate_[incr new_gates]"]
    [$gate findITerm CLK] connect [[$leaf_driver findITerm CLK] getNet]
    connect_ref $gate ENA [dict get $register enable]
    [$gate findITerm SE] connect [scan_enable_net $x $y]
    set leaf_net [odb::dbNet_create $block "eco_clock_gate_${new_gates}_gclk"]
    $leaf_net setSigType CLOCK
    [$gate findITerm GCLK] connect $leaf_net
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend new_insts $gate
  }
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SE] connect [scan_enable_net $x $y]
}
puts "eco: new registers hung on the leaf drivers of their neighbours, $new_gates leaf gates added"

# Splice the new registers into the scan chains in pairs, so that each chain keeps its number of
# inversions modulo two: a pair goes in ahead of the nearest rising-edge flop that is neither
# the first nor the last of its chain
set chains {}
set chain_names {}
set handle [open $start_chains]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string match #* $line]} continue
  if {[regexp {^chain (\d+) (.*)$} $line -> chain port]} {
    lappend chain_names $chain
    dict set chains $chain [list $port]
  } else {
    dict lappend chains [lindex $chain_names end] $line
  }
}
close $handle
set positions {}
dict for {chain order} $chains {
  for {set index 2} {$index < [llength $order] - 2} {incr index} {
    set inst [$block findInst [lindex $order $index]]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set previous [$block findInst [lindex $order [expr {$index - 1}]]]
    if {$previous eq "NULL" || ![string match SDFH* [[$previous getMaster] getName]]} continue
    lappend positions [list $inst $chain]
  }
}
set ordered [lsort -command {apply {{a b} {
  lassign [[lindex $a 0] getLocation] ax ay
  lassign [[lindex $b 0] getLocation] bx by
  expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
}}} $new_registers]
set spliced 0
set used_positions {}
for {set index 0} {$index < [llength $ordered]} {incr index 2} {
  set group [lrange $ordered $index [expr {$index + 1}]]
  lassign [[lindex $group 0 0] getLocation] x y
  set candidates [lmap position $positions {expr {[dict exists $used_positions [lindex $position 0]] ? [continue] : [lindex $position 0]}}]
  set target [nearest $candidates $x $y]
  dict set used_positions $target 1
  set chain [lindex $positions [lsearch -index 0 $positions $target] 1]
  set shift_input [$target findITerm SI]
  set previous [$shift_input getNet]
  set names {}
  foreach entry $group {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
    incr spliced
  }
  $shift_input disconnect
  $shift_input connect $previous
  set order [dict get $chains $chain]
  set at [lsearch -exact $order [$target getName]]
  dict set chains $chain [linsert $order $at {*}$names]
  puts "eco: [join $names {, }] spliced into chain $chain ahead of [$target getName]"
}
set handle [open $flow_dir/4_1_global_place.chains w]
puts $handle "# Generated by flow/eco_patch.tcl from the start's chains: scan chains, scan_in first, one flop a line"
dict for {chain order} $chains {
  puts $handle "chain $chain [lindex $order 0]"
  foreach name [lrange $order 1 end] {
    puts $handle $name
  }
}
close $handle

# Legalize the new cells between locked start cells, without fill. The fill is recorded first,
# to be put back where no new cell lands.
set old_fill {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DECAP* $master_name] || [string match FILLER* $master_name]} {
    lappend old_fill [list [$inst getName] $master_name {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Keep a site free beside each new logic cell. Their targets gather around few centres, and
# packed there they left the router of trial t24 with 341 violations after nine iterations.
set_placement_padding -instances [get_cells eco_*] -left 1 -right 1
set legalized [catch {detailed_placement} message]
set_placement_padding -instances [get_cells eco_*] -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$legalized} {
  error "eco: legalizing the new cells between locked start cells failed: $message"
}
check_placement
puts "eco: [llength $new_insts] new cells legalized"

# Take each input of a new cell from the nearest net of its signal's buffer tree. The patch
# names the net at the driver's pin, whose own loads repair moved behind buffers long ago.
proc buffer_tree {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] && [llength $nets] < 200} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
      lappend nets $output
      lappend queue $output
    }
  }
  return $nets
}
set retapped 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[string match eco_* [$net getName]] || [string match scan_enable* [$net getName]]} continue
    set best $net
    set best_distance ""
    foreach candidate [buffer_tree $net] {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of new cells moved to a nearer net of their signal's buffer tree"

# Give the new logic cells the SLVT flavor. They extend paths from m_axis_tready, whose
# start cells in release 1.1 are SLVT already, and the counters' adders; the flavors share
# their layout, so no cell moves.
set faster 0
foreach inst $new_insts {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|TIE)} $master_name] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} continue
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  incr faster
}
puts "eco: $faster new logic cells given the SLVT flavor"

# Buffer each net that a new cell drives to more than 16 loads: its loads split in halves across
# the longer side of their box until a group has at most 12, and each group behind a BUFx4f at
# its centre. repair_design cannot do it here (RSZ-3006 in front of dont_touch start cells), and
# trial t24's unbuffered new nets broke the slew limit at 138 pins.
set fanout_limit 16
set group_limit 12
proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}
set fanout_buffers 0
set fanout_nets 0
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
foreach inst [lrange $new_insts 0 end] {
  if {[regexp {^(ICG|TIE)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      lappend loads [list $load $x $y]
    }
    if {[llength $loads] <= $fanout_limit || [llength [$net getBTerms]]} continue
    incr fanout_nets
    foreach group [split_loads $loads $group_limit] {
      set sx 0
      set sy 0
      foreach load $group {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
      }
      set count [llength $group]
      set buffer [odb::dbInst_create $block $buffer_master "eco_fanout_[incr fanout_buffers]"]
      set buffered_net [odb::dbNet_create $block "eco_fanout_${fanout_buffers}_out"]
      foreach load $group {
        set load_iterm [lindex $load 0]
        $load_iterm disconnect
        $load_iterm connect $buffered_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered_net
      $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $buffer setPlacementStatus PLACED
      lappend new_insts $buffer
    }
  }
}
puts "eco: $fanout_nets new nets of over $fanout_limit loads split behind $fanout_buffers buffers"

# Time the start's wires from its extraction and the new ones from placement
estimate_parasitics -placement
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $start_spef
}
proc report_stage {stage} {
  global slow_corner fast_corner
  set slow [sta::find_scene $slow_corner]
  set fast [sta::find_scene $fast_corner]
  puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] $slow_corner \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] $fast_corner]
}
report_stage placed
report_checks -path_delay max -through [get_ports m_axis_tready] -group_path_count 5 -format full_clock_expanded \
  > $flow_dir/7_1_patch.tready.rpt
report_checks -path_delay max -group_path_count 20 > $flow_dir/7_1_patch.setup.rpt


write_db $flow_dir/7_1_patch.placed.odb

# Repair the new cells only: start cells are dont_touch while the repairs run, so a repair
# buffers a new net or sizes a new cell. repair_design is not run, since it stops (RSZ-3006)
# where it would buffer in front of a dont_touch load. Setup is repaired first, on the ports'
# paths, then hold with the test pins free, so that the spliced scan paths get their delay too.
set touchable {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend touchable $inst
  }
}
repair_timing -setup -setup_margin 5 -verbose
foreach inst $touchable {
  $inst setDoNotTouch 0
}
report_stage "repaired for setup"

# Pad hold by hand, one hold cell in front of each D or SI pin of a new register, and each SI
# pin that a splice moved, with its hold slack at FF or SS under the margin and the test pins free.
# repair_timing -hold stops (RSZ-3009) where it would buffer a new register's output, whose
# loads include dont_touch start cells. The kit's hold cells and their delay at FF on a short
# net, as the release's scan padding takes them; the platform bars them from repair.
set hold_masters {HB1xp67_ASAP7_75t_R 12.0 HB2xp67_ASAP7_75t_R 19.0 HB3xp67_ASAP7_75t_R 27.0 HB4xp67_ASAP7_75t_R 35.0}
set hold_margin_ps 8.0
set padded 0
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
for {set round 0} {$round < 3} {incr round} {
  # Both corners: a new register's scan input misses hold at SS as well where its clock comes
  # late from its leaf gate, and the worse deficit of the two is padded
  set deficits {}
  foreach corner [list $fast_corner $slow_corner] {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max [expr {$hold_margin_ps * 1e-12}]] {
      set pin [$path pin]
      set deficit [expr {$hold_margin_ps - [sta::time_sta_ui [$path slack]]}]
      set key [get_full_name $pin]
      if {![dict exists $deficits $key] || [lindex [dict get $deficits $key] 1] < $deficit} {
        dict set deficits $key [list $pin $deficit]
      }
    }
  }
  set candidates [dict values $deficits]
  set pins {}
  foreach candidate $candidates {
    lassign $candidate pin deficit
    set pin_path [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name ni {D SI}} continue
    if {![dict exists $new_names [$inst getName]] && ![dict exists $moved_endpoints [$inst getName]/$pin_name] \
        && $pin_name ne "SI"} {
      puts "eco: hold at $pin_path left to the release's margin, [format %.1f $deficit] ps short"
      continue
    }
    if {$pin_name eq "D"} {
      set setup_paths [find_timing_paths -path_delay max -to $pin -scenes $slow_corner]
      if {[llength $setup_paths] && [sta::time_sta_ui [[lindex $setup_paths 0] slack]] < 3 * $deficit + 10} {
        puts "eco: hold at $pin_path not padded, its setup slack at SS is too small"
        continue
      }
    }
    lappend pins [list $inst $pin_name $deficit]
  }
  if {![llength $pins]} break
  foreach entry $pins {
    lassign $entry inst pin_name deficit
    set chosen ""
    foreach {master delay} $hold_masters {
      set chosen $master
      if {$delay >= $deficit} break
    }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $chosen] "eco_hold_[incr padded]"]
    set padded_net [odb::dbNet_create $block "eco_hold_${padded}_out"]
    $iterm disconnect
    $iterm connect $padded_net
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $padded_net
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_insts $cell
    dict set new_names [$cell getName] 1
  }
  estimate_parasitics -placement
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $start_spef
  }
  puts "eco: hold round $round, [llength $pins] pins padded"
}
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
puts "eco: $padded hold cells in front of new and spliced registers"
report_stage repaired

# Legalize what repair added, start cells locked again
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set legalized [catch {detailed_placement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {$legalized} {
  error "eco: legalizing the repair's cells between locked start cells failed: $message"
}
check_placement

# Count what changed against the start
set added {}
set changed_cells {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match DECAP* $master_name] || [string match FILLER* $master_name]} continue
  if {![dict exists $cells_before $name]} {
    lappend added $name
    dict set changed_cells $name 1
    continue
  }
  lassign [dict get $cells_before $name] master x y orient
  if {$master ne $master_name} {
    lappend resized $name
    dict set changed_cells $name 1
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    lappend moved $name
    dict set changed_cells $name 1
  }
}
set removed [lmap name [dict keys $cells_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $moved] moved"
set handle [open $flow_dir/7_1_patch.cells w]
foreach {kind names} [list added $added removed $removed resized $resized moved $moved] {
  foreach name $names {
    puts $handle "$kind [string map {\\ {}} $name]"
  }
}
close $handle

# Open the incremental global router once the netlist is final. With it open during repair,
# repair_timing stopped with GRT-0703 on a net that repair had buffered.
global_route -start_incremental

# Take the wires off every net whose pins changed or whose cells are new. A start cell beside a
# new one keeps its wires: should the router find one of its pins without an access point
# (DRT-1231), the route stage takes that net's wires off and routes again.
set neighbours {}
set nets_to_route {}
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  set near 0
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[dict exists $changed_cells $inst_name]} {
        set changed 1
        break
      }
      if {[dict exists $neighbours $inst_name]} {
        set near 1
      }
    }
  }
  if {!$changed && !$near} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  dict set nets_to_route $name [expr {$changed ? "changed" : "neighbour"}]
}
set total_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    incr total_nets
  }
}
puts [format "eco: %d nets to route of %d (%.2f%%), %d of them lost their wires" \
  [dict size $nets_to_route] $total_nets [expr {100.0 * [dict size $nets_to_route] / $total_nets}] $unwired]

# Mark the changed cells for the incremental router: a move away and back marks each net
foreach name [dict keys $changed_cells] {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 1}] $y
  $inst setLocation $x $y
}

# Make each net that did not exist at the start again, so the router knows it
set remade 0
foreach name [dict keys $nets_to_route] {
  if {[dict exists $nets_before $name]} continue
  set net [$block findNet $name]
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  set sig_type [$net getSigType]
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm $bterms {
    $bterm disconnect
  }
  odb::dbNet_destroy $net
  set remade_net [odb::dbNet_create $block $name]
  $remade_net setSigType $sig_type
  foreach iterm $iterms {
    $iterm connect $remade_net
  }
  foreach bterm $bterms {
    $bterm connect $remade_net
  }
  incr remade
}
puts "eco: $remade new nets made again for the router"

# Route the unwired nets globally; every other net keeps its guides and its wires
global_route -end_incremental -congestion_report_file $flow_dir/7_1_patch.congestion.rpt
set unguided 0
foreach name [dict keys $nets_to_route] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr unguided
  }
}
if {$unguided} {
  error "eco: the incremental global router left $unguided nets without guides"
}

# Fill every gap with filler cells, then put the start's fill and decap cells back where no new
# cell lies, in place of the fillers that cover their sites. Fill placed afresh put decap cells
# under the start's M1 wires, and the detailed router then ripped up and rerouted nets far beyond
# the changed ones. The placer takes fill cells for empty sites, so the start's fill is put back
# after the fillers, not before.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
set fillers {}
set filler_width 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} continue
  lassign [$inst getLocation] x y
  dict set fillers "$x,$y" $inst
  set filler_width [expr {max($filler_width, [$master getWidth])}]
}
set site_width [[lindex [$block getRows] 0] getSpacing]
set bins {}
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    dict lappend bins "$bx,[expr {[$box yMin] / $bin}]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
set fill_removed {}
foreach fill $old_fill {
  lassign $fill name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set covered 0
  for {set bx [expr {$x / $bin}]} {$bx <= $x1 / $bin && !$covered} {incr bx} {
    set key "$bx,[expr {$y / $bin}]"
    if {![dict exists $bins $key]} continue
    foreach box [dict get $bins $key] {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x && $by0 < $y1 && $by1 > $y} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    lappend fill_removed $name
    continue
  }
  for {set sx [expr {$x - $filler_width + $site_width}]} {$sx < $x1} {incr sx $site_width} {
    if {![dict exists $fillers "$sx,$y"]} continue
    set filler [dict get $fillers "$sx,$y"]
    dict unset fillers "$sx,$y"
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x1} {
      odb::dbInst_destroy $filler
    } else {
      dict set fillers "$sx,$y" $filler
    }
  }
  set namesake [$block findInst $name]
  if {$namesake ne "NULL"} {
    $namesake rename "${name}_eco"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: $restored of [llength $old_fill] start fill and decap cells put back, [llength $fill_removed] under new cells"
set handle [open $flow_dir/7_1_patch.cells a]
foreach name $fill_removed {
  puts $handle "fill [string map {\\ {}} $name]"
}
close $handle
global_connect
check_placement

# Give each register that synthesis of the patched RTL merged under another name of its group the
# patched netlist's name, so that sign-off's equivalence check pairs it (on trial t25 it left
# u_sched.context_step_q[4][23]_reg without a partner and failed a register that reads it). This
# comes last: no wire changes, and the nets' pin lists above were read with the start's names.
# Two passes, since a patched name can be another start register's name.
set renames {}
dict for {patched_name start_name} [dict get $patch merged] {
  if {$patched_name ne $start_name} {
    lappend renames [list [find_inst $start_name] $patched_name $start_name]
  }
}
foreach entry $renames {
  lassign $entry inst patched_name start_name
  $inst rename "[db_name $start_name]_eco_rename"
}
set handle [open $flow_dir/7_1_patch.cells a]
foreach entry $renames {
  lassign $entry inst patched_name start_name
  if {[$block findInst [db_name $patched_name]] ne "NULL"} {
    error "eco: cannot rename $start_name to $patched_name, which another cell has"
  }
  $inst rename [db_name $patched_name]
  puts $handle "renamed $start_name $patched_name"
}
close $handle
puts "eco: [llength $renames] merged registers take the patched netlist's names"

# The chains' file names the registers by their new names
if {[llength $renames]} {
  set map {}
  foreach entry $renames {
    lassign $entry inst patched_name start_name
    dict set map [db_name $start_name] [db_name $patched_name]
  }
  set handle [open $flow_dir/4_1_global_place.chains]
  set lines [split [read $handle] \n]
  close $handle
  set handle [open $flow_dir/4_1_global_place.chains w]
  puts -nonewline $handle [join [lmap line $lines {expr {[dict exists $map $line] ? [dict get $map $line] : $line}}] \n]
  close $handle
}

write_db $eco_output
set handle [open $flow_dir/7_1_patch.nets w]
puts $handle [join [lsort [dict keys $nets_to_route]] \n]
close $handle
puts "eco: patch stage finished in [expr {[clock seconds] - $stage_start}] s"
