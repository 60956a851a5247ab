Run r13: the misses of run r12 at their causes
==============================================

Run r13 is ``make signoff HANDOFF_RUN=r13 SIGNOFF_RUN_ARGS=--record`` in a clone made at
commit e1d0427. Its synthesis was copied from a second clone of e1d0427 (rc), whose synthesis
inputs are the same by content; from the floorplan on, every stage ran in r13's own clone. Its
global placement, placement and clock tree ran on working copies of the scan-stitching and
global-route scripts that commit 63130a7 then committed unchanged (each stage's content stamp is
the same), global routing onwards ran at 63130a7, and the clone was moved to 314cfca (floorplan
check and specification) during global routing and to dcd0626 (pending list) before the sign-off
run started. No input of a flow stage differs between 63130a7 and dcd0626. The build folder did
not begin empty, so r13 is not a release run. The rc clone ran e1d0427's flow to the clock tree
and reproduced run r12's tree figure for figure (the ``wr`` scan sub-branch's latest leaf at
624.2 ps against a target of 542.9 ps), which served as the diagnosis below.

Run r12 left four misses: setup at SS by 0.6 ps on one port path, hold at FF by 3.9 ps on three
scan-input paths, sign-off's port skew on one scan pin register (75.1 ps against 50 ps), and idle
power (17.6% against 15%).

Port skew of the scan pin registers
-----------------------------------

Sign-off on run r12::

    fail port_skew/func/SS/clk: 0.075096 ns (at most 0.05), u_buffer.g_pair[3].sram_write_data_q[31]_reg/CLK at 0.564, mean 0.4889; 1 of 263 port registers over

Diagnosis on the rc clone's tree database (e1d0427, the same tree as r12), clock path at SS on
placement estimates: the register is the head of chain 14, a falling-edge write-data register at
(222.6, 138.5) um, beyond the SRAM row's east end (the row spans x = 28.2 to 218.0 um). Its clock
runs from the ``wr`` gate at (103.1, 134.2) um, inside the row, through the scan sub-branch's
buffer, two tree levels, one long-wire buffer and four ``wire`` buffers that
``repair_clock_nets`` put along the way around the macros, to its leaf buffer: 289 ps after the
gate. The heads of the other chains led by falling-edge flops arrived at 567 to 605 ps (active
edge), this one at 645 ps.

Fix (flow/scan_stitch.tcl, commit 63130a7): a chain whose ``scan_in`` pin lies beyond the SRAM
row's ends gives its falling-edge flops to the nearest chain within the row's span that has
falling-edge flops of its own, after them, and starts on a rising-edge flop. On this floorplan
chains 0 and 1 (west) give 6 and 33 flops to chain 2, and chain 14 (east) gives 7 to chain 12::

    scan: chain 0, beyond the SRAM row, gives its 6 falling-edge flops to chain 2
    scan: chain 1, beyond the SRAM row, gives its 33 falling-edge flops to chain 2
    scan: chain 14, beyond the SRAM row, gives its 7 falling-edge flops to chain 12

After the tree (``clock:`` lines of the tree stage; r12 in brackets)::

    clock: branch scan_u_gate_wr latest leaf at 553.3 ps against 542.3 ps, 1 delay buffers   [624.2 against 542.9, 0]
    port skew: scan pass, 20.5 ps from the register mean     (SS)                            [61.9 ps]

The chains now hold 951 to 1,023 flops (983 or 984 before). The floorplan check's bound on chain
balance went from 5% to 8% with it; the flops are not moved back between chains, which would even
them out and is left for a later run. The CI's own global placement (two threads) gave the same
chains.

Hold on scan-input paths
------------------------

Sign-off on run r12::

    fail hold/shift/FF: -0.003922 ns (at least 0), u_ingest.beat_data_q[87]_reg/QN to u_config.coef_mf1[2]_reg/SI; 3 of 33900 endpoints miss, by 0.009875 ns in all

These paths read +14.6 ps after the hold repair at global routing. A scan-input path has no logic,
so its slack is the skew between its two registers, here 52 ps at FF between the ``west`` port
branch and the ``cfg`` branch, and that skew moved by 18.5 ps from the global-route estimates to
the extracted wires. Every cell was RVT, so no threshold-voltage swap could slow the path.

Fix (flow/scan_hold_pad.tcl, sourced by flow/global_route.tcl after its hold repair): every
``SI`` pin within 30 ps of hold at FF whose capture clock arrives at least 20 ps after its launch
clock gets ``HB1xp67`` cells in front of it, in rounds on rerouted wires. A margin of 30 ps for
all SI pins would have taken 6,884 pins on the tree database's placement estimates, against 537
with the skew filter. A first version without the filter was stopped (trial t17): it inserted
about 100 cells a minute. In r13::

    scan hold: round 1, 354 SI pins within 30.0 ps of hold at FF on 20.0 ps of skew or more, padded with 416 cells of HB1xp67_ASAP7_75t_R
    scan hold: round 2, 0 SI pins within 30.0 ps of hold at FF on 20.0 ps of skew or more, padded with 0 cells of HB1xp67_ASAP7_75t_R
    timing: global route repaired setup WNS 2.9 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF
    cells: global route repaired 101394 standard cells, 14902.7 um2 without taps, SLVT 1.3%

(r12 after global routing: setup +1.0 ps, hold +14.6 ps, 101,062 cells routed.) Global routing
had no overflow.

After detailed routing, extraction and the threshold-voltage repair (flow's reading, both corners
in one session; r12 in brackets)::

    vt eco: routed setup WNS -14.2 ps TNS -45.6 ps at SS, hold WNS -5.6 ps TNS -27.3 ps at FF   [-11.9 / -3.9]
    vt eco: setup round 1, 28 swaps, setup WNS -14.7 ps TNS -15.5 ps at SS, hold WNS -5.6 ps TNS -27.3 ps at FF
    timing: routed setup WNS -14.7 ps TNS -15.5 ps at SS, hold WNS -5.6 ps TNS -17.9 ps at FF        (finishing)

The hold padding did not reach the paths that it was written for. Read at FF alone on the routed
database with extracted parasitics (function mode)::

    u_config.coef_mf1[5]_reg/SI   -5.63    launch u_ingest.beat_data_q[85]_reg/CLK at 222.4 ps, capture at 276.1 ps
    u_config.coef_mf1[2]_reg/SI   -5.16
    u_config.coef_mf1[12]_reg/SI  -4.57
    u_config.coef_mf1[6]_reg/SI   -1.53
    u_config.coef_mf1[54]_reg/D   -0.61
    u_config.coef_mf1[15]_reg/SI  -0.43

Cause, found on r13's global-route database in a session like the global-route stage's: the
filter compared the two registers' clock pins by their arrival properties, and the capture pin,
behind the ``cfg`` root gate and a copied leaf gate, read an earliest arrival of 254.9 ps while
the timing path gives it 299.1 ps at FF; the launch pin read 252.8 ps, as its path does. So the
skew came out near 2 ps, and these pins, at +3.6 ps of hold on placement estimates, were left out.
A second reading, the path end's own ``clk_skew``, put 12,977 of the 13,011 SI pins within 30 ps
of hold above 20 ps of skew, so it does not measure capture less launch either. Neither is
committed; the filter has to take both clock arrivals from the path itself, and a whole run has
to show it. The hold misses stay pending.

In the shift mode the flow's timer reads these paths at +2.5 ps, because OpenSTA passes no rising
edge through a clock gate whose ``SE`` is held at 1 and so leaves the gated registers untimed
there; sign-off times them, and r12 missed in both modes.

Setup on the ``m_axis_tready`` path
-----------------------------------

Read at SS alone on the routed database (function mode)::

    u_output.tdata_q[0]_reg/D (SDFHx1_ASAP7_75t_R) 1374.05 1379.31   -5.26 (VIOLATED)

The path, on the rc clone's placed database (e1d0427, placed as run r12), before the tree: the port's input buffer, a NOR2, a
BUFx6f to five loads, AO21, BUFx2, OR3, a BUFx24 that drives the 56-load select of the 64-bit
pin register's mux, then OAI21, AO21, OA21 and OAI21 into the scan flop, whose setup time is
39 ps at SS. The 500 ps input budget, 30 ps of uncertainty and the setup time leave about 430 ps
for those eleven cells and their wires (+36.4 ps on placement estimates with ideal clocks). The
threshold-voltage repair made every cell of it SLVT; only sizing in the ECO stage, which does not
yet finish on a routed run, or a shorter select in the RTL can recover it. It stays pending.

Sign-off of run r13
-------------------

The verdict (runs/r13_signoff_excerpt.txt)::

    SIGNOFF FAIL lisboa_acq (not signed off): 25 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.005259 ns (at least 0), m_axis_tready to u_output.tdata_q[0]_reg/D; 1 of 33911 endpoints miss
    fail hold/func/FF: -0.005633 ns (at least 0), u_ingest.beat_data_q[85]_reg/QN to u_config.coef_mf1[5]_reg/SI; 6 of 33909 endpoints miss, by 0.01793 ns in all
    fail slew/func/SS: 27 pins over; worst _138080_/B 0.3519 ns (at most 0.32), _138081_/A1 0.3518 ns (at most 0.32)
    PASS  clocks       10 of 10 items passed, 1620 s

Closed by r13: sign-off's port skew (clocks 10 of 10 items, r12 OPEN on one scan pin register).
Setup and hold stayed open, on the pending rows that the flow's readings had put in place before
the sign-off run started (setup -5.3 ps and hold -5.6 ps, as the flow read them at SS and FF
alone). The shift-mode hold row was widened to both modes before the run, because the flow's timer
leaves the gated registers untimed in shift.

New in r13, electrical failed on one net: ``net7500``, driven by the placement repair buffer
``place7518`` (BUFx10 at (194.6, 85.9) um, 54 loads within 28 x 26 um). Its driver's output slew
is 40.2 ps at SS, but the routed wire (23.9 fF, 8.5 kOhm summed over its 227 segments in the
final SPEF) brings 27 of its far pins to 0.352 ns at SS and 0.374 ns at FF, against 0.32 ns.
Global routing's repair, with a 20% slew margin on its estimates, passed the net. It is now a
pending row; the net has to be split by repair on the routed wires, which needs the ECO stage's
routing. r12 had passed this check (worst 103.6 ps on an SE pin).

Other figures from the run: ``power_mw`` 83.845 (r12 83.892), ``cell_area_um2`` 14,902.7,
``wire_length_um`` 678,896, ``synth_cells`` 87,082, latency 103 cycles and throughput 496
Msymbol/s in the bench, coverage, mutants, equivalence, LVS, DRC, gate-level runs and IR passed.

Idle power
----------

``make idle-power`` on r13's final netlist with extracted parasitics::

    idle_power: | standard cells | 3.083 | 17.478 | 17.6% |
    idle_power: | ungated branch buffers | 114 | 1.679 | 69.9% | 1.679 |

The same 17.6% as r12: the chains' hand-over and the hold cells do not touch the ungated branch.
After three attempts (t13's tree, r12's tree, trial t15) the row stays pending with its best
figure.

Routing time and memory
-----------------------

Detailed routing took 5,356 s for the stage (83 min 47 s in the router) on 14 threads, 39.2 GB at
peak, with 29,625 markers after the first iteration, 5,046 after the second, 3,657 after the
third, 130 after the fourth and none after the fifth (r12: 99 min, 39.1 GB, 29,316 markers after
the first). .ci/run ran beside its third iteration onwards.

The own port-skew check on r13's final views with extracted parasitics (from the mean of all
registers; r12 in brackets): SS ``s_axis`` 28.6 ps [27.5], ``m_axis`` 19.2 ps [25.2], scan pin
registers 27.4 ps [75.1]; TT 26.0, 18.6 and 24.8 ps; FF 24.9, 19.1 and 23.6 ps. All pass.

``make signoff``'s summary for r13: 23 steps passed, 2 failed (idle power and the sign-off run).
The hand-off views were built and ``make handoff-check`` passed; the manifest is
runs/r13_handoff_manifest.txt (it reads "with uncommitted changes" because the sign-off run's
--record had rewritten runs/signoff.csv in the clone by then). The IR report is
runs/r13_ir_report.rst with runs/r13_ir_drop.png: VSS 4.01 mV (0.57%), 5.02 mV (0.72%) at 1.25
times, VDD 3.74 mV.

What the next run needs
-----------------------

- The hold cells' skew filter must read both clock arrivals from the timing path (the capture
  arrival as the path's own ``target_clk_delay`` gives it: 299.1 ps for ``coef_mf1[5]``), and be
  shown on a routed run.
- ``net7500`` and any net like it (many loads on a low-layer route) must be split before
  detailed routing or repaired on the routed wires.
- The ``m_axis_tready`` path needs sizing on the routed database or a shorter select.
- The chains could be evened out again after the hand-over.
- Release 1.0 needs a ``make signoff`` from an empty build folder.
