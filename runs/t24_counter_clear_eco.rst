Trial t24: the counter clear as an ECO on run r21's database
==========================================================

Trial t24 applied the counter clear (configuration packet type 5) to run r21's final database,
release 1.1's, which ``make`` rebuilds from this repository as the ECO's start (the DEF checksum
of r21 is in ``runs/r21_final_def.sha256``). It ran the ECO stages of ``flow/eco.mk`` with
``START_DIR`` at r21's flow folder and ``ECO_DIR`` in a scratch folder, on the patch of
``eco/rtl.patch``. It is a development run: its stages ran as separate make invocations while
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

Each route attempt stopped with DRT-1231 on a pin of a net that the patch did not touch, 10 to
158 um from the nearest new cell:

=======  ================================================  ==========================
Attempt  Pins without an access point                      Stopped
=======  ================================================  ==========================
1        ``u_ingest.beat_data_q[0]_reg/SE``,               iteration 0, at 20%
         ``u_buffer.slot_tick_q[8][43]_reg/SE``
2        ``u_corr.corr_sums[141]_reg/SE``                  iteration 0, at 70%
3        ``u_reader.report_phase[19]_reg/SE``              iteration 0, at 90%
4        ``u_sched.context_correlated_q[1]_reg/SI``        iteration 2
=======  ================================================  ==========================

A detailed route of r21's final database without any change, on 6 threads, stopped on
``u_ingest.beat_data_q[0]_reg/SE`` too, in its first iteration. The stop is therefore the
router's, on rerouting the released database, and not the patch's. ``flow/eco_unwire.txt`` lists
the five pins, whose nets lose their wires before the first attempt.
