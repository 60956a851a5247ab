Trial t24: the counter clear as an ECO on run r21's database
==========================================================

Trial t24 applied the counter clear (configuration packet type 5) to run r21's final database,
release 1.1's, which ``make`` rebuilds from this repository as the ECO's start (the DEF checksum
of r21 is in ``runs/r21_final_def.sha256``). It ran the ECO stages of ``flow/eco.mk`` with
``START_DIR`` at r21's flow folder and ``ECO_DIR`` in a scratch folder, on the patch of
``eco/rtl.patch``, with the ECO scripts of commit 6b9a9c6 (the padding of the next commit was
tried on a second placement only). It is a development run: its stages ran as separate make invocations while
the scripts were corrected, as recorded below, so it is not the one-command release run.

Netlist comparison
------------------

The first comparison took each register's input cone by its structure, with registers and ports
by name. Flat resynthesis of the patched RTL restructured logic far from the change, and 18,792
endpoints differed, among them 1,392 clock enables and 1,317 next states of ``u_corr.line``,
which the patch does not touch. Synthesis had also merged 23 pairs of equal registers under the
other name of each pair (``u_mf.partial``, ``u_sched.context_step_q``, ``u_corr.index_q`` against
``u_corr.window_offset``). ``flow/eco_netlist.py`` therefore compares cones by simulation on
shared random register values and matches merged registers by their next state, a group at a
time where a register reads itself. The same synthesis of the unpatched RTL repeats r21's netlist
byte for byte, so the differences come from the patch alone.

============================================  =========  ==========
Figure                                        Structure  Simulation
============================================  =========  ==========
changed endpoints                             18,792     130 data pins, 48 clock enables, ``ctl`` enable
merged registers matched                      0          23 of 23
new cells to copy                             (not run)  1,158, then 964 with complemented nets taken
============================================  =========  ==========

The 964 new cells are 754 for the 64 ``tdata_q`` next states (the output queue's 16-entry read
multiplexer, which the new send select restructures), 114 for the request flags, and the rest for
the counters, ``tid_q``, ``tuser_q``, ``tlast_q``, the queue count and the enables. The four
gate groups whose enable changed (``count_bad``, ``count_refused_coef``, ``queue_read_q``,
``status_pending_q``) take it on their five gates. ``count_refused_plan`` and ``count_dropped``
leave groups that they shared with their event registers, so they get six new leaf gates beside
the gates that clocked them.

Patch stage
-----------

=====================================  ===========================================================
Step                                   Result
=====================================  ===========================================================
cells added, removed                   1,031 added (964 logic, 31 registers, 6 leaf gates, 20 hold
                                       cells, 10 ties and inverters); 705 start cells removed, the
                                       replaced cones and 5 leaf gates left without registers;
                                       1,087 fill and decap cells under new cells
start cells moved or resized           0 and 0
placed timing                          setup -37.4 ps at SS, hold -51.9 ps at FF
after setup repair and hold padding    setup -7.1 ps at SS, hold +1.0 ps at FF (placement
                                       estimates for new nets, r21's extraction for the rest)
nets to route                          2,055 of 107,412 (1.91%)
stage time                             336 to 389 s on 8 threads
=====================================  ===========================================================

The worst setup paths after the patch were the plan's and the buffer's counters
(``u_buffer.count_dropped_q[1]_reg``, -37.4 ps at placement), whose 17-input drop count and
adder are start cells that the patch may not resize. Their capture clock is a new leaf gate
beside the old one, on the same branch net. The ``m_axis_tready`` paths to the pin registers
(``u_output.tlast_q_reg`` -21.9 ps at placement, ``tid_q[1]`` -3.3 ps) met once the new cells
took the SLVT flavor.

Corrections found on the way
----------------------------

* ``repair_design`` with the start cells dont_touch stopped (RSZ-3006, no buffer in front of a
  dont_touch load), and ``repair_timing -hold`` stopped on a new register's output (RSZ-3009).
  Setup is repaired with ``repair_timing`` alone, and hold by one hold cell in front of each new
  or spliced register's D or SI pin.
* New cells connected at the driver pin of a signal whose loads repair had moved behind buffers
  gave a 400 ps stage (``_109391_``, a NAND2x1). Each input of a new cell now takes the nearest
  net of its signal's buffer tree: 591 inputs moved, and placed setup went from -165.1 to
  -52.7 ps.
* The first route stopped with DRT-0222 on the outputs of five leaf gates whose registers all
  moved to new gates. Such gates are now removed with the dead cones.
* Destroying the wires of every net within 2 um of a changed cell listed 8,837 nets (8.2%). Only
  the changed nets lose their wires now.
* Fill placed afresh after the patch put decap cells under the start's M1 wires. The start's fill
  and decap cells are now put back where no new cell lies. The router's violation count in its
  first iteration did not change with this (2,677 and 2,657 at 30%).

Detailed route
--------------

Each route attempt stopped with DRT-1231 on a scan pin of a net that the patch did not touch, 10
to 158 um from the nearest new cell, and the next attempt started with that net's wires taken
off:

=======  ================================================  ====================  ==========  =========
Attempt  Pin without an access point                       Stopped               Wall time   Peak RSS
=======  ================================================  ====================  ==========  =========
1        ``u_ingest.beat_data_q[0]_reg/SE``,               iteration 0, at 20%   5 min 15    39.8 GB
         ``u_buffer.slot_tick_q[8][43]_reg/SE``
2        ``u_corr.corr_sums[141]_reg/SE``                  iteration 0, at 70%   11 min 25   40.0 GB
3        ``u_reader.report_phase[19]_reg/SE``              iteration 0, at 90%   15 min 00   40.0 GB
4        ``u_sched.context_correlated_q[1]_reg/SI``        iteration 2           31 min 28   40.5 GB
5        ``u_sched.record_tick_q[8][13]_reg/SE``           iteration 2           29 min 16   40.4 GB
6        none; ended with 2 violations                     after 17 iterations   98 min 46   40.4 GB
=======  ================================================  ====================  ==========  =========

A detailed route of r21's final database without any change, on 6 threads, stopped on
``u_ingest.beat_data_q[0]_reg/SE`` too, in its first iteration. The stop is therefore the
router's, on rerouting the released database, and not the patch's. The six pins are listed in
``flow/eco_unwire.txt``, and the route stage takes their nets' wires off before its first
attempt. The pin access of r21's database in a session of its own gave every one of its 364,538
connected pins a preferred access point, so the list cannot be read from the database in
advance.

The sixth attempt's violations fell from 9,119 after the first iteration to 2,329, 1,694, 980,
731, 493, 403, 360 and 341, and more slowly after that. The full route of r21 went from 21,744 to
0 in five iterations. Two violations were left: a short on M2 between ``net7309`` and
``net17318`` at (220.28, 28.22) um and a spacing of ``eco__046867_`` to VSS on M4, both in the
cluster of new cells south-east of the output unit (runs/t24_patch_marked.png). The stage
``flow/eco_drc_repair.tcl`` that routes such nets again on the routed database is written and
was not run.

A second placement of the patch with one free site beside each new logic cell (the padding in
``flow/eco_patch.tcl``) gave the same placed timing (setup -4.6 ps after repair, hold +1.0 ps)
and 2,639 violations at 30% of its first route iteration against 2,657, so the spread did not
change the router's start. Its route was stopped there.

Routed timing
-------------

On the routed wires the ECO misses setup at SS by far more than the placement estimates said:

==================================  ==========  =================================
Stage                               Setup (SS)  Hold (FF)
==================================  ==========  =================================
after the patch stage (estimates)   -7.1 ps     +1.0 ps
routed, extracted                   -138.6 ps   +0.9 ps
after the threshold-voltage repair  -138.7 ps   +0.9 ps (98 cells changed flavor)
==================================  ==========  =================================

The threshold-voltage repair listed 68 capture registers that miss setup at SS, all of them the
output unit's pin and queue registers behind the new cones::

  vt eco: at SS alone u_output.tlast_q_reg/D misses setup by 141.9 ps, its register may go faster
  vt eco: at SS alone u_output.tdata_q[59]_reg/D misses setup by 123.3 ps, its register may go faster
  vt eco: at SS alone u_output.queue_count_q[4]_reg/D misses setup by 120.9 ps, its register may go faster
  vt eco: at SS alone u_output.tuser_q[0]_reg/D misses setup by 114.2 ps, its register may go faster
  vt eco: at SS alone u_output.tid_q[1]_reg/D misses setup by 83.0 ps, its register may go faster

The paths are those of the 754 new cells of the ``tdata_q`` cones and the send select, which
sit packed south-east of the output unit, where the route detoured. The estimate of the patch
stage saw them within 7 ps. The fix is in the patch, not in routing: its cone of the 64
``tdata_q`` next states copies the output queue's whole read multiplexer, because no net of the
start netlist carries the patched select, where a hand edit would gate the one select net of the
start with ``clear_q``.

The ECO's stages took 389 s for the patch, 191 minutes for the six route attempts, 39 s for
extraction, 427 s for the threshold-voltage repair and 145 s to finish (GDS), about 208 minutes
from the start database to GDS against the target of 60.

Partial sign-off
----------------

``signoff run signoff/lisboa_acq_eco.toml --only
lock,design,frozen,equiv,structure,crossings,slack,electrical,clocks,goals`` on t24's ECO
database, with the patched copy's sources:

===========  ======================  =====================================================================
Check        Result                  Cause
===========  ======================  =====================================================================
lock         pass, 2 of 2
design       pass, 14 of 14
structure    pass, 6 of 6
crossings    pass, 5 of 5
frozen       fail, 5 of 6            placement kept except the 705 listed cells; the 1,087 fill names in
                                     the except list match no change, since the check does not count fill
equiv        fail, 5 of 6            62 of 15,822 registers' next states differ from the patched netlist:
                                     the four counters and their steps, ``status_clear_request``, the
                                     output unit's pin, queue and request registers
electrical   fail, 9 of 13           slew on 138 pins at SS, worst 0.546 ns at ``eco__110141_/B``: new
                                     cells drive their nets unrepaired
slack        fail, 37 of 42          setup -131.1 ps at SS (``m_axis_tready`` to
                                     ``u_output.tlast_q_reg/D``, 61 endpoints); hold -4.8 ps at SS and
                                     -1.5 ps at TT on scan inputs of new registers
===========  ======================  =====================================================================

The equivalence failure has one certain cause in ``flow/eco_netlist.py``. A net whose simulated
values were all 0 or all 1 was taken as a constant, and a net that is rarely 1 is such a net:
``status_clear_request``'s next state, which needs the 16-bit marker and type 5 at once, was tied
low, and the clear never reached the counters. The script now takes as constants only literal
constants and tie cells. The same blindness weakens the comparison itself: a register whose next
state changes only under so rare a condition (a type-5 header) is taken as unchanged. The
comparison needs a formal confirmation of the endpoints that it takes as unchanged, or the
registers of the changed modules as candidates, before it can be trusted without sign-off's
equivalence check. Neither is written. The except list now leaves fill out (``fill`` lines of the
patch stage's report). Hold on the new registers' scan inputs was padded at FF only, and new nets
were not repaired for slew.

What was not run
----------------

The decks, power, IR, gate-level runs, coverage, mutants and faults of the ECO configuration
were not run on t24's database, nor the own checks of the ECO in the patched copy, the ECO's
hand-off views, or ``make eco-signoff`` from a clean clone. None of the corrections above has run
through the ECO again.
