Trial t25: the counter clear as an ECO with rectification, on run r21's rebuilt database
==========================================================================================

Trial t25 rebuilt release 1.1's final database with ``make`` in an empty build folder (commit
ace9346; release 1.1's sources, scripts and constraints are those of r21) and applied the counter
clear to it with ``make eco-final``, on the ECO scripts of commit 2853446. It is a development
run: the start and the ECO ran as two make invocations in one checkout, and the sign-off of the
ECO configuration has not run on it, so it is not the one-command release run.

Start
-----

``make eco-start-check`` on the rebuilt start:

::

  eco start: 255008 placed components in build/flow/6_final.def
  eco start: DEF checksum eccb8ff3ded72ed7d3c63a5494fc2af6cd5b6b570add97e33181784038b74809, run r21's eccb8ff3ded72ed7d3c63a5494fc2af6cd5b6b570add97e33181784038b74809
  eco start: the rebuilt start equals run r21's final database

The threshold-voltage repair of the rebuild read setup +9.3 ps at SS (``u_output.tid_q[1]_reg/D``)
and hold +1.0 ps at FF, r21's figures. The rebuild took about 3 h 32 min (11:51 to 15:23), 87 minutes of it in
detailed routing.

Netlist comparison with rectification
-------------------------------------

``flow/eco_netlist.py`` now looks for rectification points in the database's netlist before it
copies cones (Specification, "Counter clear as an ECO").

=============================================  =============================  ====================
Figure                                         t24 (cone copies only)         t25 (rectification)
=============================================  =============================  ====================
changed endpoints                              130 data, 48 enables, ``ctl``  the same
rectification points                           none                           2: 82 endpoints
new logic cells                                964                            300
new registers                                  31                             31
script time                                    (not recorded)                 4 min 26 s
=============================================  =============================  ====================

The first rectification point is the output unit's "no status request waiting" net (``_046310_``,
7 loads): given the clear, it gives ``send_status`` and ``pop`` their patched forms for the 78
output-unit endpoints with 5 cells, against 2,026 for copies of their cones. The second
(``net11443``, 2 loads) mends four endpoints with one cell against 41. The patched database's
netlist, simulated on 8,192 patterns, read its patched values at all 51,220 endpoints. The
seeded fault ``ECO_NETLIST_FAULT=drop-load`` was run on the synthesized start netlist in place of
the database's (not on the database's): it failed on 78 endpoints, as it must.

Patch stage (490 s on 8 threads)
--------------------------------

=====================================  ===========================================================
Step                                   Result
=====================================  ===========================================================
cells added, removed                   367 added (300 logic, 31 registers, 6 leaf gates, 2 fanout
                                       buffers, 26 hold cells, ties); 76 start cells removed;
                                       449 fill and decap cells under new cells
start cells moved or resized           0 and 0
gate enables                           5 gates take a new enable; 24 registers move to 6 new
                                       leaf gates
placed timing (estimates)              setup -26.0 ps at SS, hold -23.7 ps at FF
after setup repair and hold padding    setup +8.2 ps at SS, hold +0.2 ps at FF (placement
                                       estimates for new nets, r21's extraction for the rest)
``m_axis_tready`` paths                worst +10.6 ps at SS, to ``u_output.tid_q[1]_reg``
                                       (``build/eco/7_1_patch.tready.rpt``)
nets to route                          565 of 107,377 (0.53%), 198 of them lost their wires
=====================================  ===========================================================

The setup report between setup repair and hold padding read -34.2 ps; the padding round
estimates the parasitics again, and the figure after it, +8.2 ps, is the stage's last. The
``[frozen]`` except list of ``signoff/lisboa_acq_eco.toml`` now names the 76 removed cells
(``make eco-frozen``; ``make eco-frozen-check`` passes).

Detailed route and finish
-------------------------

The route's first attempt took the wires off the six nets of ``flow/eco_unwire.txt`` and did not
stop on DRT-1231; it ended with no violation in 3,690 s on 14 threads, 40.2 GB at peak. Its first
iteration still visits the whole die:

==========  ==========
Iteration   Violations
==========  ==========
0           4,853
1           830
2           663
3           114
4           17
5 to 7      5, 1, 1
8           0
==========  ==========

Extraction, the threshold-voltage repair (981 s), the router's last violations (none) and finish
(340 s) followed. ``make eco-final`` took 5,883 s from the start database to GDS, the netlist
comparison included, against the 60-minute target.

========================================  ==========================================================
Timing of the routed ECO                  Figure
========================================  ==========================================================
setup at SS before the repair             -280.8 ps (both corners loaded)
setup at SS alone after it                -186.3 ps, ``m_axis_tready`` to ``u_output.tid_q[0]_reg/D``
hold at FF alone                          -26.6 ps, ``u_output.clear_q_reg/SI``
hold at SS, test pins free                -46.1 ps, ``u_buffer.slot_valid_q[3][1]_reg`` to
                                          ``u_output.clear_q_reg`` (shift path)
========================================  ==========================================================

The placement estimates (+8.2 ps) did not hold on the routed wires. The worst path runs from
``m_axis_tready`` through the start's ``send_status`` logic into the copied ``tid_q`` cone, where
a new NOR2x1 drives 13.9 fF (54.9 ps) into a new OR4x1 that drives 12.9 fF (116.2 ps): new cells
of drive strength 1, as synthesis chose them, on long wires between cells that the patch placed
apart. The plan's refusal count (-125.1 ps) shows the second cause: the start's OR3x1 ``_108771_``
drives new loads as well as its own, 27.0 fF with a 232 ps slew. Setup repair at the patch stage
ran on placement estimates and could not see either.

Equivalence
-----------

Sign-off's equivalence check, run with ``--only equiv`` on the patch stage's database (its
netlist is the ECO database's, without the route's changes), failed on 15 registers:

* ``u_config.count_bad_q[0..11]_reg`` and the new ``u_config.bad_step_q_reg``: a type-5 header
  is no longer bad, which the random simulation did not meet, since it needs the 16-bit marker as
  well as the type; the patch kept the start's bad-packet net.
* ``u_sched.context_step_q[8][20]_reg``, which reads ``u_sched.context_step_q[4][23]_reg``: that
  register is one of the 23 that synthesis of the patched RTL merged under another name of its
  group (``u_sched.seg_step_q[22]_reg``), and the check found no partner for it.

Fixes, not yet run through an ECO: the patch stage now gives the 23 merged registers the patched
netlist's names at its end (the except list names their start names), and
``flow/eco_forced.txt`` lists the 13 ``u_config`` registers of the first cause, whose cones
``flow/eco_netlist.py`` now copies cell for cell down to registers and ports (359 new logic cells
on r21's database in place of 300; not placed or routed).

Sign-off of the ECO database
----------------------------

``make eco-signoff-run`` (``signoff run signoff/lisboa_acq_eco.toml``) on the t25 ECO database,
at commit 58b4229 with the ECO database of the scripts of 2853446, ended
``SIGNOFF FAIL lisboa_acq_eco (not signed off): 24 passed; failed: gatesim, equiv, rtl, slack,
clocks, electrical, record; not applicable: antenna, rebuilt, levels``:

===========  =========  ==================================================================================
Check        Verdict    Finding
===========  =========  ==================================================================================
lock         pass
design       pass       14 of 14
bench        pass       15 of 15, the patched RTL
coverage     pass       lines 100.0%, branches 99.8%, the design's own bench
mutants      pass       2 of 2
size         pass
structure    pass       6 of 6
crossings    pass       5 of 5
placement    pass       4 of 4
macros       pass       7 of 7
grid         pass       7 of 7
parasitics   pass
corners      pass       11 of 11
power        pass
lvs          pass       7 of 7
drc          pass       3 of 3
ir           pass       2 of 2
sdc          pass       22 of 22
constrained  pass       19 of 19
exceptions   pass       3 of 3
frozen       pass       6 of 6: ports, pins, pin order, outline and placement kept, the 76 removed cells
                        under except
goals        pass       6 of 6: nets rerouted 951 (at most 2,148), die outline, latency, throughput
faults       pass       1 of 1: the bench fails with type 5 changed to 9
routing      pass       6 of 6
equiv        fail       the same 15 registers as on the patch database
rtl          fail       13 registers' next states differ from the RTL: ``u_config.bad_step_q`` and
                        ``u_config.count_bad_q[0..11]``, the same cause
record       fail       no row of ``runs/signoff.csv`` for the ECO configuration; a development run is
                        not recorded
gatesim      fail       19 of 24: the final netlist fails the five runs with clearing requests (idle, reset,
                        config_errors, backpressure, counter_wrap); in idle the clearing beat reads bad 2
                        for 1 at cycle 5418, the type-5 header counted as bad, the equivalence finding
slack        fail       setup -186.3 ps at SS (67 endpoints), -16.0 ps at TT; hold -46.1 ps at SS, -32.8 ps
                        at TT and -26.6 ps at FF, ``u_buffer.slot_valid_q[3][1]_reg`` to
                        ``u_output.clear_q_reg/SI``
electrical   fail       slew at SS on 23 pins, worst ``u_config.count_refused_q[1]_reg/D`` 0.405 ns and
                        ``eco__134076_/Y`` 0.393 ns against 0.32 ns
clocks       fail       port skew at SS: ``u_output.clear_q_reg/CLK`` 60.1 ps from the mean against 50 ps
                        (it captures from ``m_axis_tready``); clock slew at TT 115.2 ps at
                        ``u_output.status_flag_q[5]_reg/CLK``, 30 pins over 60 ps
===========  =========  ==================================================================================

Sign-off's frozen figures: 367 cells added, 76 removed, 0 moved, 300 resized. The patch stage
counted no start cell resized, and the threshold-voltage repair after routing reported 232 flavor
swaps in its rounds; where the check's 300 comes from is not yet read from its report.

The clock findings come from the way the new registers join the tree: each hangs on the leaf
driver of its nearest start register, which can lie far from where the patch placed it, and one
leaf driver then drives a long wire. The registers need a leaf driver of their own beside them,
or their placement needs to follow the leaf that clocks them.

Trial t26: the patch stage again, with the equivalence fixes
------------------------------------------------------------

Trial t26 ran only the patch stage (``make ECO_DIR=build/eco2 build/eco2/7_1_patch.odb``) on the
same rebuilt start, with the ECO scripts of commit c20c694: the merged registers renamed, the
cones of ``flow/eco_forced.txt`` copied cell for cell, and their gate enables too. Sign-off's
equivalence check, run alone on its patch-stage database (``signoff run --only equiv`` on a copy
of the ECO configuration pointed at it), passed 6 of 6 items; on the scripts of 3dfa9b7, without
the enables, it had still failed on the 12 bad-packet counters while the step register and the
merged register passed.

=====================================  ===========================================================
Figure                                 t26 patch stage
=====================================  ===========================================================
new logic cells                        361 (2 rectification points, 13 registers copied cell for
                                       cell)
cells added, removed, renamed          435 added, 95 removed, 23 merged registers renamed; 0 moved
                                       or resized
placed timing (estimates)              setup +8.7 ps at SS, hold +1.0 ps at FF after repair
nets to route                          663 of 107,426 (0.62%)
stage time                             625 s on 8 threads
=====================================  ===========================================================

The ``[frozen]`` except list now names the 118 start cells of this patch stage (95 removed, 23
renamed). t26 was not routed; the routed timing, slew and clock findings of t25 are expected to
repeat on it, since their causes are not yet addressed.
