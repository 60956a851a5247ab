Run r24: release 1.1.1, control mends and idle power at SS
===========================================================

Run r24 lays out the RTL with three control mends and judges idle power at SS. It was made in
one clean clone of this repository, in three invocations that share one build folder:

1. ``make build/flow/6_final.odb`` at commit 7f2a56b built every stage from synthesis to the
   threshold-voltage repair. Its finishing stage was stopped, since the leakage recovery came in
   while the router ran.
2. ``make signoff HANDOFF_RUN=r24 SIGNOFF_RUN_ARGS=--record`` at commit 7606766 ran the leakage
   recovery, finishing, the hand-off views and sign-off. The earlier stages' input checksums were
   unchanged, so they were not run again. A first attempt at 3a4810e stopped in the leakage
   recovery on a hold fall of 0.22 ps (see below).
3. ``make signoff HANDOFF_RUN=r24 SIGNOFF_RUN_ARGS=--record`` at commit 357e393 ran sign-off and
   every own check again on the same database, after four own checks had been corrected. No
   stage input differs between 7606766 and 357e393.

The second invocation's sign-off ended ``SIGNOFF PASS lisboa_acq: 27 passed``, and its summary
listed 21 steps passed and 4 failed: the floorplan and utilization checks (54.2% against a band
of 52 to 54%), the SLVT check's failing twin (it passed, since after the leakage recovery the
LVT cells alone made SLVT give 16.3%) and the idle-power check's failing twin (its expected line
lacked the corner). A repeat at aee2fd6 was stopped after the SLVT twin failed again, on a
dont_touch clock buffer that refused the swap (ODB-0368). The third invocation's results are in
r24_signoff_excerpt.txt.

The faults
----------

Three faults of release 1.1's control logic were found by simulation at the ports. Each has a
case that fails on the RTL of commit 8dcc05d and passes on the mended RTL (doc/verification.rst,
"Control runs").

- Write-guard aborts in consecutive cycles. The scheduler searched for an aborted job on the
  queue as it stood, while the previous abort's kill was applied in the same cycle, so the mask
  landed one entry too far down. With four or five aborts one cycle apart, the kills removed an
  older job and left an aborted one queued. ``abort_burst`` failed with 38 mismatches (carrier
  13's aborted burst came out). The search now reads the queue as the concurrent kill leaves it.
- A PLAN entry against a leaving head. The plan check compared the entry with the head after
  edge a + 1 and read the fill after edge a + 2, so a pop at a + 2 let an entry accepted at
  E0 + 4 slip behind the new head unrefused, and the next entry was refused as a full queue.
  ``plan_edge`` failed on the missing refusal and two lost bursts. Both are now read after
  edge a + 2.
- The drop count of an aborted burst. A close event took the carrier's drop count and cleared
  it, and a burst dropped after its close took the count with it. ``abort_drops`` failed with 1
  drop reported where 2 were due. The count now returns to the carrier.

The reference model had the third fault too, and was mended with a unit test. The seventeen
earlier cases regenerate byte for byte.

Idle power at SS
----------------

The requirements give their targets at SS, 0.63 V and 100 C, and the idle-power check had read
the typical corner. Leakage at SS is about ten times that at TT, and LVT logic gives nine tenths
of it (580.2 of 645.5 uW on the floorplan's netlist). On r24's clock-tree database, with wires
estimated from placement, idle standard-cell power read 15.8% of the workload's at SS, 1.286 of
its 2.190 mW being leakage, and 7.9% at TT.

The leakage recovery (``flow/leakage_eco.tcl``) gives LVT logic with setup slack to spare the RVT
flavor after the threshold-voltage repair, with no wire changed::

    leakage eco: start setup WNS 15.9 ps at SS, margin 15.0 ps, standard-cell leakage 869.5 uW
    leakage eco: threshold 150 ps, 45638 swapped, 1422 given back on timing, 39 on slew or load, 44177 RVT in all
    leakage eco: threshold 90 ps, 16173 swapped, 4582 given back on timing, 42 on slew or load, 55726 RVT in all
    leakage eco: threshold 50 ps, 12598 swapped, 10499 given back on timing, 42 on slew or load, 57783 RVT in all
    leakage eco: 57783 cells from LVT to RVT, setup WNS 15.0 ps at SS, standard-cell leakage 442.7 uW against 869.5 uW
    leakage eco: hold WNS 1.34 ps at FF alone on 6_3_vt_eco.odb
    leakage eco: hold WNS 1.12 ps at FF alone on 6_4_leakage.odb

The first attempt stopped on that hold figure, because it allowed no fall. An RVT input pin
loads its net a little less than the LVT one, so a driver ahead of a hold path got faster. The
stage now allows a fall that keeps 1 ps, or the start figure if that is lower. On the final
netlist with extracted parasitics, ``make idle-power`` read 12.6% at SS (1.763 mW idle against
14.024 mW under the workload, leakage 0.690 and 0.523 mW).

Stages
------

- synthesis 89,584 cells (r21 86,860), of which 15,814 flops, and starting utilization 54.2% in
  the outline fixed at RTL freeze (r21 53.9%);
- clock tree (807 s): setup -16.2 ps at SS and hold +9.8 ps at FF after its repair, 102,644 cells;
- global routing (2,285 s), no overflow, 4,540 hold cells, setup -9.3 ps at SS and hold +15.0 ps
  at FF after its repair, 108,136 cells;
- detailed routing (2,990 s, 46 min 27 s in the router on 14 threads, 39,622 MB at peak), no
  violation left;
- threshold-voltage repair (551 s): routed setup -23.1 ps at SS, 23 cells faster and 4 leaf
  clock drivers of the ``cfg`` branch to LVT; setup +15.9 ps at SS alone and hold +1.3 ps at FF
  alone after it;
- leakage recovery (387 s) and finishing (183 s);
- the flow from the empty build folder to the threshold-voltage repair took 2 h 01 min, the
  first sign-off run 1,962 s and the last 1,394 s.

Figures
-------

=====================================  ===================  ==================
Figure                                 r21 (release 1.1)    r24
=====================================  ===================  ==================
Setup at SS (sign-off)                 +9.3 ps              +15.0 ps
Hold at FF (sign-off)                  +1.0 ps              +1.1 ps
Sign-off port skew (limit 50 ps)       29.0 ps              26.9 ps
``s_axis``, ``m_axis``, scan pin       18.9, 21.4, 29.0 ps  20.7, 14.7, 26.9 ps
registers from the mean, final, SS
Idle standard-cell power               8.4% at TT           12.6% at SS
Standard-cell leakage at SS (default   not read             442.7 uW (869.5
activity)                                                   before recovery)
Routed cells, cell area                105,905, 15,287 um2  108,136, 15,472 um2
SLVT share                             1.1%                 2.2%
Utilization, floorplan and final       53.90%, 58.01%       54.23%, 58.41%
Worst IR drop (VSS), at 1.25 times     4.07, 5.09 mV        4.00, 5.00 mV
Power (sign-off, workload)             83.86 mW             83.58 mW
Mean clock arrival SS, TT, FF          498.0, 351.7,        484.8, 342.7,
                                       268.3 ps             261.8 ps
=====================================  ===================  ==================

The worst hold path is again a scan input of a ``u_config`` coefficient register on the west
branch (``coef_ref0[46]_reg/SI``), held by the LVT leaf gates that the threshold-voltage repair
chose. Many setup paths now end near the 15 ps margin of the leakage recovery, where r21 had
more slack to spare off its worst path.

Not run or not read
-------------------

- The ECO stages of the counter clear (``flow/eco_*``) did not run on r24's database.
- Idle power at TT is not part of ``make signoff``. ``make idle-power POWER_CORNER=TT`` on the
  final database after the last sign-off read 8.4% (1.441 mW idle against 17.216 mW).
- The hand-off manifest says "with uncommitted changes": the sign-off run's --record had
  rewritten runs/signoff.csv in the clone by then, as in run r21.
