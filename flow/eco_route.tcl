# lisboa_acq detailed routing after repair

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $route_threads
set eco_placed [expr {[info exists ::env(ECO_PLACED)] ? $::env(ECO_PLACED) : "$flow_dir/6_3_eco.placed.odb"}]
set eco_output [expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "$flow_dir/6_3_eco.odb"}]

# Read the repaired database, whose changed nets have guides and no wires
read_db $eco_placed
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set nets_to_route [split [string trim [read [open [file rootname $eco_placed].nets]]] \n]
puts "eco route: [llength $nets_to_route] nets to route"

# Take the wires off the nets of pins that an earlier attempt found without an access point. The
# router stops with DRT-1231 on such a pin of a net that repair did not touch, and routes it once
# the net has no wire; the net keeps its guides from the first global route.
set unwire_file [expr {[info exists ::env(ECO_UNWIRE)] ? $::env(ECO_UNWIRE) : "$flow_dir/6_3_eco.unwire"}]
if {[file exists $unwire_file]} {
  foreach pin [split [string trim [read [open $unwire_file]]] \n] {
    if {$pin eq ""} continue
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco route: no instance $inst_name for pin $pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {![llength [$net getGuides]]} {
      error "eco route: net [$net getName] of pin $pin has no guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco route: wire taken off [$net getName] for pin $pin"
  }
}

# Route in detail. The router keeps every wire that it finds and routes the bare nets, but its
# first iteration still visits every worker of the die.
detailed_route \
  -droute_end_iter 30 \
  -output_drc [file rootname $eco_output].drc.rpt \
  -verbose 1

# Check that every net with two pins or more has a wire
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unwired
  }
}
puts "eco route: $unwired nets with two pins or more left without a wire"
if {$unwired} {
  error "eco route: $unwired nets are not routed"
}

check_antennas -report_file [file rootname $eco_output].antenna.rpt
write_db $eco_output
