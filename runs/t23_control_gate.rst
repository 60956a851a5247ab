t23: control clock gate at the clock tree
=========================================

In idle only the ungated branch and the trunk toggle. On release 1.0's tree that branch reached
723 leaf gates of the scheduler, buffer control and the plan, and its buffers drew 69% of the
idle clock power. Commit d6dc041 puts the control state of those three units behind a fourth
root gate, ``ctl``, whose enable is work present (specification, "Clocks, resets and modes"),
and keeps on the ungated branch only what loads on every sample beat or slot tick.

Trial t23 ran the flow of d6dc041 from synthesis to the clock tree, then ``make idle-power`` on
the tree database with parasitics estimated from placement, at TT, with the testbench's ``idle``
and ``workload`` runs simulated on that database's own netlist. The reference is release 1.0's
flow rebuilt the same way today from commit c725ff4 (t23-base). Its tree came out figure for
figure as run r16's (setup -0.8 ps, hold +14.7 ps, leaf groups from 458.6 to 643.5 ps at SS).

Idle power by tree section
--------------------------

======================================  =====================  =====================
Section (cells, idle mW)                t23-base (c725ff4)     t23 (d6dc041)
======================================  =====================  =====================
Trunk, clock pin to the root gates      10, 0.042              12, 0.050
Root gates                              3, 0.002               4, 0.002
Ungated branch buffers                  114, 1.395             47, 0.256
Leaf buffers of ungated registers       37, 0.140              30, 0.120
Ungated leaf gates and their copies     723, 0.285             37, 0.024
Delay buffers                           104, 0.139             88, 0.103
Gated branches                          921, 0.013             1,745, 0.020
Idle clock power                        1,912, 2.015           1,963, 0.576
Idle standard-cell power                2.687 mW               1.233 mW
Workload standard-cell power            16.287 mW              16.222 mW
Idle share (limit 15%)                  16.5%, fail            7.6%, pass
======================================  =====================  =====================

The ungated branch now reaches 14 inferred gates with 19 copies and 4 scan copies (303, 411 and
9 before). Of the 1.439 mW saved in idle, 1.139 mW is the ungated branch's buffers and 0.261 mW
the leaf gates. The workload figure barely moves, because under the workload the gate is open
18,279 of 19,961 cycles (RTL simulation) and the same registers are clocked through it. The
units' remaining ungated clock is ingest (0.159 mW, its 151 pin registers), the plan's counter
and compare stage (0.092 mW) and the configuration parser (0.077 mW)::

    idle_power: | u_ingest | 151 | 0 | 0 | 0.069 | 0.065 | 0.000 | 0.025 | 0.159 | 0.198 |
    idle_power: | u_plan | 6 | 14 | 192 | 0.052 | 0.004 | 0.007 | 0.028 | 0.092 | 0.008 |
    idle_power: idle standard-cell power 7.6% of the workload's, limit 15%, parasitics estimated from placement, as the database is not routed

Timing and port skew after the tree
-----------------------------------

=========================================  ====================  ====================
Figure                                     t23-base              t23
=========================================  ====================  ====================
Setup at SS after the tree's repair        -0.8 ps               +0.4 ps
Hold at FF after the tree's repair         +14.7 ps              +7.3 ps
Standard cells after the tree              100,310               100,371
Clock buffers and gates                    1,839                 1,884
Mean arrival of all registers, SS/TT/FF    506.5/355.2/269.3 ps  514.2/362.2/275.8 ps
``s_axis`` from the register mean, SS      18.9 ps               16.3 ps
``m_axis`` from the register mean, SS      13.2 ps               19.0 ps
Scan pin registers from the mean, SS       20.5 ps               61.6 ps
=========================================  ====================  ====================

The tree stage's branch lines (t23-base in brackets)::

    clock: branch ungated at 397.4 ps, 4 delay buffers          [459.2 ps, 2]
    clock: branch u_gate_wr at 563.5 ps, 0 delay buffers        [545.8 ps, 0]
    clock: branch u_gate_dp at 559.3 ps, 0 delay buffers        [549.2 ps, 0]
    clock: branch u_gate_ctl at 441.3 ps, 3 delay buffers
    clock: branch u_gate_ctl at 544.9 ps against the ungated branch at 538.9 ps, 0 single delay buffers
    clock: branch scan_u_gate_wr latest leaf at 608.3 ps against 550.6 ps, 0 delay buffers   [553.3 against 542.3, 1]

The register mean moved by 6.5 to 7.7 ps at the three corners, against the aim of 1 ps. Two
causes add up. The ``wr`` and ``dp`` branches, to which every other branch is delayed, came out
17.7 and 10.1 ps later than on t23-base with the new netlist's placement, and the ``ctl`` branch
ended 6.0 ps after the ungated branch it aimed at, because the ungated branch's four delay
buffers gave 141.5 ps instead of the nominal 180 ps on which the ``ctl`` count was computed. The
stream groups still pass their 30 ps budgets at every corner.

The scan pin registers failed. Chain 13 started on ``u_buffer.g_pair[3].sram_write_data_q[66]``
at (220.2, 122.3) um, 2 um east of the SRAM row's end. Its clock runs from the ``wr`` gate at
(103.1, 132.6) um through the scan sub-branch, two tree levels and three long-wire buffers that
go round the macros, and arrives 61.6 ps after the register mean at SS, where sign-off allows
50 ps for a port register. The chain hand-over of run r13 did not apply, because chain 13's
``scan_in`` pin lies within the row's span. All 17 of its falling-edge flops lay east of the row's
end.

Fixes
-----

- Scan stitching (commit 401cfb8): a chain whose falling-edge flops all lie beyond the row's
  ends gives them to a chain that starts within the row's span, as a chain with its ``scan_in``
  beyond the ends already did. On t23's global placement, in a scratch session, chain 13 gave its
  17 flops to chain 11 (1,001 flops, 95 falling-edge first) and now starts on a flop clocked from
  the clock port. A first rule that only chose the head within the span (commit 2197f9d) left
  chain 13 unchanged, as trial t23b showed.
- Control branch (commits 2197f9d and c0ca017): its delay buffers are added after the other
  branches have theirs, one at a time and each measured, a ``BUFx4`` while the gap exceeds 40 ps
  and a ``BUFx2`` while it exceeds 10 ps, and the stage stops on a final gap outside -20 to
  +10 ps.

Trial t23b reran global placement to the tree with these scripts except the last scan rule::

    clock: branch u_gate_ctl at 441.3 ps, 0 delay buffers
    clock: branch u_gate_ctl at 540.5 ps against the ungated branch at 538.9 ps, delay buffers: BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R

Its tree stage then stopped with ``Error: cts.tcl, 801 invalid command name "}"``, because
flow/cts.tcl was edited in the same checkout while the stage was reading it. The file parses
whole, and t23b's repair, port skew and idle power were not reached.

Not run
-------

- Global and detailed routing, extraction and sign-off of t23 and t23b. Run r18 builds the whole
  flow of commit 84a9a9a from a clean clone.
- Port skew and idle power on t23b's tree.
- The hold repair's reach: t23 ended at +7.3 ps, under the stage's 15 ps margin, as far as the
  tree's repair went; global routing repairs hold again.
