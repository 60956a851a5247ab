# Idle against workload power

source flow/config.tcl
source tests/cell_models.tcl

# The specification's limit on idle standard-cell power, as a fraction of the workload's
set idle_limit 0.15

# Judge at the requirements' target corner unless POWER_CORNER names another
set power_corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "SS"}]
if {$power_corner ni {SS TT FF}} {
  puts "idle_power: POWER_CORNER must be SS, TT or FF, not $power_corner"
  puts "idle_power: FAIL"
  exit 1
}
set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
set bench_runs {idle workload}
set activity_scope power_activity_tb/bench/dut
set least_annotation 0.95
set least_parasitics 0.99
set checks_dir [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}]

proc finish {verdict message} {
  puts "idle_power: $message"
  puts "idle_power: $verdict"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Run a program, keep its output in a log, and fail with the log's tail
proc run_logged {log description args} {
  set started [clock seconds]
  if {[catch {exec {*}$args >& $log} message]} {
    set handle [open $log r]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    foreach line [lrange $lines end-9 end] {
      puts "  $line"
    }
    finish FAIL "$description failed, see $log"
  }
  return [expr {[clock seconds] - $started}]
}

# Read one line of a captured report
proc report_figures {text label} {
  foreach line [split $text \n] {
    if {[regexp "^$label\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> internal switching leakage total]} {
      return [list $internal $switching $leakage $total]
    }
  }
  finish FAIL "the power report has no $label line"
}

# Open the database named by POWER_DATABASE, or the one given with -db
if {[info exists ::env(POWER_DATABASE)]} {
  set database $::env(POWER_DATABASE)
  if {![file exists $database]} {
    finish FAIL "database $database is missing"
  }
  set work $checks_dir/power_[file rootname [file tail $database]]
  puts "idle_power: reading $database"
  read_db $database
} elseif {[ord::get_db_block] ne "NULL"} {
  set work $checks_dir/power_db
  puts "idle_power: using the database opened with -db"
} else {
  finish FAIL "give a database: POWER_DATABASE=FILE \[POWER_NETLIST=FILE\] \[POWER_SPEF=FILE\] openroad -no_init -exit scripts/idle_power.tcl"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish FAIL "the database holds no block"
}
file mkdir $work
foreach tool {verilator sha256sum} {
  if {[auto_execok $tool] eq {}} {
    finish FAIL "$tool is not installed"
  }
}

# Sections of the clock tree, in the order of the breakdown
set sections {
  trunk        "trunk, clock pin to root gates"
  root         "root gates"
  tree         "ungated branch buffers"
  leaf_buffers "leaf buffers of ungated registers"
  leaf_gates   "ungated leaf gates and their copies"
  delay        "delay buffers"
  gated        "gated branches"
}
set root_gate_names {u_gate_wr.u_icg u_gate_dp.u_icg u_gate_cfg.u_icg u_gate_ctl.u_icg}

proc add_to {array_name key value} {
  upvar $array_name sums
  if {![info exists sums($key)]} {
    set sums($key) 0.0
  }
  set sums($key) [expr {$sums($key) + $value}]
}

proc count_of {counts key} {
  return [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
}

proc unit_of {name} {
  set top [lindex [split $name .] 0]
  return [expr {[string match u_* $top] ? $top : "top"}]
}

# Give the clock output of a cell on the clock network, or NULL for a register or macro
proc clock_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} {
    return NULL
  }
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm GCLK]
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : "NULL"}]
}

# Walk the clock network below a net in a context (ungated, leaf, gated). Each clock cell gets
# a section and the registers below it by unit, each register its context. Returns the
# registers below by unit, the number of root gates below and whether the net clocks registers.
proc walk_clock {net context} {
  global clock_cells registers root_gate_names
  set units {}
  set roots 0
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set output [clock_output $inst]
    if {$output eq "NULL"} {
      if {![[$inst getMaster] isBlock]} {
        dict set registers $name $context
        dict incr units [unit_of $name]
        set clocks_registers 1
      }
      continue
    }
    if {[dict exists $clock_cells $name] || [$output getNet] eq "NULL"} continue
    set gate [string match ICG* [[$inst getMaster] getName]]
    set below $context
    set section {}
    if {$name in $root_gate_names} {
      set section root
      set below gated
      incr roots
    } elseif {[string match clock_delay_* $name]} {
      set section delay
    } elseif {$context eq "gated"} {
      set section gated
    } elseif {$gate || $context eq "leaf"} {
      set section leaf_gates
      set below leaf
    }
    dict set clock_cells $name {}
    lassign [walk_clock [$output getNet] $below] cell_units cell_roots cell_clocks_registers
    if {$section eq ""} {
      set section [expr {$cell_roots ? "trunk" : ($cell_clocks_registers ? "leaf_buffers" : "tree")}]
    }
    set place [expr {$cell_roots ? "above" : $context}]
    dict set clock_cells $name [list $section $place $cell_units]
    incr roots $cell_roots
    dict for {unit count} $cell_units {
      dict incr units $unit $count
    }
  }
  return [list $units $roots $clocks_registers]
}

# Classify the clock network from the clock port down
set clock_cells {}
set registers {}
walk_clock [[$block findBTerm clk] getNet] ungated
set found_roots 0
foreach name $root_gate_names {
  if {[dict exists $clock_cells $name] && [lindex [dict get $clock_cells $name] 0] eq "root"} {
    incr found_roots
  }
}
if {$found_roots != [llength $root_gate_names]} {
  finish FAIL "the clock network holds $found_roots of the root gates $root_gate_names"
}
set flops [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(DFF|SDF)}]]
set section_counts {}
dict for {name entry} $clock_cells {
  dict incr section_counts [lindex $entry 0]
}
puts "idle_power: clock network of [dict size $clock_cells] cells, [dict size $registers] of $flops registers below it"
foreach {section label} $sections {
  puts [format "idle_power:   %-38s %5d cells" $label [count_of $section_counts $section]]
}
set copies {}
dict for {name entry} $clock_cells {
  if {[lindex $entry 0] eq "leaf_gates" && [lindex $entry 1] eq "ungated"} {
    dict incr copies [expr {[string match *_clone_* $name] ? "copies" : ([string match clock_scan_gate_* $name] ? "scan" : "inferred")}]
  }
}
puts [format "idle_power: ungated leaf gates: %d inferred, %d copies for register groups, %d copies for scan pin registers" \
  [count_of $copies inferred] [count_of $copies copies] [count_of $copies scan]]
if {[dict size $registers] < $flops} {
  finish FAIL "[expr {$flops - [dict size $registers]}] registers are not clocked from clk"
}

# Simulate the netlist given, or write the database's
if {[info exists ::env(POWER_NETLIST)]} {
  set netlist $::env(POWER_NETLIST)
  if {![file exists $netlist]} {
    finish FAIL "netlist $netlist is missing"
  }
} else {
  set netlist $work/netlist.v
  write_verilog $netlist
}
puts "idle_power: simulating the netlist $netlist"

# Model every cell of the netlist from its typical Liberty
# The kit ships Verilog models of its RVT cells only, in a style Verilator cannot compile, so
# each cell is modelled from its Liberty function. Cells without signal pins get empty modules.
set logic_masters {}
set empty_masters {}
set macro_masters {}
# Sort the masters by name, so that the models and the bench's checksum stay the same from one
# session to the next
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach master [lmap name [lsort [dict keys $masters]] {dict get $masters $name}] {
  set signal_pins [llength [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_masters [$master getName]
  } elseif {$signal_pins == 0} {
    lappend empty_masters [$master getName]
  } else {
    lappend logic_masters [$master getName]
  }
}
if {$macro_masters ne $macro_master} {
  finish FAIL "expected macros $macro_master, found $macro_masters"
}
set typical_libraries {}
foreach vt $flow_vts {
  lappend typical_libraries {*}[corner_libs TT $vt]
}
set written [write_cell_models $typical_libraries $logic_masters $work/cell_models.v]
set unmodelled {}
foreach cell $logic_masters {
  if {[lsearch -exact $written $cell] < 0} {
    lappend unmodelled $cell
  }
}
if {[llength $unmodelled] > 0} {
  finish FAIL "no Liberty function for [join $unmodelled {, }]"
}
set handle [open $work/cell_models.v a]
foreach cell $empty_masters {
  puts $handle "module $cell;\nendmodule"
}
close $handle
puts "idle_power: [llength $logic_masters] cells modelled from Liberty, [llength $empty_masters] without signal pins"

# Leave the package out of the trace, since a second top-level scope stops the SAIF reader
set handle [open $work/trace.vlt w]
puts $handle "`verilator_config"
puts $handle "tracing_off -file \"*/acq_pkg.sv\""
close $handle

# Build the gate-level bench unless its sources are unchanged
# Names that start with an underscore are traced too, as most of the netlist's nets are named so.
set sources [list $work/trace.vlt rtl/acq_pkg.sv $work/cell_models.v tb/fakeram_256x128.v $netlist \
  tb/lisboa_acq_tb.sv tests/power_activity_tb.sv]
set checksum [exec sha256sum {*}$sources]
set program $work/obj/Vpower_activity_tb
set previous {}
if {[file exists $work/sources.sum]} {
  set handle [open $work/sources.sum r]
  set previous [read -nonewline $handle]
  close $handle
}
if {$previous eq $checksum && [file executable $program]} {
  puts "idle_power: gate-level bench unchanged, $program"
} else {
  file delete -force $work/obj $work/sources.sum
  puts "idle_power: building the gate-level bench with Verilator on $threads threads, log in $work/verilate.log"
  set seconds [run_logged $work/verilate.log "Verilator" verilator --binary --timing -j $threads --trace-saif \
    --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module power_activity_tb \
    -Mdir $work/obj {*}$sources]
  set handle [open $work/sources.sum w]
  puts $handle $checksum
  close $handle
  puts "idle_power: built in $seconds s"
}

# Run the bench on the netlist, with the clock at the constraints' period
foreach run $bench_runs {
  puts "idle_power: running +test=$run on the netlist, log in $work/$run.log"
  file delete $work/$run.saif
  set seconds [run_logged $work/$run.log "the $run run" $program +test=$run +period_ns=1.0 +activity=$work/$run.saif]
  set handle [open $work/$run.log r]
  set log [read $handle]
  close $handle
  if {![regexp -line {^BENCH PASS$} $log] || [regexp -line {^BENCH FAIL} $log]} {
    finish FAIL "the $run run does not pass on the netlist, see $work/$run.log"
  }
  if {![file exists $work/$run.saif]} {
    finish FAIL "the $run run wrote no activity"
  }
  regexp -line {^SUMMARY .*} $log summary
  puts "idle_power: $run passed in $seconds s: $summary"
}

# Load the power corner
puts "idle_power: power at the $power_corner corner"
foreach vt $flow_vts {
  foreach library [corner_libs $power_corner $vt] {
    read_liberty $library
  }
}
read_liberty $macro_lib
read_sdc constraints/lisboa_acq_func.sdc

# Take extracted parasitics when they exist, else estimate them from placement
if {[info exists ::env(POWER_SPEF)]} {
  if {![file exists $::env(POWER_SPEF)]} {
    finish FAIL "parasitics $::env(POWER_SPEF) are missing"
  }
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"

  # Hold the parasitics to the netlist, since read_spef only warns about nets it cannot match
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    finish FAIL "no parasitic annotation report for $::env(POWER_SPEF)"
  }
  set nets [llength [$block getNets]]
  set covered [expr {1.0 - double($unannotated + $partial) / $nets}]
  puts [format "idle_power: parasitics on %.2f%% of %d nets, %d drivers without and %d partly without" \
    [expr {100 * $covered}] $nets $unannotated $partial]
  if {$covered < $least_parasitics} {
    finish FAIL [format "%s fits only %.2f%% of the nets" $::env(POWER_SPEF) [expr {100 * $covered}]]
  }
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted here from the routed database"
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement, as the database is not routed"
  }
}
puts "idle_power: parasitics $parasitics"

# Note a missing clock tree
set clock_pins [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_pins > 100} {
  puts "idle_power: the clk port drives $clock_pins pins directly, so there is no clock tree yet and its power is missing"
}

# Report each run's power
set results {}
foreach run $bench_runs {
  sta::redirect_string_begin
  read_saif -scope $activity_scope $work/$run.saif
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    finish FAIL "no activity annotation from $work/$run.saif"
  }
  set share [expr {double($annotated) / ($annotated + $unannotated)}]
  puts [format "idle_power: %s activity on %d of %d pins (%.1f%%)" $run $annotated \
    [expr {$annotated + $unannotated}] [expr {100 * $share}]]
  if {$share < $least_annotation} {
    finish FAIL [format "the %s run gives activity on only %.1f%% of the pins" $run [expr {100 * $share}]]
  }
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  set total [lindex [report_figures $report Total] 3]
  set macro [lindex [report_figures $report Macro] 3]
  foreach group {Sequential Combinational Clock} {
    puts [format "idle_power: %s %s %.3f mW" $run [string tolower $group] [expr {1e3 * [lindex [report_figures $report $group] 3]}]]
  }
  dict set results $run [list $total $macro [expr {$total - $macro}]]

  # Split the standard cells into clock, register and logic dynamic power, and leakage
  set leakage 0.0
  foreach {group part} {Clock clock Sequential registers Combinational logic Pad pads} {
    lassign [report_figures $report $group] internal switching group_leakage group_total
    set split($run,$part) [expr {$group_total - $group_leakage}]
    set leakage [expr {$leakage + $group_leakage}]
  }
  set split($run,leakage) $leakage
  set split($run,cells) [expr {$total - $macro}]
  set split($run,macro) $macro
  set split($run,total) $total
  set split($run,clock_group) [lindex [report_figures $report Clock] 3]
  set parts [expr {$split($run,clock) + $split($run,registers) + $split($run,logic) + $split($run,pads) + $leakage}]
  if {abs($parts - $split($run,cells)) > 1e-3 * $split($run,cells)} {
    finish FAIL [format "the %s run's power groups add up to %.3f mW, not to the %.3f mW of the standard cells" \
      $run [expr {1e3 * $parts}] [expr {1e3 * $split($run,cells)}]]
  }

  # Sum the clock cells by section and the ungated clock cells by the units they clock
  foreach {section label} $sections {
    set section_power($run,$section) 0.0
  }
  set scene [sta::cmd_scene]
  set counted 0
  foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    if {[dict exists $clock_cells $name]} {
      lassign [dict get $clock_cells $name] section place units
      set power [lindex [sta::instance_power $instance $scene] 3]
      add_to section_power $run,$section $power
      add_to place_power $run,$section,$place $power
      incr counted
      if {$place in {ungated leaf} && $section ne "root"} {
        set below [tcl::mathop::+ 0 {*}[dict values $units]]
        if {$below == 0} {
          set units {none 1}
          set below 1
        }
        dict for {unit count} $units {
          add_to unit_power $run,$unit,$section [expr {$power * $count / $below}]
        }
      }
    } elseif {[dict exists $registers $name]} {
      set power [lindex [sta::instance_power $instance $scene] 3]
      add_to register_power $run,[unit_of $name],[dict get $registers $name] $power
    }
  }
  if {$counted != [dict size $clock_cells]} {
    finish FAIL "found $counted of the [dict size $clock_cells] clock cells in the timing network"
  }
  set classified 0.0
  foreach {section label} $sections {
    set classified [expr {$classified + $section_power($run,$section)}]
  }
  set remainder($run) [expr {$split($run,clock_group) - $classified}]
}

# Break the clock power down by section, and the delay buffers by place
puts "idle_power: | clock section | cells | idle mW | share of idle clock | workload mW |"
set idle_clock $split(idle,clock_group)
foreach {section label} $sections {
  set cells [count_of $section_counts $section]
  puts [format "idle_power: | %s | %d | %.3f | %.1f%% | %.3f |" $label $cells [expr {1e3 * $section_power(idle,$section)}] \
    [expr {100 * $section_power(idle,$section) / $idle_clock}] [expr {1e3 * $section_power(workload,$section)}]]
}
puts [format "idle_power: | not classified | | %.3f | %.1f%% | %.3f |" [expr {1e3 * $remainder(idle)}] \
  [expr {100 * $remainder(idle) / $idle_clock}] [expr {1e3 * $remainder(workload)}]]
puts [format "idle_power: | clock total | %d | %.3f | 100.0%% | %.3f |" [dict size $clock_cells] [expr {1e3 * $idle_clock}] \
  [expr {1e3 * $split(workload,clock_group)}]]
set delay_counts {}
dict for {name entry} $clock_cells {
  if {[lindex $entry 0] eq "delay"} {
    dict incr delay_counts [lindex $entry 1]
  }
}
set delay_places {}
foreach place {above ungated leaf gated} {
  if {[info exists place_power(idle,delay,$place)]} {
    lappend delay_places [format "%s %d cells %.3f mW" $place [count_of $delay_counts $place] \
      [expr {1e3 * $place_power(idle,delay,$place)}]]
  }
}
puts "idle_power: idle delay buffers by place: [join $delay_places {, }]"
set largest root
foreach {section label} $sections {
  if {$section_power(idle,$section) > $section_power(idle,$largest)} {
    set largest $section
  }
}
puts [format "idle_power: largest idle clock section: %s, %.3f mW" [dict get $sections $largest] \
  [expr {1e3 * $section_power(idle,$largest)}]]

# Hold the breakdown to the clock group's total
set remainder_limit 0.01
foreach run $bench_runs {
  if {abs($remainder($run)) > $remainder_limit * $split($run,clock_group)} {
    finish FAIL [format "the clock sections leave %.3f mW of the %s run's %.3f mW clock power unclassified" \
      [expr {1e3 * $remainder($run)}] $run [expr {1e3 * $split($run,clock_group)}]]
  }
}

# Split the ungated clock power in idle by unit, with the registers' own power beside it
set register_counts {}
dict for {name context} $registers {
  dict incr register_counts [unit_of $name],$context
}
set gate_counts {}
dict for {name entry} $clock_cells {
  lassign $entry section place units
  if {$section eq "leaf_gates" && $place eq "ungated" && [dict size $units]} {
    dict incr gate_counts [lindex [lsort -integer -decreasing -stride 2 -index 1 $units] 0]
  }
}
set unit_rows {}
foreach unit [lsort -unique [lmap name [dict keys $registers] {unit_of $name}]] {
  set clock 0.0
  foreach section {tree leaf_buffers leaf_gates delay} {
    if {![info exists unit_power(idle,$unit,$section)]} {
      set unit_power(idle,$unit,$section) 0.0
    }
    set clock [expr {$clock + $unit_power(idle,$unit,$section)}]
  }
  lappend unit_rows [list $unit $clock]
}
puts "idle_power: | unit | ungated registers | leaf gates | registers behind them | branch buffers mW | leaf buffers mW | leaf gates mW | delay buffers mW | ungated clock mW | ungated registers' own mW |"
set below_roots {}
foreach row [lsort -real -decreasing -index 1 $unit_rows] {
  lassign $row unit clock
  if {$clock == 0.0 && ![dict exists $register_counts $unit,ungated]} {
    lappend below_roots $unit
    continue
  }
  set counts {}
  foreach key [list $unit,ungated $unit,leaf] {
    lappend counts [count_of $register_counts $key]
  }
  set own [expr {[info exists register_power(idle,$unit,ungated)] ? $register_power(idle,$unit,ungated) : 0.0}]
  puts [format "idle_power: | %s | %d | %d | %d | %.3f | %.3f | %.3f | %.3f | %.3f | %.3f |" $unit [lindex $counts 0] \
    [count_of $gate_counts $unit] [lindex $counts 1] \
    [expr {1e3 * $unit_power(idle,$unit,tree)}] [expr {1e3 * $unit_power(idle,$unit,leaf_buffers)}] \
    [expr {1e3 * $unit_power(idle,$unit,leaf_gates)}] [expr {1e3 * $unit_power(idle,$unit,delay)}] [expr {1e3 * $clock}] [expr {1e3 * $own}]]
}
if {[llength $below_roots]} {
  puts "idle_power: units clocked only below the root gates: [join [lsort $below_roots] {, }]"
}

# Give the idle-to-full figure, the SRAMs apart
puts "idle_power: | part | idle mW | workload mW | idle share |"
foreach {part label} {clock "clock tree and gates, dynamic" registers "registers, dynamic" logic "logic, dynamic" \
    leakage "leakage" cells "standard cells" macro "SRAMs (Liberty model, estimate)" total "total"} {
  puts [format "idle_power: | %s | %.3f | %.3f | %.1f%% |" $label [expr {1e3 * $split(idle,$part)}] \
    [expr {1e3 * $split(workload,$part)}] [expr {100 * $split(idle,$part) / max($split(workload,$part), 1e-12)}]]
}

# Compare
puts "idle_power: | run | total mW | SRAM mW | standard cells mW |"
foreach run $bench_runs {
  lassign [dict get $results $run] total macro cells
  puts [format "idle_power: | %s | %.3f | %.3f | %.3f |" $run [expr {1e3 * $total}] [expr {1e3 * $macro}] [expr {1e3 * $cells}]]
}
set idle [lindex [dict get $results idle] 2]
set workload [lindex [dict get $results workload] 2]
if {$workload <= 0.0} {
  finish FAIL "the workload's standard-cell power is not positive"
}
set ratio [expr {$idle / $workload}]
set figure [format "idle standard-cell power %.1f%% of the workload's at %s, limit %.0f%%, parasitics %s" \
  [expr {100 * $ratio}] $power_corner [expr {100 * $idle_limit}] $parasitics]
if {$ratio > $idle_limit} {
  finish FAIL $figure
}
finish PASS $figure
