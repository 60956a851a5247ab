# lisboa_acq placement

set load_database 4_1_global_place.odb
source flow/load.tcl
read_sdc constraints/lisboa_acq_func.sdc
set block [ord::get_db_block]

# Keep flops in RVT and leave SLVT to timing repair
set flop_patterns {DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL}
set_dont_use [concat $dont_use_cells $flop_patterns *_ASAP7_75t_SL]
estimate_parasitics -placement

# Buffer the ports and repair slew, capacitance and fanout. Case analysis hides the test pins
# from repair_design, yet scan_en reaches every scan flop and clock gate in shift mode, so the
# repair runs with it lifted.
buffer_ports
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 [lindex $tie_low_cell 0]/[lindex $tie_low_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_high_cell 0]/[lindex $tie_high_cell 1]

# Legalize
detailed_placement
check_placement

# Repair setup at the slow corner, in LVT first and then with SLVT allowed. Each round is
# bounded, because a path far beyond repair otherwise takes every iteration.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose
unset_dont_use *_ASAP7_75t_SL
set_dont_use [concat $dont_use_cells $flop_patterns]
repair_timing -setup -setup_margin $setup_margin_ps -max_iterations $repair_iterations -verbose

# Legalize again and connect the supplies of new cells
detailed_placement
optimize_mirroring
check_placement
global_connect

write_db $flow_dir/4_2_place.odb
report_worst_slack -max
report_tns
