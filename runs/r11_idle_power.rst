r11: idle clock power
=====================

The specification limits standard-cell power in the idle state to 15% of the power-virus
workload's, both at the typical corner. On run r11's final netlist with its extracted parasitics,
``make idle-power`` runs the testbench's ``idle`` run (6,050 cycles) and ``workload`` run (19,961
cycles) with Verilator, annotates 100% of the pins with their activity and reports power with
OpenSTA at TT. Idle draws 6.142 mW against 20.820 mW under the workload, or 29.5%, and 5.471 mW of
the idle power is clock power. The check now walks the clock network from the ``clk`` port, puts
each of its 5,004 cells into a section of the tree and sums their power (internal, switching and
leakage) in both runs. It fails when the sections leave more than 1% of the clock group's power
unclassified, or when the network lacks one of the three root gates.

Idle clock power by section
---------------------------

======================================  =====  =======  =============  ===========
Section                                 Cells  Idle mW  Share of idle  Workload mW
======================================  =====  =======  =============  ===========
Trunk, clock pin to the root gates      1      0.008    0.1%           0.008
Root gates                              3      0.002    0.0%           0.007
Ungated branch buffers                  247    2.519    46.0%          2.519
Leaf buffers of ungated registers       64     0.222    4.1%           0.222
Ungated leaf gates and their copies     1,298  0.508    9.3%           0.518
Delay buffers                           2,027  2.194    40.1%          3.132
Gated branches                          1,364  0.018    0.3%           3.415
Not classified                                 0.000    0.0%           0.000
Clock total                             5,004  5.471    100.0%         9.821
======================================  =====  =======  =============  ===========

Of the delay buffers' idle power, 2.175 mW lies on the ungated branch (1,076 cells), 0.012 mW
ahead of the root gates (5 cells) and 0.006 mW below them (946 cells).

Cause
-----

The root gates work: the datapath, write and configuration branches draw 0.018 mW in idle. What
runs is the ungated branch, and almost all of it feeds closed gates. The ungated branch clocks
1,298 leaf gates: 303 gates that synthesis inferred in the scheduler, buffer control, plan,
configuration parser and output stage, 989 copies that the clock tree stage makes so that each
gate clocks at most 16 registers within 24 um, and 6 copies for scan pin registers. A closed gate
still takes the clock at its ``CLK`` pin, so the tree that reaches these 1,298 pins (247 ``BUFx12``
buffers, 2.519 mW) and the delay chains that balance them (1,076 delay buffers, 2.175 mW, of which
939 are ``BUFx2`` cells in chains ahead of leaf gates) toggle on every cycle, as do the gates' own
clock pins (0.508 mW).
The 254 registers without any gate and their leaf buffers cost little.

The ungated branch buffers are the largest section and the delay buffers the second. Together
they draw 4.71 mW of the 5.47 mW, and both exist to bring an ungated clock to the leaf gates.
By unit, the scheduler, buffer control and plan take 4.87 mW of it:

============  =========  ==========  ============  =======  =======  =====  =======  =======  ==========
Unit          Ungated    Leaf gates  Registers     Branch   Leaf     Leaf   Delay    Ungated  Registers'
              registers  and copies  behind gates  buffers  buffers  gates  buffers  clock    own
============  =========  ==========  ============  =======  =======  =====  =======  =======  ==========
u_sched       6          565         3,427         1.108    0.014    0.214  1.054    2.390    0.008
u_buffer      6          355         1,920         0.590    0.013    0.148  0.588    1.339    0.008
u_plan        8          364         1,611         0.606    0.017    0.141  0.378    1.142    0.010
u_ingest      151        0           0             0.108    0.104    0.000  0.089    0.300    0.193
u_output      72         1           4             0.055    0.054    0.000  0.039    0.149    0.088
u_config      6          13          88            0.048    0.009    0.005  0.016    0.078    0.008
top           3          0           0             0.003    0.008    0.000  0.008    0.019    0.004
u_reset_sync  2          0           0             0.001    0.004    0.000  0.003    0.008    0.003
============  =========  ==========  ============  =======  =======  =====  =======  =======  ==========

Figures are in mW in idle. A clock cell's power is shared among units in proportion to the
registers below it. The registers' own power (mainly their clock pins) belongs to the register
group, outside the clock total. The correlator, derotator, estimator, matched filter, NCO, peak
search and reader are clocked only below the root gates and draw no ungated clock power.

To meet the limit, idle power must fall to 3.12 mW, by 3.02 mW. Moving the scheduler, buffer
control and plan gates below a root-level gate of their own, or leaving their inferred gates
uncopied and unbalanced, would address the 4.7 mW above. Neither has been tried, and the clock
tree stage (flow/cts.tcl) is unchanged.

Idle-to-full power
------------------

Standard-cell power on the final netlist with extracted parasitics at TT, with the SRAMs apart.
Dynamic power is internal and switching power together. The SRAM figures come from the abstract Liberty model of
``fakeram_256x128`` and are estimates.

==================================  =======  ===========  ==========
Part                                Idle mW  Workload mW  Idle share
==================================  =======  ===========  ==========
Clock tree and gates, dynamic       5.469    9.820        55.7%
Registers, dynamic                  0.377    4.237        8.9%
Logic, dynamic                      0.152    6.660        2.3%
Leakage                             0.143    0.105        136.8%
Standard cells                      6.142    20.820       29.5%
SRAMs (Liberty model)               1.117    18.509       6.0%
Total                               7.258    39.329       18.5%
==================================  =======  ===========  ==========

Sign-off's power check on the same database gives 20.5 mW of standard-cell power under the
workload (clock 9.61, registers 4.13, logic 6.77 mW) from its own activity run. For IR it counts
each SRAM at its Liberty power plus 6 mW of full access, 66.6 mW in all, which is why its total
(87.1 mW) differs from the 39.3 mW here.

Checked and not checked
-----------------------

The check failed, as before, on the 29.5% share. Its failing twin ran both broken inputs. A copy
of the database with the datapath's root gate renamed stops the check with ``the clock network
holds 2 of the root gates``. A copy with the three root gates held open fails on 55.1%, and its
breakdown then puts the gated branches first, at 3.833 mW of 10.883 mW, with nothing left
unclassified. Glitch power is left out, since the bench runs without cell delays. The breakdown
was made on r11's database alone. No change to the clock tree was built or measured here.
