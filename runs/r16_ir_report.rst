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
VDD  3.74 mV (0.53%)  4.68 mV (0.67%)  16.32 mV  1.43 mV
VSS  4.01 mV (0.57%)  5.02 mV (0.72%)  15.98 mV  1.49 mV
===  ===============  ===============  ========  ====================

Hot spots
---------

The worst 10 um squares of each net, with the units that have most registers there (x and y give the
lower left corner in um):

===  ========  ===================  ========  ============================================
Net  Square    Worst at 1.25 times  Margin    Holds most
===  ========  ===================  ========  ============================================
VDD  110, 140  4.68 mV              16.32 mV  SRAM g_bank[3]
VDD  80, 140   4.65 mV              16.35 mV  SRAM g_bank[2]
VDD  90, 150   4.62 mV              16.38 mV  no registers
VSS  80, 140   5.02 mV              15.98 mV  SRAM g_bank[2]
VSS  60, 140   4.95 mV              16.05 mV  SRAM g_bank[1]
VSS  20, 120   4.83 mV              16.17 mV  u_derotator registers and u_buffer registers
===  ========  ===================  ========  ============================================

The worst VDD square, at (110, 140) um, holds SRAM g_bank[3], and its worst point lies 28 um from
the centre of the nearest VDD bump. The worst VSS square, at (80, 140) um, holds SRAM g_bank[2], and
its worst point lies 29 um from the centre of the nearest VSS bump. The SRAM row sees at most 5.02
mV at 1.25 times the power, 15.98 mV inside the limit. The correlator (u_corr registers) sees at
most 3.37 mV at 1.25 times the power, 17.63 mV inside the limit.

The worst drop at the SRAMs and at each unit's registers, at 1.25 times the power:

===================  =========  =================  =======  =======  ========
Region               Instances  Median place (um)  VDD      VSS      Margin
===================  =========  =================  =======  =======  ========
SRAM row (8 macros)  8          123, 147           4.68 mV  5.02 mV  15.98 mV
u_derotator          198        38, 99             3.11 mV  4.39 mV  16.60 mV
u_buffer             3286       159, 61            4.29 mV  4.32 mV  16.68 mV
u_reader             917        148, 129           4.07 mV  4.29 mV  16.71 mV
u_nco                129        99, 96             3.59 mV  4.25 mV  16.75 mV
u_mf                 888        46, 80             3.25 mV  3.70 mV  17.30 mV
u_ingest             151        2, 56              2.65 mV  3.59 mV  17.41 mV
u_corr               2736       77, 40             3.07 mV  3.37 mV  17.63 mV
u_sched              3433       206, 75            3.06 mV  3.32 mV  17.68 mV
u_estimator          265        206, 91            2.44 mV  2.92 mV  18.08 mV
u_peak               801        106, 62            2.38 mV  2.28 mV  18.62 mV
u_config             318        28, 42             2.25 mV  1.75 mV  18.75 mV
u_output             1002       229, 42            1.93 mV  2.18 mV  18.82 mV
top                  4          100, 38            1.98 mV  1.89 mV  19.02 mV
u_plan               1619       144, 19            1.58 mV  1.33 mV  19.42 mV
u_reset_sync         2          113, 2             0.67 mV  1.06 mV  19.93 mV
===================  =========  =================  =======  =======  ========

Worst instances
---------------

The instances with the worst drop, leaving out fill, tap and decoupling cells:

===  =====================================  ===================  ============  ===============  =============
Net  Instance                               Cell                 At (um)       At the workload  At 1.25 times
===  =====================================  ===================  ============  ===============  =============
VDD  ``u_buffer.g_bank[3].u_bank.u_macro``  fakeram_256x128      114.8, 147.1  3.74 mV          4.68 mV
VDD  ``u_buffer.g_bank[2].u_bank.u_macro``  fakeram_256x128      84.0, 147.1   3.72 mV          4.65 mV
VDD  ``wire11476``                          BUFx16f_ASAP7_75t_R  96.3, 157.1   3.70 mV          4.62 mV
VDD  ``_108002_``                           OR3x1_ASAP7_75t_L    96.1, 157.1   3.62 mV          4.53 mV
VDD  ``u_buffer.g_bank[5].u_bank.u_macro``  fakeram_256x128      162.2, 147.1  3.58 mV          4.48 mV
VDD  ``wire11474``                          BUFx12_ASAP7_75t_R   100.2, 146.9  3.50 mV          4.38 mV
VSS  ``u_buffer.g_bank[2].u_bank.u_macro``  fakeram_256x128      84.0, 147.1   4.01 mV          5.02 mV
VSS  ``u_buffer.g_bank[1].u_bank.u_macro``  fakeram_256x128      67.3, 147.1   3.96 mV          4.95 mV
VSS  ``wire11449``                          BUFx6f_ASAP7_75t_R   25.8, 120.7   3.86 mV          4.83 mV
VSS  ``place10005``                         BUFx3_ASAP7_75t_L    25.9, 120.7   3.86 mV          4.83 mV
VSS  ``hold13949``                          BUFx2_ASAP7_75t_R    25.6, 120.7   3.80 mV          4.75 mV
VSS  ``place10068``                         BUFx2_ASAP7_75t_L    25.4, 120.7   3.75 mV          4.68 mV
===  =====================================  ===================  ============  ===============  =============

Activity
--------

The power comes from the testbench run ``test=workload``, which passed on the final netlist in
19,961 cycles of 1.0 ns, with activity on 365,784 pins and ports. The busiest units, by the toggle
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

.. image:: r16_ir_drop.png

VDD drop on the left and VSS rise on the right, at the workload's power, in 2 um squares with north
up. The colour runs from blue (0 mV) to red (4.01 mV), as in the bar below. White marks the bumps of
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

