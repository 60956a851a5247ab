# lisboa_acq detailed routing

source flow/config.tcl
set flow_dir $::env(FLOW_DIR)
set_thread_count $route_threads

# Read the globally routed database, with its guides
read_db $flow_dir/6_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Fill the rows before detailed routing; decap cells placed after it can break spacing to wires.
# Each threshold voltage needs fill of its own implant beside it.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Route in detail, on the threads that the flow gives the router. Thirty iterations: the marker count falls to
# zero within about twenty once the global route has no overflow, and a route that still has
# markers after thirty needs a change upstream, not more iterations.
set route_iterations 30
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $flow_dir/6_2_route.drc.rpt \
  -verbose 1

# Check antennas. ASAP7 has no antenna rules and no diode cell, so nothing is repaired, but the
# check must run and find nothing.
check_antennas -report_file $flow_dir/6_2_route.antenna.rpt
write_db $flow_dir/6_2_route.odb
