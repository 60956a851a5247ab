r06: idle power
===============

The specification limits standard-cell power in the idle state (clock running, channelizer stream
at full rate with noise-like samples, no plan entry) to 15% of the power-virus workload's, both at
the typical corner. scripts/idle_power.tcl runs the bench's ``idle`` and ``workload`` runs on the
placed netlist with Verilator, reads their activity and reports power with OpenSTA. Parasitics are
estimated from placement and there is no clock tree yet, so the figures are estimates.

The first measurement failed. Every flop on the ungated clock cost about 1.26 uW whatever its data
did, and 1,403 flops sat there: the buffer's per-carrier state (slot offsets, write counts, drop
counts, record flags), its per-beat view stage, the plan's compare stage and the scheduler's
per-carrier control, all loaded every cycle. These registers now load only on their own events,
so the synthesis clock-gating pass puts them behind inferred gates. The beats at the ports and
every latency are unchanged, and the bench passes bit-exact.

===================================  =================  =================
Figure                               before (47e12e2)   after (40ce564)
===================================  =================  =================
flops on the ungated clock           1,403              260
inferred clock gates                 303                363
idle standard-cell power (mW)        2.131              0.737
workload standard-cell power (mW)    10.981             9.707
ratio (limit 15%)                    19.4%              7.6%
===================================  =================  =================

The 260 flops left on the ungated clock are mostly the stream pin registers, which stay there so
that both port groups see one clock arrival. Not yet measured: the ratio with the clock tree and
with extracted parasitics of the routed design.
