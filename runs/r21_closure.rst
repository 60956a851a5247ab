Run r21: release 1.1
====================

Run r21 is ``make signoff HANDOFF_RUN=r21 SIGNOFF_RUN_ARGS=--record`` in a clean clone of commit
8a80cdb, in one invocation from an empty build folder, with no other commit taken into the clone.
It carries the three fixes of run r19's misses (r19_closure.rst). A run r20 on ee87475, which
had only the first of them, was stopped in its synthesis.

Its sign-off run ended ``SIGNOFF PASS lisboa_acq: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``, and ``make signoff``'s summary listed 25 steps passed
and 0 failed (r21_signoff_excerpt.txt). It is the first run in which every own check passed.

Stages
------

- clock tree (643 s): the ``ctl`` branch at 540.5 ps against the ungated branch at 538.9 ps, the
  west branch's leaves aimed at 556.8 ps against 548.8 ps for the others, setup -8.6 ps and hold
  +7.3 ps after its repair, 100,483 cells;
- global routing (1,496 s), no overflow::

    fanout: 253 buffers on nets over 32 loads made BUFx12f
    fanout: 296 buffers on nets over 24 loads made BUFx6f
    scan hold: round 1, 4561 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 4465 padded
    timing: global route repaired setup WNS 2.0 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF

- detailed routing (2,132 s, 32 min 49 s in the router on 14 threads, 39,445 MB at peak), no
  violation left;
- threshold-voltage repair (433 s), no wire changed::

    vt eco: routed setup WNS -10.0 ps TNS -18.7 ps at SS, hold WNS -7.7 ps TNS -14.4 ps at FF
    vt eco: 22 cells changed flavor, no cell moved and no wire changed
    vt eco: leaf _152964_ from R to SL, 11 registers, hold at FF alone 1.1 ps
    vt eco: 5 leaf clock drivers changed flavor at FF alone
    vt eco: setup at SS alone, function mode: WNS 9.3 ps TNS 0.0 ps, worst endpoint u_output.tid_q[1]_reg/D
    vt eco: hold at FF alone, function mode: WNS 1.0 ps TNS 0.0 ps, worst endpoint u_config.coef_ref0[36]_reg/SI

- flow 5,511 s to GDS, the sign-off run 1,725 s.

Figures
-------

=====================================  ===================  ===================  =================
Figure                                 r16 (release 1.0)    r19                  r21
=====================================  ===================  ===================  =================
Setup at SS (sign-off)                 +11.1 ps             +6.1 ps              +9.3 ps
Hold at FF (sign-off)                  +2.9 ps              -7.2 ps              +1.0 ps
Slew at SS                             met                  0.329 ns, 11 pins    met
Sign-off port skew (limit 50 ps)       met                  met                  29.0 ps
``s_axis`` from the mean, final, SS    28.9 ps              30.1 ps, fail        18.9 ps
``m_axis``, scan pin registers, SS     18.2, 27.8 ps        19.9, 29.1 ps        21.4, 29.0 ps
Idle standard-cell power               17.6%, fail          8.4%                 8.4%
Idle / workload standard cells         3.091 / 17.547 mW    1.468 / 17.486 mW    1.478 / 17.497 mW
Idle clock power                       2.405 mW             0.791 mW             0.801 mW
Routed cells, cell area                105,391, 15,199 um2  105,813, 15,253 um2  105,905, 15,287 um2
SLVT share                             1.1%                 1.3%                 1.1%
Utilization, final database            57.82%               not read here        58.01%
Worst IR drop (VSS), at 1.25 times     4.01, 5.02 mV        4.07, 5.09 mV        4.07, 5.09 mV
Power (sign-off, workload)             83.92 mW             83.85 mW             83.86 mW
=====================================  ===================  ===================  =================

The worst hold path is still the scan-input path into ``u_config.coef_ref0[36]_reg`` from the
west port branch, held at +1.0 ps by the SLVT leaf gate of its group. The mean clock arrival of
all registers on the final views is 498.0, 351.7 and 268.3 ps at SS, TT and FF (sign-off's
figures), where r16 read 481.1, 339.1 and 258.1 ps. The hand-off views were built by the same
``make signoff`` (r21_handoff_manifest.txt), and the IR report is r21_ir_report.rst with
r21_ir_drop.png.
