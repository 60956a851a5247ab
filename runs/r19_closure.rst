Run r19: the control gate routed
================================

Run r19 is ``make signoff HANDOFF_RUN=r19 SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit
f85d2be, in one invocation from an empty build folder. It is the first routed run with the
``ctl`` root gate. A run r18 on commit 84a9a9a was stopped at its clock tree, because CI on that
commit failed the floorplan check on chains of 942 to 1,035 flops (fixed in f85d2be).

Its sign-off run ended ``SIGNOFF FAIL lisboa_acq (not signed off): 25 passed; failed: slack,
electrical`` (r19_signoff_excerpt.txt), and ``make signoff``'s summary listed 23 steps passed and
2 failed, the sign-off run and the own port-skew check. Idle power passed for the first time.

Stages
------

- clock tree (702 s): the ``ctl`` branch at 540.5 ps against the ungated branch at 538.9 ps
  after two ``BUFx4`` and one ``BUFx2``, the ``wr`` scan sub-branch's latest leaf at 556.8 ps
  against 548.8 ps (608.3 ps in trial t23), setup -8.6 ps and hold +7.3 ps after its repair,
  100,421 cells;
- global routing (1,669 s), no overflow::

    fanout: 527 buffers on nets over 24 loads made BUFx6f
    scan hold: round 1, 4554 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 4459 padded
    timing: global route repaired setup WNS 4.4 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF

- detailed routing (2,342 s, 36 min 28 s in the router on 14 threads, 39,392 MB at peak), no
  violation left;
- threshold-voltage repair (331 s): 8 swaps, setup +6.1 ps at SS alone, hold -7.2 ps at FF alone
  on ``u_config.coef_ref0[36]_reg/SI``;
- flow 5,997 s to GDS, beside CI and trial sessions.

Misses and their causes
-----------------------

========================  ===========================================  ==========================
Check                     r19                                          Fix (commit)
========================  ===========================================  ==========================
Hold at FF (sign-off)     -7.2 ps, ``u_ingest.beat_data_q[50]_reg/QN``  leaf gate flavors in the
                          to ``u_config.coef_ref0[36]_reg/SI``, and    threshold-voltage repair
                          -2.4 ps on ``coef_ref1[41]``; 2 of 33,957    (ee87475)
                          endpoints
Slew at SS (sign-off)     0.329 ns against 0.32 ns on 11 pins of one   BUFx12f on nets of more
                          net, ``net21605``, driven by an LVT BUFx6f   than 32 loads at global
                          on 40 loads                                  routing (8a80cdb)
``s_axis`` port skew      30.1 ps from the register mean at SS on the  west branch aimed 8 ps
(own check, final views)  final views against 30 ps; the earliest      later at the tree
                          register ``u_ingest.beat_data_q[7]`` at      (8a80cdb)
                          467.0 ps, the mean 497.1 ps
========================  ===========================================  ==========================

Both hold paths run from the west port branch into the ``cfg`` branch, 40 ps apart at FF, with no
logic between. Global routing's hold cells had judged them on estimated wires. The registers are
RVT scan flops, whose LVT and SLVT flavors read worse (-7.4 and -8.6 ps), so the fix clocks the
capture group earlier: on r19's routed database, in a scratch session, the repair gives leaf
gate ``_152964_`` the SLVT flavor and ``_152965_`` and ``_152963__clone_1`` the LVT one, and
reads hold +1.5 ps at FF and setup +5.9 ps at SS alone, with no wire changed.

The same net at SS alone read 0.318 ns with an SLVT BUFx6f. The rule at global routing makes 251
buffers BUFx12f on r19's global-route database, where r14's wires read 0.159 ns for a BUFx12f on
40 loads.

The west branch moves earlier against the register mean between the tree and the final views:
the earliest ``s_axis`` register lay 6.0 ps before the mean after r19's tree and 30.1 ps on its
final views (run r16: 6.2 and 28.9 ps). The east branch moved 7 to 10 ps less. Aiming the west
branch 8 ps later leaves the group within about 25 ps of the mean after the tree, under the same
budget.

Passed
------

Sign-off: clocks (10 of 10), gatesim (24 of 24), rtl (7 of 7), equivalence, crossings, coverage,
mutants, LVS, DRC, routing, grid, IR, power and the goals. Own checks: floorplan (chains of 983 or
984 flops), utilization, SLVT (1.3%), scan shift, four-state on the netlist and the RTL, IR
report (4.07 mV worst at the workload, 5.09 mV at 1.25 times, limit 21.0 mV), the hand-off views
and their check, and idle power::

    idle_power: | clock tree and gates, dynamic | 0.790 | 5.573 | 14.2% |
    idle_power: | standard cells | 1.468 | 17.486 | 8.4% |
    idle_power: idle standard-cell power 8.4% of the workload's, limit 15%, parasitics read from build/flow/6_final.spef

Figures (runs/signoff.csv of the clone): setup +6.1 ps at SS, hold -7.2 ps at FF, power 83.85 mW,
105,813 cells, 15,252.6 um2, wire 682,310 um, 86,860 cells after synthesis, latency 103 cycles,
throughput 496 Msymbol/s.
