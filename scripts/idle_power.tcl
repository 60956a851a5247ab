# Idle against workload power

source flow/config.tcl
source tests/cell_models.tcl

# The specification's limit on idle standard-cell power, as a fraction of the workload's
set idle_limit 0.15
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
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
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

# Load the typical corner
foreach library $typical_libraries {
  read_liberty $library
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
set figure [format "idle standard-cell power %.1f%% of the workload's, limit %.0f%%, parasitics %s" \
  [expr {100 * $ratio}] [expr {100 * $idle_limit}] $parasitics]
if {$ratio > $idle_limit} {
  finish FAIL $figure
}
finish PASS $figure
