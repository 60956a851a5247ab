# lisboa_acq synthesis

yosys -import
package require json
source flow/config.tcl

set out_dir $::env(FLOW_DIR)
set design_file $::env(DESIGN_JSON)

# Read the design description
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]
set include_args {}
foreach dir [dict get $design inc] {
  lappend include_args -I $dir
}

# Slow corner views: flops and ties in RVT, logic in LVT
set flop_libs [corner_libs $slow_corner $synth_flop_vt]
set flop_lib [lindex $flop_libs end]
set logic_libs [lrange [corner_libs $slow_corner $synth_logic_vt] 0 end-1]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read kit cells and the SRAM as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$flop_libs {*}$logic_libs $macro_lib

# Two runs share this script. The netlist run flattens the design ahead of coarse synthesis; the
# unit run (SYNTH_UNITS=1) keeps the hierarchy and only reports cells by unit. Register arrays
# become wide words in coarse synthesis. Flattened, they are cut as in sign-off's widened reading
# of the RTL, but sign-off's register comparison names registers as its plain reading does, which
# maps arrays word by word: on run r10, 2,778 flop names had no register there. The netlist run
# therefore maps register arrays word by word right after flattening, as that reading does, which
# left 6 unmatched flop names in a name comparison against it (against 2,778).
set units_only [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]

# Read the RTL with its own parameter defaults
read_slang --top $top --keep-hierarchy {*}$include_args {*}[dict get $design files]
hierarchy -check -top $top

# Drop initial values that the frontend attaches to registers, since kit flops have none
setattr -unset init

# Find the instances of modules that scan leaves out: the frontend names each instance's module
# after its path, as acq_sync$lisboa_acq.u_plan.u_ncr_sync
set unscanned_paths {}
foreach module $unscanned_modules {
  foreach name [split [string trim [tee -q -s result.string select -list "$module\$*"]] "\n"] {
    set prefix "$module\$$top."
    if {[string first $prefix $name] == 0 && [string first / $name] < 0} {
      lappend unscanned_paths [string range $name [string length $prefix] end]
    }
  }
}
puts "synth: instances left out of scan: $unscanned_paths"
if {[llength $unscanned_paths] < [llength $unscanned_modules]} {
  error "synth: found [llength $unscanned_paths] instances of the modules left out of scan"
}

# Coarse synthesis with Booth multipliers. State machines keep the RTL's encoding, so that
# their registers keep their names and values.
if {$units_only} {
  synth -top $top -run :fine -booth -nofsm
} else {
  yosys proc
  setattr -mod -unset keep_hierarchy
  setattr -unset keep_hierarchy
  flatten -noscopeinfo
  memory_collect
  memory_map
  opt_clean
  synth -top $top -run coarse:fine -booth -nofsm
}

# Fold resets into enables ahead of clock gating
techmap -map flow/reset_into_enable.v t:\$sdffe
opt_clean

# Fine synthesis with parallel-prefix adders
synth -top $top -run fine: -noabc -nofsm -extra-map $platform_dir/../common/lcu_kogge_stone.v

# Name registers after their outputs
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Keep the stream pin registers on the ungated clock, so that both port groups see one clock
# arrival: their enables go back into the data path before clock gating
select -set pin_registers w:m_axis_* %ci2:+\[Q\] w:s_axis_* %co2:+\[D\] %u t:\$_*DFF* %i
dffunmap -ce-only @pin_registers
select -clear
yosys rename -wire -suffix _reg t:\$_*DFF*

# Infer clock gates from register enables; the floorplan ties SE to scan_en
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# Map logic for the clock period
set constraint_file $out_dir/[expr {$units_only ? "1_synth_units" : "1_synth"}].abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $synth_driver_cell"
puts $handle "set_load $synth_load_ff"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
set stat_args {}
foreach lib [concat $flop_libs $logic_libs [list $macro_lib]] {
  lappend stat_args -liberty $lib
}
abc -D $synth_clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge
setundef -zero

# Mark registers that scan leaves out, and check that none of their instances was missed
if {!$units_only} {
  foreach path $unscanned_paths {
    set marked [tee -q -s result.string select -count "$top/$path.*" "$top/t:DFF*" %i]
    if {![regexp {(\d+) objects} $marked -> count] || !$count} {
      error "synth: no registers of $path to leave out of scan"
    }
    setattr -set unscanned 1 "$top/$path.*" "$top/t:DFF*" %i
  }
  foreach name $unscanned_top_registers {
    setattr -set unscanned 1 "$top/${name}_reg" "$top/${name}\[*\]_reg"
  }
}

# Report cells by unit from the hierarchical run, and stop there
if {!$units_only} {
  flatten
} else {
tee -q -o $out_dir/1_synth.stat.json stat -json -top $top {*}$stat_args
tee -o $out_dir/1_synth.stat.txt stat -top $top {*}$stat_args

# Read the statistics back, skipping the log lines ahead of the JSON
set handle [open $out_dir/1_synth.stat.json]
set text [read $handle]
close $handle
set modules {}
dict for {name data} [dict get [json::json2dict [string range $text [string first "\n\{" $text] end]] modules] {
  dict set modules [string trimleft $name "\\"] $data
}

# Count instances of every module from the top down
proc add_instances {modules name count} {
  upvar instances instances
  dict incr instances $name $count
  dict for {type number} [dict get $modules $name num_cells_by_type] {
    if {[dict exists $modules $type]} {
      add_instances $modules $type [expr {$count * $number}]
    }
  }
}
set instances {}
add_instances $modules $top 1

# Sum local cells and area by unit; the frontend gives each instance a module of its own
set units {}
dict for {name count} $instances {
  set unit [lindex [split $name "\$"] 0]
  set cells 0
  set macros 0
  set area [dict get $modules $name area]
  dict for {type number} [dict get $modules $name num_cells_by_type] {
    if {[dict exists $modules $type]} {
      set area [expr {$area - $number * [dict get $modules $type area]}]
    } elseif {$type eq $macro_master} {
      incr macros $number
    } else {
      incr cells $number
    }
  }
  foreach {key value} [list instances $count cells [expr {$count * $cells}] macros [expr {$count * $macros}] area [expr {$count * $area}]] {
    if {[dict exists $units $unit $key]} {
      set value [expr {[dict get $units $unit $key] + $value}]
    }
    dict set units $unit $key $value
  }
}

# Write the table, largest unit first
set handle [open $out_dir/1_synth.cells_by_unit.txt w]
puts $handle "# Generated by flow/synth.tcl from the first synthesis of $top, hierarchy kept."
puts $handle "# Cells are standard cells at the slow corner; area includes the SRAM macros of acq_sram."
puts $handle [format "%-16s %9s %8s %6s %10s" unit instances cells macros area_um2]
set total_cells 0
set total_macros 0
set total_area 0.0
set ranking {}
dict for {unit data} $units {
  lappend ranking [list [dict get $data cells] $unit]
}
foreach entry [lsort -integer -decreasing -index 0 $ranking] {
  set unit [lindex $entry 1]
  set data [dict get $units $unit]
  puts $handle [format "%-16s %9d %8d %6d %10.1f" $unit \
    [dict get $data instances] [dict get $data cells] [dict get $data macros] [dict get $data area]]
  incr total_cells [dict get $data cells]
  incr total_macros [dict get $data macros]
  set total_area [expr {$total_area + [dict get $data area]}]
}
puts $handle [format "%-16s %9s %8d %6d %10.1f" total "" $total_cells $total_macros $total_area]
close $handle

  exit 0
}

# Tie constants
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
opt_clean -purge
check -assert -mapped

# Write the netlist and the list of unscanned registers
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
set handle [open $out_dir/1_synth.unscanned w]
foreach name [lsort [split [string trim [tee -q -s result.string select -list $top/a:unscanned]] "\n"]] {
  puts $handle [string range $name [string length $top/] end]
}
close $handle
