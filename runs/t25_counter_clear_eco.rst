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

Detailed route
--------------

The route's first attempt took the wires off the six nets of ``flow/eco_unwire.txt`` and did not
stop on DRT-1231. Its first iteration still visits the whole die:

==========  ==========
Iteration   Violations
==========  ==========
0           4,853
1           830
2           663
==========  ==========

It was still running at the time of this record, about 50 minutes after it started; the stages
after it (extraction, threshold-voltage repair, the router's last violations, finish) and the
ECO's sign-off have not run on t25.

The placed patch is in ``t25_patch_marked.png`` (the patch stage's database, new cells in
magenta): one small cluster east of the die's centre beside the output unit and the counters,
where t24's copied read multiplexer covered a larger area south-east of it.
