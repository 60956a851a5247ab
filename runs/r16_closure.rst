Runs r15 and r16: wide-net buffers made BUFx6f, and the first sign-off pass
=============================================================================

What changed against run r14
----------------------------

Run r14 missed one class at sign-off, slew at SS on four nets (0.384 ns against 0.32 ns on 96
pins). Each net was driven by a BUFx2 that global routing's repair had added to split a net of
more than 40 loads. Commit ea9e5f1 makes every buffer on a net of more than 24 loads at least a
BUFx6f right after that repair (0.198 ns at the worst far pin on r14's wires, read in a timing
session at SS alone; trial t21 in runs/t19_trials.rst). Nothing else in the RTL or the flow
changed between r14's flow (f6ada7e) and run r15 (954d720); the commits between them change
documents, run records and the pending list.

Run r15
-------

Run r15 was ``make signoff HANDOFF_RUN=r15 SIGNOFF_RUN_ARGS=--record`` in a clone of commit
954d720, in one invocation from an empty build folder. Its records were not copied into runs/
before the machine that held its build folder was replaced, so only the figures that were read
off its log at the time are kept here:

- the clock tree as r13's and r14's: setup -0.8 ps and hold +14.7 ps after its repair,
  100,310 cells;
- global routing: 519 buffers made BUFx6f, setup -35.7 ps and hold -6.7 ps before its repair,
  +2.9 ps and +14.9 ps after, 105,391 cells, 15,199.2 um2, SLVT 1.1%, no overflow;
- detailed routing: 29,994 markers after the first iteration and 0 after the last, 38.6 GB at
  peak;
- threshold-voltage repair: setup +11.1 ps at SS and hold +2.9 ps at FF on the routed wires
  read alone at each corner, no swap needed;
- sign-off: SIGNOFF FAIL, 26 checks passed. The one failure was electrical, 13 of 14 items,
  on the pending list itself: "nothing fails under the pending row
  lisboa_acq:electrical:slew/\*/\*: remove the row". No pin missed the slew limit; slack (42 of
  42), clocks (10 of 10), LVS, DRC, routing, IR, the gate-level runs (24 of 24), power, rtl and
  goals passed.

The slew row was taken off the pending list (commit 2d9532f), and run r16 repeats r15 on that
commit.

How run r16 was made
--------------------

Run r16 is ``make signoff HANDOFF_RUN=r16 SIGNOFF_RUN_ARGS=--record`` in a fresh clone of
commit 2d9532f, in one invocation from an empty build folder, with no other commit taken into
the clone during the run. It ran on a machine of the same kind laid anew, with run ci18 (CI on
the same commit) beside its first 14 minutes. 2d9532f differs from r15's 954d720 in CI's thread
counts, documents and the pending list only, and every stage that r15's log shows came out figure
for figure the same in r16.

The stages, as the log of r16 gives them:

- clock tree: setup -0.8 ps and hold +14.7 ps after its repair, 100,310 cells, 1,839 clock
  buffers and gates, leaf groups at SS from 458.6 to 643.5 ps;
- global routing (985 s on 8 threads)::

    timing: global route setup WNS -35.7 ps TNS -1722.5 ps at SS, hold WNS -6.7 ps TNS -79.2 ps at FF
    fanout: 121 signal nets over 40 loads before repair
    fanout: 0 signal nets over 40 loads after repair
    fanout: 519 buffers on nets over 24 loads made BUFx6f
    scan hold: round 1, 4293 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 4239 padded (130 HB3xp67_ASAP7_75t_R, 2131 HB1xp67_ASAP7_75t_R, 1978 HB2xp67_ASAP7_75t_R), 54 D pins left for setup
    scan hold: round 2, 107 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 42 padded (1 HB2xp67_ASAP7_75t_R, 41 HB1xp67_ASAP7_75t_R), 65 D pins left for setup
    timing: global route repaired setup WNS 2.9 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF
    cells: global route repaired 105391 standard cells, 15199.2 um2 without taps, SLVT 1.1%

  with no overflow;
- detailed routing: 2,075 s for the stage, 32 min 22 s in the router on 14 threads, 39,525 MB at
  peak; markers after each iteration 29,994, 5,320, 3,679, 147, 2 and 0 (r14: 30,025, 5,542,
  3,959, 152, 0);
- threshold-voltage repair (239 s) on the extracted wires::

    vt eco: routed setup WNS 11.1 ps TNS 0.0 ps at SS, hold WNS 2.9 ps TNS 0.0 ps at FF
    vt eco: 0 cells changed flavor, no cell moved and no wire changed
    vt eco: setup at SS alone, function mode: WNS 11.1 ps TNS 0.0 ps, worst endpoint u_buffer.close_tick_q[12]_reg/D
    vt eco: hold at FF alone, function mode: WNS 2.9 ps TNS 0.0 ps, worst endpoint u_config.coef_mf0[57]_reg/SI

  Nothing missed, so nothing was swapped: the routed design met setup and hold before any swap,
  which is what the closure aimed at for the clock tree (r11 needed the swap for +0.5 ps);
- finishing (116 s): setup +5.8 ps and hold +2.9 ps with both corners in one session, 105,391
  cells, 15,199.2 um2 without taps and fill, SLVT 1.1%.

The flow took 4,512 s to GDS, against 11,369 s for r15 on the earlier machine. The hand-off views
took 216 s; the manifest is runs/r16_handoff_manifest.txt. It reads "with uncommitted changes"
because the sign-off run's --record had rewritten runs/signoff.csv in the clone before the
manifest was written at the end.

Sign-off
--------

The verdict (runs/r16_signoff_excerpt.txt), after 1,344 s::

    SIGNOFF PASS lisboa_acq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check passed: slack (42 of 42 items; setup 0.011094 ns on
``u_buffer.slot_pending_q[14][1]_reg/QN`` to ``u_buffer.close_tick_q[12]_reg/D``, hold
0.002935 ns on ``u_mf.partial[1][50]_reg/QN`` to ``u_config.coef_mf0[57]_reg/SI``), electrical
(13 of 13, no slew miss), clocks (10 of 10), rtl (7 of 7), equivalence, crossings, LVS, DRC,
routing, grid, IR, power, the gate-level runs (24 of 24), coverage, mutants and goals. Its
figures, in runs/signoff.csv (made with --record): power 83.916 mW, cell area 15,199 um2, wire
length 685,010 um, 87,082 cells after synthesis, die 46,892 um2, latency 103 cycles, throughput
496 Msymbol/s, 67,995 timed endpoints. These are the figures that r15's sign-off run gave.

``make signoff``'s summary for r16: 24 steps passed and 1 failed, idle power, so the make exits
non-zero. The own checks on r16's final views:

- utilization 57.82% of the core on the final database, 53.90% in the floorplan, die and core as
  planned;
- SLVT 1.1% (1,211 of 105,391 cells);
- scan shift through all 16 chains (951 to 1,023 flops), four-state pass;
- port skew on the final views at SS: ``s_axis`` 28.9 ps, ``m_axis`` 18.2 ps and the scan pin
  registers 27.8 ps from the register mean (budgets 30, 30 and 300 ps); TT and FF pass;
- IR report, runs/r16_ir_report.rst with runs/r16_ir_drop.png: VSS 4.01 mV (0.57%), 5.02 mV
  (0.72%) at 1.25 times, VDD 3.74 mV, as r14;
- idle power, failed::

    idle_power: | ungated branch buffers | 114 | 1.680 | 69.9% | 1.680 |
    idle_power: | clock total | 1912 | 2.405 | 100.0% | 5.587 |
    idle_power: | standard cells | 3.091 | 17.547 | 17.6% |
    idle_power: | SRAMs (Liberty model, estimate) | 1.117 | 18.509 | 6.0% |

  17.6% against 15%, as r12 to r14; it stays on the pending list after three attempts.

What is left
------------

- Idle power (pending, as above).
- The ECO stage is not in the default chain, and r16 did not need it. Trial t22 ran its two
  scripts (flow/eco.tcl, then flow/eco_route.tcl with the stage's retries) on a copy of r16's
  build folder, with 6 threads in place of the flow's 8 and 14 (a local change of the trial's
  copy of flow/config.tcl, not committed)::

    eco: routed setup WNS 5.8 ps TNS 0.0 ps at SS, hold WNS 2.9 ps TNS 0.0 ps at FF
    eco: 0 endpoints within 5 ps of setup at SS, 4 within 5 ps of hold at FF
    eco: repaired on estimates setup WNS 5.8 ps TNS 0.0 ps at SS, hold WNS 5.2 ps TNS 0.0 ps at FF
    eco: 4 cells added, resized or moved, 8 of their nets to route (0 of them lost their wires here)

  The repair took 201 s. Its detailed route stopped with DRT-1231 (a pin without an access point)
  in each of its first three attempts, after 536, 767 and 1,079 s, each time on the ``SE`` pin of
  another register that the repair did not touch (``u_output.queue_data_q[4][25]_reg``,
  ``u_output.queue_data_q[2][57]_reg``, ``u_buffer.write_count_q[2][2]_reg``); the stage takes
  the wires off such a pin's net and tries again, so each attempt costs a whole-die first
  iteration and finds one more pin. The fourth attempt routed clean in 2,661 s (39 min 1 s in the
  router, 37,409 MB at peak on 6 threads), with 180, 149, 152, 6 and 0 markers after its
  iterations. On the rerouted database, extracted again (flow/extract.tcl) and read with the
  stage's own check (``ECO_CHECK=1``, both corners in one session)::

    eco: rerouted setup WNS 6.5 ps TNS 0.0 ps at SS, hold WNS 5.8 ps TNS 0.0 ps at FF
    eco: rerouted 0 slew and 0 capacitance misses with the test pins free
    eco: 0 nets with two pins or more without a wire

  against setup +5.8 ps and hold +2.9 ps in the same reading of r16's routed database before the
  repair (the stage's first line). So the
  stage repairs and routes a routed database, but four whole-die passes of the router's first
  iteration took 84 minutes for 8 nets, more than r16's whole detailed route (35 minutes on 14
  threads), and the result was not finished or signed off.
- Release 1.0 names commit 2d9532f and this run; run r17 below is the clean-clone ``make signoff``
  of the release commit itself.

Run r17: the release commit
---------------------------

Run r17 is ``make signoff HANDOFF_RUN=r17 SIGNOFF_RUN_ARGS=--record`` in a fresh clone of commit
94c8665, the Release 1.0 commit, in one invocation from an empty build folder, with trial t22's
last attempt beside its first minutes. Its sign-off run ended (runs/r17_signoff_excerpt.txt)::

    SIGNOFF PASS lisboa_acq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and ``make signoff``'s summary was 24 passed and 1 failed, idle power, as r16. Compared with the
README of 94c8665, every figure came out the same: the sign-off figures (its --record left
runs/signoff.csv unchanged), the clock tree, global routing, the detailed router's markers
(29,994 to 0), the threshold-voltage repair (+11.1 ps, +2.9 ps, no swap), cells (105,391),
SLVT 1.1%, utilization 57.82%, port skew at SS on the final views (scan pin registers 27.8 ps),
the IR report (VSS 4.01 mV, VDD 3.74 mV) and idle power (3.091 mW against 17.547 mW, 17.6%).
Its manifest (runs/r17_handoff_manifest.txt) differs from r16's only in the GDS, the three SPEF
files and the IR report's report.json and workload log, which carry dates or the run's folder;
the LEF, the Liberty models, the netlists, the SDC and the scan description have the same
checksums. The flow took 6,133 s (detailed routing 3,072 s) and the sign-off run 1,909 s.
