# lisboa_acq sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the 48,000-cell estimate
cells = 96000

# Static drop of 3% at 1.25 times the power-virus power, which is 2.4% at that power
[limits]
ir_drop_pct = 2.4

# Signals on M1 to M7, supply alone on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM counted at full access
[power]
macro_mw.fakeram_256x128 = 6.0

# Asynchronous inputs reach their first stage within one core period
[timing]
max_delay_ns = 1.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Channelizer stream, abutting
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Detector stream, across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# First corrected sample within 128 cycles of the window close
[[goal]]
figure = "bench_latency_cycles"
max = 128

# Sixteen carriers at 31 Msymbol/s
[[goal]]
figure = "bench_throughput_msym_s"
min = 496

# Outline fixed at RTL freeze: 246.348 x 190.350 um, 53% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max = 46893
