# lisboa_acq threshold-voltage repair of the routed design
#
# Swaps cells between the RVT, LVT and SLVT flavors of one layout: SLVT on setup paths that miss
# at SS, a slower flavor on hold paths that miss at FF, and a faster capture register where a
# path still misses setup at SS read alone. The flavors share their footprint and pins, so every
# wire stays and the design needs no routing again. Timing is read on the routed database's
# extracted parasitics. The full repair (flow/eco.tcl) reroutes the whole die.
#
# The stage runs as one session with both corners loaded (VT_ECO_SESSION unset), which then
# starts sessions of one corner each of this same script: registers_SS lists the capture
# registers of the paths that miss setup at SS, registers_FF gives each a faster flavor where the
# paths that the register launches and captures keep their hold at FF, and check_SS and check_FF
# report the result. A session with one corner loaded reads as sign-off does; with both loaded,
# u_output.tdata_q[0]_reg's outputs read 0.8 ps of hold on run r13's routed database where FF
# alone read 10.1 ps.

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $flow_threads
source $platform_dir/liberty_suppressions.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$flow_dir/6_2_route.odb"}]
set eco_spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$flow_dir/6_2_route.spef"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$flow_dir/6_3_vt_eco.odb"}]

set vt_eco_session [expr {[info exists ::env(VT_ECO_SESSION)] ? $::env(VT_ECO_SESSION) : "both"}]
set register_file [file rootname $eco_output].registers

# Read the routed database, both corners or one, and the extracted wires
read_db $eco_input
set block [ord::get_db_block]
set fast_corner FF
if {$vt_eco_session eq "both"} {
  define_corners $slow_corner $fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    foreach vt $flow_vts {
      foreach lib [corner_libs $corner $vt] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $macro_lib
  }
} else {
  set session_corner [expr {[string match *_SS $vt_eco_session] ? $slow_corner : $fast_corner}]
  foreach vt $flow_vts {
    foreach lib [corner_libs $session_corner $vt] {
      read_liberty $lib
    }
  }
  read_liberty $macro_lib
}
# The extracted wires come before the constraints, as sign-off reads them: the port budgets
# count from the registers' mean clock arrival at the time the constraints are read, which on
# run r13's routed database came out 9.5 ps later without the wires (setup at SS alone on
# m_axis_tready to u_output.tdata_q[0]_reg: -14.7 ps, against -5.3 ps with them and at sign-off)
if {$vt_eco_session eq "both"} {
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $eco_spef
  }
} else {
  read_spef $eco_spef
}
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
set_propagated_clock [all_clocks]

# Margins that the swaps aim for: the final extraction of the finishing stage reads a little
# differently from this one
set setup_margin_ps 4.0
set hold_margin_ps 2.0
set max_rounds 12

# Worst and total negative slack from a path search. The timer's running worst slack went wrong
# after swaps on run r13's database (-650.1 ps of setup after three register swaps, -785.6 ps
# after six hold swaps) while report_checks in the same session found the worst path at -3.8 ps.
# With one corner loaded, the corner argument is left out.
proc scene_args {corner} {
  global vt_eco_session
  return [expr {$vt_eco_session eq "both" ? [list -scenes $corner] : {}}]
}
proc worst {corner kind} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind {*}[scene_args $corner] -group_path_count 1 \
      -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc negative_total {corner kind} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $kind {*}[scene_args $corner] -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + min(0.0, [get_property $path slack])}]
  }
  return $total
}
proc report_slack {stage} {
  global slow_corner fast_corner
  puts [format "vt eco: %s setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps TNS %.1f ps at %s" $stage \
    [worst $slow_corner max] [negative_total $slow_corner max] $slow_corner \
    [worst $fast_corner min] [negative_total $fast_corner min] $fast_corner]
}

# The cells that may change: logic on data paths. Flops keep RVT, as everywhere in the flow, and
# clock cells stay as the tree was balanced.
proc swappable {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return 0
  }
  if {[string match SDF* $base] || [string match DFF* $base] || [string match ICG* $base] ||
      [string match TAP* $base] || [string match DECAP* $base] || [string match FILL* $base]} {
    return 0
  }
  if {[string match clock_* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}
proc flavor {inst} {
  regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt
  return [list $base $vt]
}

# Record each cell's footprint, place and orientation, to prove at the end that only flavors
# changed
proc cell_state {inst} {
  return [list [lindex [flavor $inst] 0] {*}[$inst getLocation] [$inst getOrient]]
}
set before {}
set cell_count [llength [$block getInsts]]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [cell_state $inst]]
  }
}

# Swap a cell to another flavor
set swaps {}
proc swap {inst vt} {
  global swaps
  lassign [flavor $inst] base old
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  dict set swaps [$inst getName] $vt
  return 1
}

# The data cells of the worst paths to each failing endpoint, launch to capture
proc path_cells {kind corner margin} {
  set cells {}
  foreach path [find_timing_paths -path_delay $kind {*}[scene_args $corner] -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin] {
    set insts {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [swappable $inst] && $inst ni $insts} {
        lappend insts $inst
      }
    }
    lappend cells $insts
  }
  return $cells
}

# Capture registers. A path whose data cells are all SLVT can still gain at its register: the
# SLVT scan flop needs about 15 ps less setup time at SS than the RVT one, and the LVT one about
# 8 ps less (the kit's SS tables at 40 to 80 ps on D). Run r13 ended 5.3 ps short of setup on
# such a path. Its faster output and its own hold time are checked at FF on every path that the
# register launches or captures, with the test pins free so that shift paths count too.
set register_setup_margin_ps 3.0
set register_hold_margin_ps 2.0
proc register_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend pins [list $pin [$iterm isOutputSignal]]
    }
  }
  return $pins
}
proc register_hold {inst} {
  set worst 1e9
  foreach entry [register_pins $inst] {
    lassign $entry pin output
    set where [expr {$output ? "-through" : "-to"}]
    foreach path [find_timing_paths -path_delay min $where $pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
if {$vt_eco_session eq "registers_SS"} {
  set registers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $register_setup_margin_ps] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [lindex [flavor $inst] 0]] || [lindex [flavor $inst] 1] eq "SL"} continue
    puts [format "vt eco: at %s alone %s misses setup by %.1f ps, its register may go faster" $slow_corner \
      [get_full_name $pin] [expr {-[get_property $path slack]}]]
    lappend registers [$inst getName]
  }
  set handle [open $register_file w]
  puts $handle [join [lsort -unique $registers] \n]
  close $handle
  puts "vt eco: [llength [lsort -unique $registers]] capture registers listed at $slow_corner alone"
  exit 0
}
if {$vt_eco_session eq "registers_FF"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set changed 0
  foreach name [split [string trim [read [open $register_file]]] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    set vt [lindex [flavor $inst] 1]
    set before_hold [register_hold $inst]
    set kept $vt
    foreach faster {SL L} {
      if {$faster eq $vt || ($vt eq "L" && $faster eq "L")} continue
      swap $inst $faster
      set hold [register_hold $inst]
      if {$hold >= $register_hold_margin_ps} {
        set kept $faster
        break
      }
      puts [format "vt eco: register %s as %s would leave %.1f ps of hold at %s" $name $faster $hold $fast_corner]
      swap $inst $vt
    }
    if {$kept ne $vt} {
      incr changed
      puts [format "vt eco: register %s from %s to %s, hold at %s alone %.1f ps before, %.1f ps after" \
        $name $vt $kept $fast_corner $before_hold [register_hold $inst]]
    } else {
      puts [format "vt eco: register %s keeps %s, hold at %s alone %.1f ps" $name $vt $fast_corner $before_hold]
    }
  }
  puts "vt eco: $changed capture registers changed flavor"
  if {$changed} {
    write_db $eco_output
  }
  exit 0
}
# Leaf clock drivers. A scan input path from one branch into another has no data cell to slow
# down, and its registers keep RVT. Run r19 missed hold at FF by 7.2 ps on such a path, from the
# west port branch into a coefficient register of the cfg branch, with 40 ps of skew between
# them that extraction had raised past what the hold cells at global routing allowed for. A
# faster flavor of the capture register's leaf gate or leaf buffer clocks its group earlier; on
# r19's database the SLVT leaf gate took that path to +1.6 ps and left the group's outgoing paths
# +7.4 ps of hold at FF. The leaf is taken where every path that its registers launch or capture
# keeps the hold margin at FF, and a session at SS alone takes it back where setup of the group
# or the gate's enable falls under the setup margin. Leaves of port registers stay, since their
# arrival is held to the port skew budgets.
set leaf_file [file rootname $eco_output].leaves
# A leaf's swap changes no wire, so the finishing stage's extraction reads its paths as this one
# does, and a smaller margin than the data cells' serves
set leaf_hold_margin_ps 1.0
proc leaf_of {inst} {
  global root_gate_names
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return NULL
  }
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[$driver getName] in $root_gate_names} {
    return NULL
  }
  if {[string match ICG* $master] || [string match clock_leaf_* [$driver getName]]} {
    return $driver
  }
  return NULL
}
proc leaf_registers {leaf} {
  set output [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
  set registers {}
  foreach iterm [[[$leaf findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}
set root_gate_names {u_gate_wr.u_icg u_gate_dp.u_icg u_gate_cfg.u_icg u_gate_ctl.u_icg}
if {$vt_eco_session eq "leaves_FF"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set port_registers {}
  foreach pin [concat [get_fanout -from [get_ports {s_axis_t* m_axis_tready scan_in*}] -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [sta::sta_to_db_inst $cell] ne "NULL"} {
      dict set port_registers [[sta::sta_to_db_inst $cell] getName] 1
    }
  }
  set leaves {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $register_hold_margin_ps] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [lindex [flavor $inst] 0]]} continue
    set leaf [leaf_of $inst]
    if {$leaf eq "NULL" || [dict exists $leaves [$leaf getName]]} continue
    puts [format "vt eco: at %s alone %s misses hold by %.1f ps, its leaf %s may go faster" $fast_corner \
      [get_full_name $pin] [expr {-[get_property $path slack]}] [$leaf getName]]
    dict set leaves [$leaf getName] $leaf
  }
  set changed {}
  dict for {name leaf} $leaves {
    set registers [leaf_registers $leaf]
    set port 0
    foreach register $registers {
      if {[dict exists $port_registers [$register getName]]} {
        set port 1
      }
    }
    if {$port} {
      puts "vt eco: leaf $name clocks port registers and keeps its flavor"
      continue
    }
    set vt [lindex [flavor $leaf] 1]
    set kept $vt
    foreach faster {L SL} {
      if {$faster eq $vt || ($vt eq "SL") || ($vt eq "L" && $faster eq "L")} continue
      swap $leaf $faster
      set hold 1e9
      foreach register $registers {
        set hold [expr {min($hold, [register_hold $register])}]
      }
      if {$hold >= $leaf_hold_margin_ps} {
        set kept $faster
        puts [format "vt eco: leaf %s from %s to %s, %d registers, hold at %s alone %.1f ps" $name $vt $faster \
          [llength $registers] $fast_corner $hold]
        break
      }
      puts [format "vt eco: leaf %s as %s would leave %.1f ps of hold at %s" $name $faster $hold $fast_corner]
      swap $leaf $vt
    }
    if {$kept ne $vt} {
      lappend changed "$name $vt"
    }
  }
  set handle [open $leaf_file w]
  puts $handle [join $changed \n]
  close $handle
  puts "vt eco: [llength $changed] leaf clock drivers changed flavor at $fast_corner alone"
  if {[llength $changed]} {
    write_db $eco_output
  }
  exit 0
}
if {$vt_eco_session eq "leaves_SS"} {
  set restored 0
  foreach line [split [string trim [read [open $leaf_file]]] \n] {
    if {$line eq ""} continue
    lassign $line name vt
    set leaf [$block findInst $name]
    set setup 1e9
    foreach register [leaf_registers $leaf] {
      foreach entry [register_pins $register] {
        lassign $entry pin output
        set setup [expr {min($setup, [get_property $pin slack_max])}]
      }
    }
    if {[string match ICG* [[$leaf getMaster] getName]]} {
      set setup [expr {min($setup, [get_property [get_pins $name/ENA] slack_max])}]
    }
    if {$setup < $setup_margin_ps} {
      swap $leaf $vt
      incr restored
      puts [format "vt eco: leaf %s back to %s, setup at %s alone %.1f ps" $name $vt $slow_corner $setup]
    } else {
      puts [format "vt eco: leaf %s keeps its flavor, setup at %s alone %.1f ps" $name $slow_corner $setup]
    }
  }
  if {$restored} {
    write_db $eco_output
  }
  exit 0
}
if {$vt_eco_session in {check_SS check_FF}} {
  set kind [expr {$vt_eco_session eq "check_SS" ? "max" : "min"}]
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  # Read the path before the next search, which frees it
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "vt eco: %s at %s alone, function mode: WNS %.1f ps TNS %.1f ps, worst endpoint %s" \
    [expr {$kind eq "max" ? "setup" : "hold"}] $session_corner $slack [negative_total $session_corner $kind] $endpoint]
  exit 0
}

report_slack routed

# Setup: speed up every swappable cell on each failing path, one flavor step a round
for {set round 1} {$round <= $max_rounds && [worst $slow_corner max] < $setup_margin_ps} {incr round} {
  set changed 0
  foreach insts [path_cells max $slow_corner $setup_margin_ps] {
    foreach inst $insts {
      switch [lindex [flavor $inst] 1] {
        R {incr changed [swap $inst L]}
        L {incr changed [swap $inst SL]}
      }
    }
  }
  report_slack "setup round $round, $changed swaps,"
  if {!$changed} break
}

# Hold: slow down the cell nearest the capture end of each failing path, one step a round,
# where setup keeps its margin
for {set round 1} {$round <= $max_rounds && [worst $fast_corner min] < $hold_margin_ps} {incr round} {
  set changed 0
  foreach insts [path_cells min $fast_corner $hold_margin_ps] {
    foreach inst [lreverse $insts] {
      set vt [lindex [flavor $inst] 1]
      if {$vt eq "R"} continue
      set slower [expr {$vt eq "SL" ? "L" : "R"}]
      swap $inst $slower
      set setup_slack 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
          if {$pin ne ""} {
            set setup_slack [expr {min($setup_slack, [get_property $pin slack_max])}]
          }
        }
      }
      if {$setup_slack < $setup_margin_ps} {
        swap $inst $vt
        continue
      }
      incr changed
      break
    }
  }
  report_slack "hold round $round, $changed swaps,"
  if {!$changed} break
}

# Prove that only flavors changed, and count the swaps
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master state
  if {$state ne [cell_state $inst]} {
    error "vt eco: $name changed its footprint, place or orientation"
  }
  if {$master ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
if {[llength [$block getInsts]] != $cell_count} {
  error "vt eco: cells were added or removed"
}
puts "vt eco: $swapped cells changed flavor, no cell moved and no wire changed"
report_slack "repaired"
write_db $eco_output

# The capture registers, and the result, in sessions of one corner each
proc run_session {session} {
  global eco_output eco_spef
  exec env VT_ECO_SESSION=$session ECO_INPUT=$eco_output ECO_OUTPUT=$eco_output ECO_SPEF=$eco_spef \
    openroad -no_init -exit flow/vt_eco.tcl >@ stdout 2>@ stderr
}
foreach session {registers_SS registers_FF leaves_FF leaves_SS check_SS check_FF} {
  run_session $session
}
