# lisboa_acq ECO repair of the router's last violations

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $route_threads}]
set repair_input $::env(REPAIR_INPUT)
set repair_report $::env(REPAIR_REPORT)
set repair_output $::env(REPAIR_OUTPUT)

# Read the routed database and the signal nets of each violation that the router left
read_db $repair_input
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set handle [open $repair_report]
set names {}
foreach line [split [read $handle] \n] {
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} {
      dict set names $name 1
    }
  }
}
close $handle
puts "drc repair: [dict size $names] signal nets in the router's violations of $repair_report"
if {![dict size $names]} {
  puts "drc repair: nothing to repair"
  write_db $repair_output
  exit 0
}

# Take the wires off those nets; they keep their guides
foreach name [dict keys $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drc repair: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "drc repair: wires taken off $name"
}

# Route them again in detail
detailed_route \
  -droute_end_iter 30 \
  -output_drc [file rootname $repair_output].drc.rpt \
  -verbose 1

# Check that every net with two pins or more has a wire
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "drc repair: $unwired nets with two pins or more left without a wire"
if {$unwired} {
  error "drc repair: $unwired nets are not routed"
}
write_db $repair_output
