r11: power-virus IR drop
========================

Written by scripts/ir_report.sh from the sign-off folder build/signoff/lisboa_acq. Edit the script,
not this file.

Sign-off solves the static drop of the supply grid once for VDD and once for VSS at the power of the
power-virus workload, the testbench run ``test=workload`` in mode ``func`` at corner TT. The bumps
are the only sources: the solve holds 84 VDD and 84 VSS feed points on M9 (1.6 um squares) at their
potential, which form 10 VDD and 10 VSS bumps. The solved power is 87.1 mW, 20.5 mW in standard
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
VDD  3.75 mV (0.54%)  4.68 mV (0.67%)  16.32 mV  1.55 mV
VSS  4.50 mV (0.64%)  5.63 mV (0.80%)  15.37 mV  1.61 mV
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
VDD  160, 140  4.50 mV              16.50 mV  SRAM g_bank[5]
VSS  20, 130   5.63 mV              15.37 mV  u_derotator registers and u_reader registers
VSS  50, 160   5.01 mV              15.99 mV  u_reader registers and u_buffer registers
VSS  80, 140   5.01 mV              15.99 mV  SRAM g_bank[2]
===  ========  ===================  ========  ============================================

The worst VDD square, at (110, 140) um, holds SRAM g_bank[3], and its worst point lies 28 um from
the centre of the nearest VDD bump. The worst VSS square, at (20, 130) um, holds u_derotator
registers and u_reader registers, and its worst point lies 37 um from the centre of the nearest VSS
bump. The SRAM row sees at most 5.01 mV at 1.25 times the power, 15.99 mV inside the limit. The
correlator (u_corr registers) sees at most 3.60 mV at 1.25 times the power, 17.40 mV inside the
limit.

The worst drop at the SRAMs and at each unit's registers, at 1.25 times the power:

===================  =========  =================  =======  =======  ========
Region               Instances  Median place (um)  VDD      VSS      Margin
===================  =========  =================  =======  =======  ========
SRAM row (8 macros)  8          123, 147           4.68 mV  5.01 mV  15.99 mV
u_derotator          198        60, 102            3.48 mV  4.98 mV  16.02 mV
u_buffer             2518       162, 48            4.20 mV  4.45 mV  16.55 mV
u_reader             917        138, 103           4.11 mV  4.38 mV  16.62 mV
u_nco                129        103, 98            4.06 mV  4.12 mV  16.88 mV
u_ingest             151        2, 52              2.59 mV  3.99 mV  17.01 mV
u_mf                 888        40, 81             3.27 mV  3.86 mV  17.14 mV
u_corr               2736       80, 43             3.45 mV  3.60 mV  17.40 mV
u_sched              3433       202, 72            2.91 mV  3.34 mV  17.66 mV
u_peak               801        104, 71            2.95 mV  2.98 mV  18.02 mV
u_estimator          265        212, 90            2.61 mV  2.56 mV  18.39 mV
u_config             318        29, 37             2.57 mV  1.95 mV  18.43 mV
u_output             1002       229, 43            1.97 mV  2.32 mV  18.68 mV
u_plan               1619       137, 19            1.74 mV  2.24 mV  18.76 mV
top                  3          81, 35             2.02 mV  1.92 mV  18.98 mV
u_reset_sync         2          122, 2             1.44 mV  1.94 mV  19.06 mV
===================  =========  =================  =======  =======  ========

Worst instances
---------------

The instances with the worst drop, leaving out fill, tap and decoupling cells:

===  ==========================================  ===================  ============  ===============  =============
Net  Instance                                    Cell                 At (um)       At the workload  At 1.25 times
===  ==========================================  ===================  ============  ===============  =============
VDD  ``u_buffer.g_bank[3].u_bank.u_macro``       fakeram_256x128      114.8, 147.1  3.75 mV          4.68 mV
VDD  ``u_buffer.g_bank[2].u_bank.u_macro``       fakeram_256x128      84.0, 147.1   3.72 mV          4.65 mV
VDD  ``u_buffer.g_bank[5].u_bank.u_macro``       fakeram_256x128      162.2, 147.1  3.60 mV          4.50 mV
VDD  ``clkbuf_3_6_0_clock_main_u_gate_wr_clk``   BUFx12_ASAP7_75t_R   142.4, 152.8  3.50 mV          4.38 mV
VDD  ``wire13066``                               BUFx4f_ASAP7_75t_R   94.8, 147.4   3.49 mV          4.36 mV
VDD  ``wire13039``                               BUFx12f_ASAP7_75t_R  99.4, 157.1   3.43 mV          4.28 mV
VSS  ``wire13036``                               BUFx24_ASAP7_75t_R   25.3, 133.1   4.50 mV          5.63 mV
VSS  ``max_length13069``                         BUFx3_ASAP7_75t_R    56.6, 169.8   4.01 mV          5.01 mV
VSS  ``u_buffer.g_bank[2].u_bank.u_macro``       fakeram_256x128      84.0, 147.1   4.01 mV          5.01 mV
VSS  ``u_derotator.product[4][15]_reg``          SDFHx1_ASAP7_75t_R   24.5, 133.1   3.99 mV          4.98 mV
VSS  ``u_buffer.g_bank[1].u_bank.u_macro``       fakeram_256x128      67.3, 147.1   3.96 mV          4.95 mV
VSS  ``clkbuf_4_7__f_clock_main_u_gate_wr_clk``  BUFx12_ASAP7_75t_R   56.4, 169.8   3.89 mV          4.86 mV
===  ==========================================  ===================  ============  ===============  =============

Activity
--------

The power comes from the testbench run ``test=workload``, which passed on the final netlist in
19,961 cycles of 1.0 ns, with activity on 356,867 pins and ports. The busiest units, by the toggle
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
u_output     1002       0.025                                  11%
u_buffer     2518       0.019                                  20%
===========  =========  =====================================  ==============

Drop map
--------

.. image:: r11_ir_drop.png

VDD drop on the left and VSS rise on the right, at the workload's power, in 2 um squares with north
up. The colour runs from blue (0 mV) to red (4.50 mV), as in the bar below. White marks the bumps of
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

