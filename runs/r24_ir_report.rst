lisboa_acq: power-virus IR drop
===============================

Written by scripts/ir_report.sh from the sign-off folder build/signoff/lisboa_acq. Edit the script,
not this file.

Sign-off solves the static drop of the supply grid once for VDD and once for VSS at the power of the
power-virus workload, the testbench run ``test=workload`` in mode ``func`` at corner TT. The bumps
are the only sources: the solve holds 84 VDD and 84 VSS feed points on M9 (1.6 um squares) at their
potential, which form 10 VDD and 10 VSS bumps. The solved power is 83.6 mW, 17.0 mW in standard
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
VDD  3.74 mV (0.53%)  4.68 mV (0.67%)  16.32 mV  1.42 mV
VSS  4.00 mV (0.57%)  5.00 mV (0.71%)  16.00 mV  1.49 mV
===  ===============  ===============  ========  ====================

Hot spots
---------

The worst 10 um squares of each net, with the units that have most registers there (x and y give the
lower left corner in um):

===  ========  ===================  ========  ============================================
Net  Square    Worst at 1.25 times  Margin    Holds most
===  ========  ===================  ========  ============================================
VDD  90, 140   4.68 mV              16.32 mV  u_buffer registers and u_reader registers
VDD  110, 140  4.66 mV              16.34 mV  SRAM g_bank[3]
VDD  80, 140   4.63 mV              16.37 mV  SRAM g_bank[2]
VSS  80, 140   5.00 mV              16.00 mV  SRAM g_bank[2]
VSS  60, 140   4.94 mV              16.06 mV  SRAM g_bank[1]
VSS  20, 130   4.93 mV              16.07 mV  u_buffer registers and u_derotator registers
===  ========  ===================  ========  ============================================

The worst VDD square, at (90, 140) um, holds u_buffer registers and u_reader registers, and its
worst point lies 32 um from the centre of the nearest VDD bump. The worst VSS square, at (80, 140)
um, holds SRAM g_bank[2], and its worst point lies 29 um from the centre of the nearest VSS bump.
The SRAM row sees at most 5.00 mV at 1.25 times the power, 16.00 mV inside the limit. The correlator
(u_corr registers) sees at most 3.28 mV at 1.25 times the power, 17.72 mV inside the limit.

The worst drop at the SRAMs and at each unit's registers, at 1.25 times the power:

===================  =========  =================  =======  =======  ========
Region               Instances  Median place (um)  VDD      VSS      Margin
===================  =========  =================  =======  =======  ========
SRAM row (8 macros)  8          123, 147           4.66 mV  5.00 mV  16.00 mV
u_buffer             3350       177, 55            4.09 mV  4.65 mV  16.35 mV
u_nco                129        86, 102            3.60 mV  4.33 mV  16.67 mV
u_reader             917        172, 119           4.05 mV  4.25 mV  16.75 mV
u_derotator          198        51, 97             2.89 mV  3.84 mV  17.16 mV
u_mf                 888        45, 82             3.26 mV  3.79 mV  17.21 mV
u_sched              3433       209, 75            3.00 mV  3.59 mV  17.40 mV
u_corr               2736       77, 38             2.88 mV  3.28 mV  17.72 mV
u_ingest             151        2, 53              2.66 mV  3.20 mV  17.80 mV
u_estimator          265        141, 87            2.61 mV  2.69 mV  18.31 mV
u_peak               801        102, 59            2.48 mV  2.49 mV  18.51 mV
top                  5          146, 36            2.14 mV  1.29 mV  18.86 mV
u_config             318        25, 36             2.13 mV  1.85 mV  18.87 mV
u_output             1002       234, 42            1.79 mV  1.97 mV  19.03 mV
u_reset_sync         2          123, 2             0.84 mV  1.47 mV  19.53 mV
u_plan               1619       150, 18            1.20 mV  1.29 mV  19.71 mV
===================  =========  =================  =======  =======  ========

Worst instances
---------------

The instances with the worst drop, leaving out fill, tap and decoupling cells:

===  ===========================================  ===================  ============  ===============  =============
Net  Instance                                     Cell                 At (um)       At the workload  At 1.25 times
===  ===========================================  ===================  ============  ===============  =============
VDD  ``clkbuf_3_3__f_clock_main_u_gate_wr_clk``   BUFx12_ASAP7_75t_R   95.0, 147.4   3.74 mV          4.68 mV
VDD  ``u_buffer.g_bank[3].u_bank.u_macro``        fakeram_256x128      114.8, 147.1  3.73 mV          4.66 mV
VDD  ``u_buffer.g_bank[2].u_bank.u_macro``        fakeram_256x128      84.0, 147.1   3.71 mV          4.63 mV
VDD  ``u_buffer.g_bank[5].u_bank.u_macro``        fakeram_256x128      162.2, 147.1  3.57 mV          4.46 mV
VDD  ``wire12546``                                BUFx12f_ASAP7_75t_R  98.8, 152.3   3.56 mV          4.45 mV
VDD  ``_109048_``                                 AO222x2_ASAP7_75t_R  99.4, 152.3   3.44 mV          4.30 mV
VSS  ``u_buffer.g_bank[2].u_bank.u_macro``        fakeram_256x128      84.0, 147.1   4.00 mV          5.00 mV
VSS  ``u_buffer.g_bank[1].u_bank.u_macro``        fakeram_256x128      67.3, 147.1   3.95 mV          4.94 mV
VSS  ``clock_leaf_31``                            BUFx8_ASAP7_75t_R    25.8, 139.1   3.94 mV          4.93 mV
VSS  ``clkbuf_6_23__f_clock_main_u_gate_dp_clk``  BUFx12_ASAP7_75t_R   51.8, 154.2   3.90 mV          4.88 mV
VSS  ``max_length12517``                          BUFx6f_ASAP7_75t_R   25.6, 139.1   3.89 mV          4.86 mV
VSS  ``clkbuf_6_17__f_clock_main_u_gate_dp_clk``  BUFx12_ASAP7_75t_R   25.6, 104.5   3.88 mV          4.85 mV
===  ===========================================  ===================  ============  ===============  =============

Activity
--------

The power comes from the testbench run ``test=workload``, which passed on the final netlist in
19,961 cycles of 1.0 ns, with activity on 373,810 pins and ports. The busiest units, by the toggle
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
u_buffer     3350       0.027                                  34%
u_output     1002       0.025                                  11%
===========  =========  =====================================  ==============

Drop map
--------

.. image:: lisboa_acq_ir_drop.png

VDD drop on the left and VSS rise on the right, at the workload's power, in 2 um squares with north
up. The colour runs from blue (0 mV) to red (4.00 mV), as in the bar below. White marks the bumps of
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

