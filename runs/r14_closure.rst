Run r14: hold cells by the path's skew, wide nets split, capture registers in the repair
========================================================================================

How the run was made
--------------------

Run r14 is ``make signoff HANDOFF_RUN=r14 SIGNOFF_RUN_ARGS=--record`` in a clone of the
repository whose build folder began empty. The clone was made at commit 2ee857c, and synthesis,
floorplan, power grid, placement and the clock tree ran there. The make was stopped as global
routing began, the clone was moved to commit 662870a (hold cells and wide nets, trial t19) and the
make started again; one minute later it was stopped once more for a comment in
flow/scan_hold_pad.tcl (eb539dc) and started again, and that invocation ran to the end. During
its global routing the clone was moved to e2157f2 (threshold-voltage repair, trial t20), and
before the sign-off run started to f6ada7e (pending list); as the sign-off run started it was moved
to 9a29019, which changes only the wording of the slew row (95 pins at SS, none at FF). Each start found the stages before
global routing up to date by the content of their inputs, and no input of those stages differs
between 2ee857c and f6ada7e; every later stage ran once, on the scripts of f6ada7e. The run is
therefore the flow of f6ada7e from an empty build folder, in three invocations of make and not
one, which is why it is not called a release run here.

The clock tree came out figure for figure as r13's (same inputs): setup -0.8 ps and hold
+14.7 ps after its repair, 100,310 cells, the ``wr`` scan sub-branch's latest leaf at 553.3 ps
against 542.3 ps.

Global routing
--------------

The global-route stage gave the figures of trial t19 (runs/t19_trials.rst) exactly::

    fanout: 121 signal nets over 40 loads before repair
    fanout: 0 signal nets over 40 loads after repair
    scan hold: round 1, 4270 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 4187 padded (131 HB3xp67_ASAP7_75t_R, 2092 HB1xp67_ASAP7_75t_R, 1964 HB2xp67_ASAP7_75t_R), 83 D pins left for setup
    scan hold: round 2, 130 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 39 padded (1 HB2xp67_ASAP7_75t_R, 38 HB1xp67_ASAP7_75t_R), 91 D pins left for setup
    timing: global route repaired setup WNS 3.1 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF
    cells: global route repaired 105342 standard cells, 15168.5 um2 without taps, SLVT 1.5%

No overflow. The stage took 2,399 s on 8 threads.

Detailed routing
----------------

5,448 s for the stage, 84 min 52 s in the router on 14 threads, 39.5 GB at peak. Markers after
each iteration: 30,025, 5,542, 3,959, 152 and 0 (r13: 29,625, 5,046, 3,657, 130, 0 with 4,000
fewer cells).

Threshold-voltage repair
------------------------

The stage of e2157f2 (567 s), on the extracted wires::

    vt eco: routed setup WNS -24.3 ps TNS -25.0 ps at SS, hold WNS 3.7 ps TNS 0.0 ps at FF
    vt eco: setup round 1, 29 swaps, setup WNS 15.2 ps TNS 0.0 ps at SS, hold WNS 3.7 ps TNS 0.0 ps at FF
    vt eco: 29 cells changed flavor, no cell moved and no wire changed
    vt eco: 0 capture registers listed at SS alone
    vt eco: setup at SS alone, function mode: WNS 15.2 ps TNS 0.0 ps, worst endpoint u_buffer.g_bank[2].u_bank.u_macro/wd_in[1]
    vt eco: hold at FF alone, function mode: WNS 3.7 ps TNS 0.0 ps, worst endpoint u_config.coef_ref0[0]_reg/SI

No path missed setup after the swaps, so no capture register changed flavor. The finishing
stage's report (both corners in one session) read setup +10.4 ps and hold +3.7 ps.

Read alone at each corner on the repaired database with the routed extraction, before the
sign-off run (shift mode from constraints/lisboa_acq_shift.sdc)::

    function, SS, setup   +15.2 ps   u_buffer.g_pair[1].sram_write_data_q[1]_reg to an SRAM pin
    function, FF, hold    +3.7 ps    from u_ingest.beat_data_q[18]_reg
    shift, FF, hold       +11.7 ps   from u_buffer.g_pair[0].sram_write_data_q[23]_reg
    shift, SS, setup      +720.4 ps  from scan_in[2]

The same reading found 95 pins over the 0.32 ns slew limit at SS, on four nets, and none at FF
(worst 0.241 ns there):

======== ========= ====================== ===== ============================ ==========
Net      Pins over Driver                 Loads Loads' extent (um)           Worst slew
======== ========= ====================== ===== ============================ ==========
net20760 40        fanout20833, BUFx2 LVT 40    211.95-241.06 x 60.75-83.43  0.384 ns
net20751 34        fanout20824, BUFx2 LVT 40    84.56-93.31 x 22.95-42.39    0.344 ns
net20876 9         fanout20949, BUFx2 LVT 40    47.09-100.33 x 150.66-181.98 0.329 ns
net20735 12        fanout20808, BUFx2 LVT 40    9.45-25.92 x 22.95-31.32     0.322 ns
======== ========= ====================== ===== ============================ ==========

The worst far pin read 0.384 ns (``_133206_/A2``). Each driver is a buffer that global routing's
repair added to split a net of more than 40 loads; it chose BUFx2 on its estimates, which the
extracted wires do not bear out. The split cured r13's net7500 and replaced it with four nets of
the same kind. On these wires, with the drivers' masters changed in a timing session at SS
alone, the worst far pin read::

    as built (BUFx2 LVT)   0.384 ns
    BUFx2 SLVT             0.335 ns
    BUFx4f                 0.257 ns
    BUFx6f                 0.198 ns
    BUFx12f                0.159 ns

A flavor swap alone does not reach the limit, and a larger buffer needs the ECO stage's routing,
which was not run. The pending row for slew was rewritten with these figures before the sign-off
run started, and the setup and hold rows went, since both read positive at each corner alone.

Sign-off
--------

The verdict (runs/r14_signoff_excerpt.txt)::

    SIGNOFF OPEN lisboa_acq (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   11 of 13 items passed, 704 s
            fail slew/func/SS: 96 pins over; worst _133206_/A2 0.3839 ns (at most 0.32), _133306_/A2 0.3838 ns (at most 0.32)
            fail slew/shift/SS: 96 pins over; worst _133206_/A2 0.3839 ns (at most 0.32), _133306_/A2 0.3838 ns (at most 0.32)
    PASS  slack        42 of 42 items passed, 727 s
    PASS  clocks       10 of 10 items passed, 1589 s

Sign-off counts 96 pins where the flow's reading at SS alone counted 95 on the four nets above.
Closed by r14: setup (r13 -5.3 ps) and hold (r13 -5.6 ps), now +15.2 ps and +3.7 ps
(runs/signoff.csv, made with --record). The slew class stays open on its pending row, with four
nets in place of r13's one. Everything else passed: clocks, rtl, equivalence, crossings, LVS, DRC,
routing, grid, IR, power, gate-level runs (24 of 24), coverage and mutants. ``power_mw`` is
83.924 (r13 83.845), ``wire_length_um`` 684,904 (r13 678,896), ``cell_area_um2`` 15,168.5.

``make signoff``'s summary for r14: 24 steps passed and 1 failed, idle power. The sign-off run's
step passes on an OPEN verdict, as the recipe reads it. The hand-off views were built and
``make handoff-check`` passed; the manifest is runs/r14_handoff_manifest.txt (it reads "with
uncommitted changes" because the sign-off run's --record had rewritten runs/signoff.csv in the
clone). The IR report is runs/r14_ir_report.rst with runs/r14_ir_drop.png: VSS 4.01 mV (0.57%),
5.02 mV (0.72%) at 1.25 times, VDD 3.74 mV, as r13 within 0.01 mV.

Own checks on r14's final views: utilization 57.75% of the core on the final database (53.90% in
the floorplan), SLVT 1.5% (1,622 cells), scan shift through all 16 chains (951 to 1,023 flops,
as r13), four-state pass, port skew at SS ``s_axis`` 28.1 ps, ``m_axis`` 18.8 ps and scan pin
registers 27.0 ps from the register mean (TT and FF pass). Idle power::

    idle_power: | standard cells | 3.097 | 17.556 | 17.6% |
    idle_power: | ungated branch buffers | 114 | 1.681 | 69.9% | 1.681 |

17.6%, as r12 and r13: the hold cells add little idle power, and the ungated branch is unchanged.

What the next run needs
-----------------------

- The four slew nets: a buffer that splits a wide net must be strong enough for the extracted
  wires. Trial t21 (runs/t19_trials.rst) makes every buffer on a net of more than 24 loads at
  least a BUFx6f at global routing; it has not been routed.
- Release 1.0 needs a ``make signoff`` of one commit in one invocation from an empty build folder.
