# lisboa_acq functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan shift off, so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizer in the reset path, as in operation
set_case_analysis 0 [get_ports test_mode]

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

# Channelizer stream
set channelizer_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast}]
set_input_delay {*}$outside -max 400 $channelizer_inputs
set_input_delay {*}$outside -min 0 $channelizer_inputs
set_output_delay {*}$outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Detector stream
set detector_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tid* m_axis_tuser* m_axis_tlast}]
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 500 $detector_outputs
set_output_delay {*}$outside -min 0 $detector_outputs

# Scan chain ports. Chains start on falling-edge flops, which leave scan_in half a period, so
# the tester drives it from a register beside the pin.
set_input_delay {*}$outside -max 100 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# ncr_ref is asynchronous and enters a three-stage synchronizer: bound its wire to one period
set_max_delay 1000 -ignore_clock_latency -from [get_ports ncr_ref]
# The synchronizer takes ncr_ref at any phase, so it has no hold requirement
set_false_path -hold -from [get_ports ncr_ref]

# rst_n asserts asynchronously at the reset synchronizer: bound its wire to one period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# Release is resynchronized before any register sees it, so rst_n has no hold requirement
set_false_path -hold -from [get_ports rst_n]
