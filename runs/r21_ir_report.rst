lisboa_acq: power-virus IR drop
===============================

Written by scripts/ir_report.sh from the sign-off folder build/signoff/lisboa_acq. Edit the script,
not this file.

Sign-off solves the static drop of the supply grid once for VDD and once for VSS at the power of the
power-virus workload, the testbench run ``test=workload`` in mode ``func`` at corner TT. The bumps
are the only sources: the solve holds 84 VDD and 84 VSS feed points on M9 (1.6 um squares) at their
potential, which form 10 VDD and 10 VSS bumps. The solved power is 83.9 mW, 17.3 mW in standard
cells and 66.6 mW in the 8 SRAMs, each counted at its Liberty power plus the 6 mW of full access
that the sign-off limits add. The SRAM figures rest on that abstract model and are estimates.

Drop
----

The specification's limit is 3% of the 0.70 V supply (21.0 mV) at 1.25 times the power-virus power.
The static solve is linear in the instance currents, so the drop at 1.25 times the power is 1.25
times the solved drop. It was not solved again at that power.

===  ===============  ===============  ========  ====================
Net  At the workload  At 1.25 times    Margin    Mean at the workload
===  ===============  ===============  ========  ====================
VDD  3.73 mV (0.53%)  4.66 mV (0.67%)  16.34 mV  1.42 mV
VSS  4.07 mV (0.58%)  5.09 mV (0.73%)  15.91 mV  1.51 mV
===  ===============  ===============  ========  ====================

Hot spots
---------

The worst 10 um squares of each net, with the units that have most registers there (x and y give the
lower left corner in um):

===  ========  ===================  ========  ============================================
Net  Square    Worst at 1.25 times  Margin    Holds most
===  ========  ===================  ========  ============================================
VDD  110, 140  4.66 mV              16.34 mV  SRAM g_bank[3]
VDD  80, 140   4.63 mV              16.37 mV  SRAM g_bank[2]
VDD  90, 140   4.52 mV              16.48 mV  u_reader registers and u_buffer registers
VSS  20, 130   5.09 mV              15.91 mV  u_buffer registers and u_reader registers
VSS  80, 140   5.00 mV              16.00 mV  SRAM g_bank[2]
VSS  20, 120   4.97 mV              16.03 mV  u_derotator registers and u_buffer registers
===  ========  ===================  ========  ============================================

The worst VDD square, at (110, 140) um, holds SRAM g_bank[3], and its worst point lies 28 um from
the centre of the nearest VDD bump. The worst VSS square, at (20, 130) um, holds u_buffer registers
and u_reader registers, and its worst point lies 32 um from the centre of the nearest VSS bump. The
SRAM row sees at most 5.00 mV at 1.25 times the power, 16.00 mV inside the limit. The correlator
(u_corr registers) sees at most 3.15 mV at 1.25 times the power, 17.85 mV inside the limit.

The worst drop at the SRAMs and at each unit's registers, at 1.25 times the power:

===================  =========  =================  =======  =======  ========
Region               Instances  Median place (um)  VDD      VSS      Margin
===================  =========  =================  =======  =======  ========
SRAM row (8 macros)  8          123, 147           4.66 mV  5.00 mV  16.00 mV
u_buffer             3286       159, 71            4.06 mV  4.73 mV  16.27 mV
u_reader             917        160, 121           4.16 mV  4.30 mV  16.69 mV
u_derotator          198        25, 98             2.98 mV  4.16 mV  16.84 mV
u_nco                129        80, 111            3.58 mV  4.16 mV  16.84 mV
u_mf                 888        41, 79             3.09 mV  3.78 mV  17.22 mV
u_corr               2736       83, 38             2.93 mV  3.15 mV  17.85 mV
u_sched              3433       220, 73            2.81 mV  3.14 mV  17.86 mV
u_estimator          265        161, 87            2.67 mV  2.99 mV  18.01 mV
u_ingest             151        2, 59              2.69 mV  2.90 mV  18.10 mV
u_config             318        29, 38             2.33 mV  1.74 mV  18.67 mV
u_peak               801        105, 57            2.24 mV  2.33 mV  18.67 mV
u_output             1002       223, 28            2.21 mV  2.17 mV  18.79 mV
top                  5          117, 47            1.76 mV  1.78 mV  19.22 mV
u_plan               1619       152, 22            1.26 mV  1.38 mV  19.62 mV
u_reset_sync         2          115, 2             0.81 mV  1.27 mV  19.73 mV
===================  =========  =================  =======  =======  ========

Worst instances
---------------

The instances with the worst drop, leaving out fill, tap and decoupling cells:

===  ===========================================  ===================  ============  ===============  =============
Net  Instance                                     Cell                 At (um)       At the workload  At 1.25 times
===  ===========================================  ===================  ============  ===============  =============
VDD  ``u_buffer.g_bank[3].u_bank.u_macro``        fakeram_256x128      114.8, 147.1  3.73 mV          4.66 mV
VDD  ``u_buffer.g_bank[2].u_bank.u_macro``        fakeram_256x128      84.0, 147.1   3.71 mV          4.63 mV
VDD  ``clkbuf_6_29__f_clock_main_u_gate_dp_clk``  BUFx12_ASAP7_75t_R   98.3, 144.7   3.62 mV          4.52 mV
VDD  ``u_buffer.g_bank[5].u_bank.u_macro``        fakeram_256x128      162.2, 147.1  3.57 mV          4.46 mV
VDD  ``_094531_``                                 AO21x1_ASAP7_75t_L   98.6, 144.7   3.56 mV          4.45 mV
VDD  ``u_buffer.g_bank[7].u_bank.u_macro``        fakeram_256x128      209.6, 147.1  3.42 mV          4.27 mV
VSS  ``_106751_``                                 INVx1_ASAP7_75t_L    25.4, 138.5   4.07 mV          5.09 mV
VSS  ``wire11907``                                BUFx24_ASAP7_75t_R   25.3, 138.5   4.07 mV          5.09 mV
VSS  ``u_buffer.g_bank[2].u_bank.u_macro``        fakeram_256x128      84.0, 147.1   4.00 mV          5.00 mV
VSS  ``wire11909``                                BUFx12f_ASAP7_75t_R  25.6, 120.2   3.97 mV          4.97 mV
VSS  ``hold14785``                                BUFx2_ASAP7_75t_R    25.8, 120.2   3.96 mV          4.95 mV
VSS  ``u_buffer.g_bank[1].u_bank.u_macro``        fakeram_256x128      67.3, 147.1   3.95 mV          4.94 mV
===  ===========================================  ===================  ============  ===============  =============

Activity
--------

The power comes from the testbench run ``test=workload``, which passed on the final netlist in
19,961 cycles of 1.0 ns, with activity on 366,935 pins and ports. The busiest units, by the toggle
rate of their register outputs, with the share of cycles in which their registers are clocked:

===========  =========  =====================================  ==============
Unit         Registers  Output toggles per register and cycle  Clocked cycles
===========  =========  =====================================  ==============
u_derotator  198        0.189                                  54%
u_mf         888        0.154                                  54%
u_nco        129        0.103                                  54%
u_corr       2736       0.086                                  27%
u_ingest     151        0.058                                  100%
u_reader     917        0.037                                  14%
u_buffer     3286       0.028                                  35%
u_output     1002       0.025                                  11%
===========  =========  =====================================  ==============

Drop map
--------

.. image:: lisboa_acq_ir_drop.png

VDD drop on the left and VSS rise on the right, at the workload's power, in 2 um squares with north
up. The colour runs from blue (0 mV) to red (4.07 mV), as in the bar below. White marks the bumps of
each net. Grey squares hold no cell node, which includes the SRAM footprints along the north edge,
since the solver gives each macro one node.

Notes
-----

* Sign-off: activity comes from a run without cell delays, so glitch power is left out.
* Sign-off: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything,
  so power and IR drop are estimates.
* Sign-off: static, with ideal supplies: VSS at the 84 points of power.sources; VDD at the 84 points
  of power.sources.
* The drop is static. Dynamic drop and electromigration are not judged here.

