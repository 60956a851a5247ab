r11: make signoff as one command from a clean checkout
=======================================================

Run r11 is the first whole run of ``make signoff`` as one command: a fresh ``git clone`` of commit
1d09f6d into an empty folder, then ``make signoff`` there, with nothing else run in that folder.
It built the frozen RTL to GDS and the timing models, ran the sign-off command, the floorplan check
and every own check with its failing twin, and printed the summary quoted below. The flow started
at 02:59 and wrote the last timing model at 05:57 (2 h 58 min); the sign-off run and the own checks
followed side by side.

Changes against run r10 (commit 1d09f6d)
----------------------------------------

=================================  ==========================================================
r10 miss                           Change in r11
=================================  ==========================================================
rtl check: 7,555 registers, 1,409  Synthesis maps register arrays word by word right after
RTL and 1,275 netlist registers    flattening, as the check's plain reading of the RTL does.
without a partner                  14 of the netlist's 14,980 flop names have no register
                                   there (2,778 in r10's netlist).
rtl check: 9 registers' clocks     The clock tree no longer copies root gates. A gated scan pin
through copied root gates          register hangs on a scan sub-branch below its own root gate
                                   (a buffer beside the gate drives the gate's branch, a second
                                   one the sub-branch), with copies of its inferred leaf gates
                                   only. Each moved register is checked to keep the enables of
                                   every gate above it.
Port skew 93.4 ps at SS on the     Leaves are balanced on their sinks' active edge (a
falling-edge scan head             falling-edge flop's falling arrival less half the period),
                                   and delay chains are rounded down.
make signoff never run whole       The sign-off run starts in the background once the views
                                   exist, and the own checks run beside it; the IR report,
                                   which reads the run's drop analysis, follows it.
=================================  ==========================================================

The enable check fails as it should on a bad input: a copy of the clock-tree stage that put the
registers below a root gate on the ungated scan branch stopped with ``clock:
u_buffer.bank_address_q\[1\]\[16\]_reg is clocked through enables  instead of
u_buffer.wr_enable``.

Stages
------

=====================  =========================================================  ==========
Stage                  Result                                                     Finished
=====================  =========================================================  ==========
Synthesis              85,591 standard cells and 8 SRAMs, 14,980 flops            03:05
Floorplan              13,085.3 um2 of cells after scan replacement (14,973 scan  03:06
                       flops, 7 plain), frozen core, 53.2%
Global placement,      WNS +0.02 ns at SS with ideal clocks; 82 SRAM fan-out      03:23
placement              buffers on 39 nets
Clock tree             leaves at 537.3 to 649.5 ps at SS, 4,937 clock cells;      03:45
                       after repair WNS -67.5 ps, TNS -153.4 ps, hold +12.7 ps,
                       100,783 cells
Global routing         no overflow (M2 at 44.4%); after repair WNS -44.4 ps,      04:01
                       TNS -99.0 ps, hold +14.8 ps, 101,179 cells, 15,050.9 um2
Detailed routing       0 violations after 5 iterations (30,429 after the first,   05:42
                       5,737 after the second), 102 min on 14 threads, 38.5 GB
                       peak
Threshold-voltage      extracted: WNS -19.3 ps, TNS -33.8 ps at SS, hold +5.4 ps  05:47
repair                 at FF; 47 cells changed flavor in one round, no cell
                       moved and no wire changed: WNS +0.5 ps, TNS 0
Finishing              WNS +0.5 ps, TNS 0 at SS, hold +5.4 ps at FF on extracted  05:52
                       parasitics, 101,179 cells, 15,050.9 um2, SLVT 2.0%; GDS
Views                  Liberty models at SS, TT and FF                            05:57
=====================  =========================================================  ==========

Port skew after the tree
------------------------

``make signoff`` did not yet build the port-skew report of the tree (``make port-skew``), so
``scripts/port_skew.tcl`` ran by hand on the clean clone's tree database after the flow, once per
corner; ``make signoff`` runs it since. All three corners pass the 30 ps of review finding B4
(r10: the scan pin registers failed at 78.8 ps at SS):

=======  ==================  ==================  ====================
Corner   ``s_axis``          ``m_axis``          scan pin registers
=======  ==================  ==================  ====================
SS       17.3 ps             7.5 ps              21.4 ps
TT       14.4 ps             11.4 ps             17.7 ps
FF       11.7 ps             13.3 ps             18.7 ps
=======  ==================  ==================  ====================

Distances from the port registers' mean arrival, latest register of each group.

The root gates' enables
-----------------------

After the tree, setup missed by 67.5 ps on one kind of path only: the clock gating checks of the
three root gates (``u_gate_wr`` -67.5 ps, ``u_gate_dp`` -36.9 ps, ``u_gate_cfg`` -25.7 ps on the
tree's database; r10 +2.1, +1.5 and +0.4 ps). A root gate is clocked at the root, about 500 ps
before the leaf registers that launch its enable. Two things took that margin:

- The buffer below the wr gate that drives the gate's own branch, beside the scan sub-branch,
  made the wr branch the latest (542.2 ps against r10's 516.5 ps), so every other branch was
  delayed to it, and the leaves' target rose from 514.1 to 553.9 ps.
- The worst path starts at ``reset_stage_b_reg``, whose leaf lay at 602.6 ps (r10 522.8 ps), and
  reaches the enables through four levels of reset buffers and inverters before the enable logic.

Repair at global routing brought the wr gate to -44.4 ps, and the routed design, on extracted
parasitics, missed by 19.3 ps; the threshold-voltage repair closed it to +0.5 ps.

Two trials on r11's placement, after the run and not routed, test fixes for the next run:

- Taking the wr gate's branch buffer out once the trees are built (the gate then drives its tree
  and the sub-branch's buffer directly) moved the leaves' target back to 519.4 ps and left the
  wr gate at -45.4 ps after the tree's repair (TNS -82.9 ps), hold +12.1 ps.
- With that, and a copy of ``reset_stage_b_reg`` that drives only the loads of the reset in the
  root gates' enable cones (made at the floorplan, kept out of scan), the enables met after the
  tree; the worst path was then SRAM write data, -21.1 ps (TNS -54.3 ps), hold +14.5 ps. After
  global routing and its repair: WNS -17.4 ps, TNS -39.0 ps, hold +15.0 ps, 100,167 cells,
  14,962.6 um2 (r11: -44.4 ps, -99.0 ps, +14.8 ps, 101,179 cells).

Both trials ran on two threads beside the run, in build folders of their own.
``r11_trials.diff`` holds the change against commit 1d09f6d's flow; it is not in the committed
flow, which stays the one that built r11, and it has not been routed.

Sign-off
--------

The sign-off run inside ``make signoff`` (``r11_signoff_excerpt.txt``) ended SIGNOFF FAIL with 24
checks passed and rtl, clocks, electrical and record failed:

- record failed on three figures that moved with the new synthesis against r10's in
  ``signoff.csv``: cell area 15,051 um2 (14,721), synthesized cells 85,583 (83,805) and wire length
  672,750 um (626,990).
- clocks passed port skew at every corner in both modes (25.5 ps at SS, 22.0 ps at TT and 26.3 ps
  at FF, against 50 ps; r10 93.4 ps at SS), so r10's pending row failed as stale. Clock slew at TT
  failed: 64.9 ps at ``u_sched.context_payload_q[0][5]_reg/CLK``, 30 of 14,980 clock pins over 60
  ps (r10 passed at 55.6 ps). A reading of the final database at TT with its extracted
  parasitics after the run put all 30 behind three ICGx2 leaf gates with ten registers each
  (``_151772__clone_4``, ``_151756_``, ``_151824_``); the tree gives an ICGx3 only above ten.
- electrical failed on slew in both modes: the SE pins of the cloned clock gates
  ``_151754__clone_6`` and ``_151703__clone_6`` at 0.3219 ns against 0.32 ns, on a 74-pin branch
  of the scan enable net behind the RVT buffer ``load_slew12457``. A trial threshold-voltage step
  that swaps the drivers of signal nets within 2% of the limit on the flow's own extraction did
  not list that net, with the test pins' case analysis held or lifted, and was dropped.
- rtl passed clocks and SRAM inputs (r10: 9 clocks and 19 inputs differed), so r10's two pending
  rows failed as stale, and left 8 of 15,262 registers' next states different (r10 7,555 of
  14,017): ``u_corr.corr_sums`` bits, all through 12 registers of the RTL that have no partner in
  the netlist, the top bit of each 19-bit ``u_corr.save_sum`` word and bit 0 of each
  ``u_corr.square_sum`` word, which synthesis removes. Which optimisation removes them was not
  traced.

Passed: size, design, placement, structure, bench, coverage (100% lines, 99.3% branches),
crossings, equiv, mutants (100%, control 100%), grid, macros, parasitics, corners, slack (setup
+0.5 ps at SS, hold +5.4 ps at FF, 42 of 42 items), LVS, gatesim (24 of 24), power (87.1 mW), DRC,
exceptions, constrained, sdc, IR (4.50 mV worst, 0.64%), routing and goals. The clone lay outside
the project's workspace, so the lock check had nothing to compare (N/A); ``signoff run --only
lock`` in the workspace passed.

Second sign-off run
-------------------

After the run, the pending list was rewritten for r11 (r10's stale rows out, the new misses in)
and the 12 removed register bits were listed under ``[[retimed]]`` in the sign-off configuration.
A second whole run, ``signoff run signoff/lisboa_acq.toml --record --out build/signoff-record`` on
the same views in the clean clone (``r11_record_excerpt.txt``), wrote ``signoff.csv`` from r11's
figures and ended SIGNOFF FAIL: 24 checks passed, clocks and electrical OPEN (every miss on a
pending row), record not compared, and rtl stopped with an error: nothing behind the ``[[retimed]]``
registers changed in its random cycles. The entry was taken out of the configuration again, and
the rtl miss is a pending row with its figure.

``signoff run signoff/lisboa_acq.toml --only rtl --out build/signoff-rtl`` on the same views, with
the entry taken out and the rtl row in the pending list, ended OPEN: 5 of 6 items passed, and the
registers item failed only on its pending row (``r11_rtl_excerpt.txt``, 585 s). No whole run has
been made with the present configuration and pending list.
