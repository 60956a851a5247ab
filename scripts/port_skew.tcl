# Port register clock skew

source flow/config.tcl
set database $::env(PORT_SKEW_DATABASE)
set corner [expr {[info exists ::env(PORT_SKEW_CORNER)] ? $::env(PORT_SKEW_CORNER) : $slow_corner}]
set_thread_count [expr {[info exists ::env(PORT_SKEW_THREADS)] ? $::env(PORT_SKEW_THREADS) : $flow_threads}]
source $platform_dir/liberty_suppressions.tcl
puts "port skew: $database at $corner"

# Read the database and one corner
if {![file exists $database]} {
  puts "port skew: FAIL, database $database is missing"
  exit 1
}
read_db $database
foreach vt $flow_vts {
  foreach lib [corner_libs $corner $vt] {
    read_liberty $lib
  }
}
read_liberty $macro_lib
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0.15
}
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Read the functional constraints with the clock propagated
set ::clock_tree_built 1
read_sdc constraints/lisboa_acq_func.sdc
if {[info exists ::env(PORT_SKEW_SPEF)]} {
  if {![file exists $::env(PORT_SKEW_SPEF)]} {
    puts "port skew: FAIL, parasitics $::env(PORT_SKEW_SPEF) are missing"
    exit 1
  }
  read_spef $::env(PORT_SKEW_SPEF)

  # Hold the parasitics to the netlist, since read_spef only warns about nets it cannot match
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "port skew: FAIL, no parasitic annotation report for $::env(PORT_SKEW_SPEF)"
    exit 1
  }
  set nets [llength [$block getNets]]
  set covered [expr {1.0 - double($unannotated + $partial) / $nets}]
  puts [format "port skew: parasitics from %s on %.2f%% of %d nets" $::env(PORT_SKEW_SPEF) [expr {100 * $covered}] $nets]
  if {$covered < 0.99} {
    puts "port skew: FAIL, the parasitics fit fewer than 99% of the nets"
    exit 1
  }
} else {
  estimate_parasitics -placement
  puts "port skew: parasitics estimated from placement"
}
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# Take each group's budget from the specification ("Timing budget"), derived from the port
# budgets of the mode in which the group's ports carry data, unless PORT_SKEW_LIMIT_PS sets one
# for all groups
set group_budgets {s_axis {func 30} m_axis {func 30} scan {shift 300}}
if {[info exists ::env(PORT_SKEW_LIMIT_PS)]} {
  dict for {group budget} $group_budgets {
    dict set group_budgets $group [list [lindex $budget 0] $::env(PORT_SKEW_LIMIT_PS)]
  }
}
dict for {group budget} $group_budgets {
  puts [format "port skew: %s budget %.1f ps from the mean arrival, ports carry data in %s" $group \
    [lindex $budget 1] [lindex $budget 0]]
}

# Find the clock arrival at a register in ps: midway between early and late, on its active edge
proc arrival {inst} {
  global half_period
  set pin [get_pins "[$inst getName]/CLK"]
  if {[string match *DFFL* [[$inst getMaster] getName]] || [string match *SDFL* [[$inst getMaster] getName]]} {
    set late [get_property $pin arrival_max_fall]
    set early [get_property $pin arrival_min_fall]
    return [expr {($late + $early) / 2.0 - $half_period}]
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

# Collect every register, and those on paths from an input port or to an output port
set registers {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
    dict set registers [string map {\\ {}} [$inst getName]] $inst
  }
}
set port_registers {}
set port_groups {
  s_axis {{s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast} {s_axis_tready}}
  m_axis {{m_axis_tready} {m_axis_tvalid m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast}}
  scan {{scan_in*} {scan_out*}}
}
foreach {group patterns} $port_groups {
  lassign $patterns inputs outputs
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set port_registers $name [dict get $registers $name]
      dict set group_registers $group $name [dict get $registers $name]
    }
  }
}
# Delay the first pin register of each group named, by a chain of buffers, in this session only,
# to see the check fail
if {[info exists ::env(PORT_SKEW_DELAY)]} {
  set delay_index 0
  foreach {group count} $::env(PORT_SKEW_DELAY) {
    set register [lindex [dict values [dict get $group_registers $group]] 0]
    set clock_pin [$register findITerm CLK]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_skew_delay_$delay_index]
      set delayed [odb::dbNet_create $block port_skew_delay_$delay_index]
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $delayed
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation {*}[$register getLocation]
      $buffer setPlacementStatus PLACED
      incr delay_index
    }
    puts "port skew: $count buffers inserted in front of [$register getName]/CLK"
  }
  # Keep read parasitics, and leave the new nets without wire
  if {![info exists ::env(PORT_SKEW_SPEF)]} {
    estimate_parasitics -placement
  }
}

if {![dict size $port_registers]} {
  puts "port skew: FAIL, no register found on a port path"
  exit 1
}

# Average the arrivals of a set of registers
proc mean_arrival {entries} {
  set total 0.0
  dict for {name inst} $entries {
    set total [expr {$total + [arrival $inst]}]
  }
  return [expr {$total / [dict size $entries]}]
}
set all_mean [mean_arrival $registers]
puts [format "port skew: %d registers in all, mean arrival %.1f ps" [dict size $registers] $all_mean]

# Average the pin registers of the groups whose ports carry data in the same mode
set mode_means {}
foreach mode [lsort -unique [lmap {group budget} $group_budgets {lindex $budget 0}]] {
  set entries {}
  dict for {group budget} $group_budgets {
    if {[lindex $budget 0] eq $mode && [dict exists $group_registers $group]} {
      set entries [dict merge $entries [dict get $group_registers $group]]
    }
  }
  if {![dict size $entries]} continue
  dict set mode_means $mode [mean_arrival $entries]
  puts [format "port skew: %d pin registers of mode %s, mean arrival %.1f ps" [dict size $entries] $mode \
    [dict get $mode_means $mode]]
}

# Hold each group to its budget from the mean of its mode's pin registers and from the mean of
# all registers, from which the port budgets count
set failed 0
foreach {group patterns} $port_groups {
  if {![dict exists $group_registers $group]} {
    puts "port skew: FAIL, no $group pin register found"
    incr failed
    continue
  }
  lassign [dict get $group_budgets $group] mode limit_ps
  set times {}
  dict for {name inst} [dict get $group_registers $group] {
    lappend times [list [arrival $inst] $name]
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_name
  lassign [lindex $times end] latest latest_name
  puts [format "port skew: %d %s pin registers arrive from %.1f ps (%s) to %.1f ps (%s)" [llength $times] $group \
    $earliest $earliest_name $latest $latest_name]
  foreach {label mean} [list "port register mean" [dict get $mode_means $mode] "register mean" $all_mean] {
    set offset [expr {max($mean - $earliest, $latest - $mean)}]
    if {$offset <= $limit_ps} {
      set verdict pass
    } else {
      set verdict FAIL
      incr failed
    }
    puts [format "port skew: %s %s, %.1f ps from the %s" $group $verdict $offset $label]
  }
}

if {$failed} {
  puts "port skew: FAIL, $failed findings over their budgets at $corner"
  exit 1
}
puts "port skew: PASS at $corner"
