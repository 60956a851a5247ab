r12: idle and full-load power
=============================

``make idle-power`` ran inside run r12's ``make signoff`` on the final netlist with its extracted
parasitics (``build/flow/6_final.spef``), at TT. It simulates the testbench's ``idle`` run
(about 6,000 cycles of noise with no plan entry) and ``workload`` run (the power virus, 19,961
cycles) on that netlist with Verilator, annotates the activity and reports power with OpenSTA.
The SRAM figures come from the abstract Liberty model of ``fakeram_256x128`` and are estimates.

Idle-to-full split
------------------

==================================  =======  ===========  ==========  ===================
Part                                Idle mW  Workload mW  Idle share  r11 idle / workload
==================================  =======  ===========  ==========  ===================
Clock tree and gates, dynamic       2.404    5.613        42.8%       5.469 / 9.820
Registers, dynamic                  0.383    5.019        7.6%        0.377 / 4.237
Logic, dynamic                      0.165    6.797        2.4%        0.152 / 6.660
Leakage                             0.135    0.097        138.7%      0.143 / 0.105
Standard cells                      3.086    17.525       17.6%       6.142 / 20.820
SRAMs (Liberty model)               1.117    18.509       6.0%        1.117 / 18.509
Total                               4.203    36.033       11.7%       7.258 / 39.329
==================================  =======  ===========  ==========  ===================

The specification limits standard-cell idle power to 15% of the workload's. r12 draws 17.6%, so
the check fails (r11: 29.5%).

Idle clock power by section
---------------------------

======================================  =====  =======  =============  ===========
Section                                 Cells  Idle mW  Share of idle  Workload mW
======================================  =====  =======  =============  ===========
Trunk, clock pin to the root gates      10     0.066    2.7%           0.066
Root gates                              3      0.002    0.1%           0.006
Ungated branch buffers                  114    1.680    69.9%          1.680
Leaf buffers of ungated registers       37     0.200    8.3%           0.200
Ungated leaf gates and their copies     723    0.288    12.0%          0.296
Delay buffers                           106    0.153    6.4%           0.161
Gated branches                          934    0.016    0.7%           3.204
Clock total                             1,927  2.405    100.0%         5.614
======================================  =====  =======  =============  ===========

Balancing at the branch roots took the delay buffers from 2,027 cells and 2.194 mW (r11) to 106
cells and 0.153 mW. What runs in idle is now the ungated branch's tree (1.680 mW), which reaches
the 723 leaf gates of the scheduler, buffer control and plan (``u_sched`` 0.857 mW, ``u_buffer``
0.524 mW, ``u_plan`` 0.465 mW of ungated clock). Trial t15 (``t15_idle_power.rst``) kept each
of those gates whole with buffers below it and reached 12.7% on r12's placement, but lost setup
(-19.4 ps) and port skew, so it is not in the flow. A root-level gate for the scheduler's
per-carrier state is the next candidate. It is an RTL change and was not tried.

Not checked
-----------

Glitch power is left out, since the benches run without cell delays. The broken-input twin
(``make idle-power-bad``) ran in the same ``make signoff``: a copy with a root gate renamed stopped the check with ``the clock network holds 2 of the root gates``, and a copy with the three root gates held open failed on 45.7%.
