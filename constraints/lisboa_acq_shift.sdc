# lisboa_acq scan shift mode

source /opt/signoff/sdc.tcl

# Shift clock on the core clock pin
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizer, so the tester drives the internal reset
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM has a typical view only, so its delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Scan chains: the tester launches and captures within 40% of the shift period
set_input_delay {*}$outside -max 4000 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# Channelizer stream, held to its functional budget
set channelizer_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$outside -max 400 $channelizer_inputs
set_input_delay {*}$outside -min 0 $channelizer_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Detector stream, held to its functional budget
set detector_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast}]
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 500 $detector_outputs
set_output_delay {*}$outside -min 0 $detector_outputs

# ncr_ref is asynchronous and enters a three-stage synchronizer: bound its wire to one period
set_max_delay 1000 -ignore_clock_latency -from [get_ports ncr_ref]
# The synchronizer takes ncr_ref at any phase, so it has no hold requirement
set_false_path -hold -from [get_ports ncr_ref]

# rst_n is held inactive during shift and changes only between patterns: bound it as in operation
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is static while the chains shift, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]
