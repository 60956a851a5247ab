t13: clock tree with root gates at their branches (trial t13-clock)
=====================================================================

Trial t13-clock changes the structure of the tree of ``clk`` built by the clock-tree stage. The
three root clock gates (``u_gate_wr``, ``u_gate_dp``, ``u_gate_cfg``) now sit at the centre of
their own branches, fed by an always-running trunk of BUFx8 buffers from the clock pin. Leaf gates
and leaf buffers are sized and grouped by their estimated load. The branches are balanced at their
roots, and only the leaves of port registers get delay buffers in front of them. The trials ran
``flow/cts.tcl`` and ``flow/global_route.tcl`` directly, with ``FLOW_THREADS=3``, on copies of two
placed databases:

- t12's placement, which has the copy of the last reset stage (``reset_stage_b_gates_reg``) for
  the root gates' enable cones that the RTL will get,
- r11's placement, without that copy.

Detailed routing was not run.

Root gate enables
-----------------

In r11 the root gates stood at the clock pin, and each gated branch ran about 100 ps of buffers
below its gate before its own tree began. An enable is launched at a leaf register and captured at
its root gate, so the gate's early clock cost the enable path that time, and the three enables
missed setup by up to 67.5 ps after the tree.

Each root gate is now placed at the centre of the bounding box of its branch's leaf drivers, after
the leaf drivers are placed. A trunk of BUFx8 buffers, one every 40 um along the vertical and then
the horizontal leg, runs from the root buffer at the pin to the gate. The buffer below the wr gate
that drove its branch beside the scan sub-branch is taken out once the trees are built (the change
tried in t12)::

    clock: u_gate_wr at the centre of its branch, 129.9 um from the clock pin, 3 trunk buffers
    clock: u_gate_dp at the centre of its branch, 92.2 um from the clock pin, 2 trunk buffers
    clock: u_gate_cfg at the centre of its branch, 150.5 um from the clock pin, 3 trunk buffers
    clock: clock_main_u_gate_wr taken out

The wr gate's clock now arrives at 192.9 ps at SS and the dp gate's at 147.7 ps, against about
50 ps at the pin, and the enables passed after the tree's repair on t12's placement. The slack
was read on the tree database at SS with parasitics estimated from placement
(``find_timing_paths -to u_gate_*/ENA``):

======  =========  =========  =========
Trial   u_gate_wr  u_gate_dp  u_gate_cfg
======  =========  =========  =========
r11     -67.5 ps   -36.9 ps   -25.7 ps
t13a    +1.6 ps    +31.8 ps   +101.2 ps
t13b    +45.0 ps   +42.9 ps   +97.1 ps
t13c    +47.1 ps   +42.9 ps   +97.2 ps
======  =========  =========  =========

The r11 figures are those of its run record. After the tree's repair, t13a's worst path was the
enable of a leaf gate on the ungated branch, ``_151933__clone_1/ENA`` (-11.8 ps, launched at
``u_buffer.view_floor_q[1]_reg``), which global routing's repair closed. The worst endpoints on
t13a's global-route database were then SRAM write data (``u_buffer.g_bank[5].u_bank.u_macro/wd_in[13]``,
-20.5 ps with parasitics from placement), which the RTL change of the write path addresses, as
in t12. On r11's placement (t13a-r11) the same leaf gate enable missed by 38.8 ps after repair.

Leaf clock slew
---------------

In r11 the tree gave an ICGx2 to every leaf group of up to ten registers and an ICGx3 above, so
three ICGx2 gates with ten registers each left their clock pins at 64.9 ps at TT on the extracted
design. Each leaf driver is now chosen from its load, which is estimated as the registers' clock
pins (0.47 fF each) plus a wire of the group's half perimeter and 2 um for each register, at
0.19 fF/um. That estimate puts r11's three gates at 12 to 13 fF, where the kit's TT table gives
55 to 60 ps. The driver is the smallest whose load limit for 45 ps at TT (20 ps input slew) covers
the group, which leaves 15 ps for extraction:

==========  ===========  ===========  ===========
Leaf gate   Limit (fF)   Leaf buffer  Limit (fF)
==========  ===========  ===========  ===========
ICGx2       9.6          BUFx4        17.5
ICGx3       14.0         BUFx6f       27.6
ICGx4       18.4         BUFx8        33.5
ICGx5       22.2
==========  ===========  ===========  ===========

A group is split until its load fits the largest driver and its half perimeter is at most 40 um.
The clock slew at every register clock pin was read at TT on each tree database, with parasitics
estimated from placement. On r11's tree that reading gives 59.9 ps at ``_151772__clone_4``, the
gate behind the 64.9 ps of sign-off, so extraction added about 5 ps there.

The worst clock pin slew at TT, on parasitics estimated from placement, was 47.5 ps on t13a and
49.9 ps on t13b and t13c (behind the ICGx5 ``_151847_`` with 18 registers, and ICGx3 gates with ten), against
59.6 ps on t12 and 59.9 ps on r11. No register clock pin was over 60 ps. Extraction was not run.

Idle clock power
----------------

In r11, per-group copies of the inferred gates and delay chains in front of leaf drivers were
clocked whether or not their branch's registers were enabled. On the ungated branch, which runs
in idle, the copies and chains ran all the time. The new tree has three changes:

- The leaf groups are as large as the sized drivers allow, so an inferred gate has fewer copies
  (992 in t13a against 1,827 in t12).
- Branches are balanced by delay buffers at their roots. Leaf delay chains remain only in front
  of the leaves of port registers (45 leaves in t13c).
- A gated branch starts at its gate in the middle of its registers, so it has fewer levels.

The idle clock power was estimated on each tree database at TT with parasitics from placement:
``report_power``'s per-instance power of every clock cell (clock buffers, delay buffers, leaf
gates and leaf buffers, root gates), summed over the cells that have no root gate above them. The
clock has full activity there, so the leaf gates count as open, and the registers' own clock pins
are left out because both trees drive the same registers. That is an estimate for comparing trees,
not the idle figure of ``make idle-power``, which simulates the netlist (r11: 5.47 mW of clock
power in 6.14 mW idle).

=========================  ================  ================  ================
Cells clocked in idle      r11               t12               t13b
=========================  ================  ================  ================
Tree buffers               243, 2.495 mW     209, 2.483 mW     144, 1.908 mW
Leaf gates                 1,298, 1.739 mW   1,277, 1.733 mW   737, 1.370 mW
Leaf delay chains          1,063, 2.100 mW   686, 1.397 mW     38, 0.052 mW
Leaf buffers               64, 0.226 mW      63, 0.228 mW      45, 0.230 mW
Branch delay buffers       18, 0.050 mW      14, 0.041 mW      21, 0.044 mW
Root gates and trunk       8, 0.042 mW       8, 0.045 mW       16, 0.096 mW
Total                      6.651 mW          5.926 mW          3.700 mW
=========================  ================  ================  ================

Each entry gives the number of cells of that kind and their power. The leaf gates' figures
include the switching of the register clock nets that they drive. The clock cells behind the
root gates drew 6.790 mW in r11 and 4.247 mW in t13b under the same activity, which counts
toward full load. t13c, with more port leaves delayed, gave 3.754 mW. Of the 2.95 mW that t13b
saves against r11, 2.05 mW come from the leaf delay chains, 0.59 mW from the tree buffers and
0.37 mW from the leaf gates. If r11's simulated idle clock
power (5.47 mW) falls in the same proportion, the tree saves about 2.4 mW of the 6.14 mW idle,
which would bring the ratio from 29.5% to about 18% at unchanged full-load power. That is still
over the specification's 15%, and the scaling is an estimate that was not simulated.

Port skew
---------

Port skew was read with ``scripts/port_skew.tcl`` on each tree database at SS, TT and FF (30 ps
from the mean of the port registers and from the mean of all registers). In r11 and t12 every
leaf driver had delay buffers in front of it when it was early, and the port registers rode on
that. Without them, the port registers spread too far:

- t13a (leaf delay only on the port branches, aimed at three fifths of the port registers)
  failed at SS with the scan pin registers 49.6 ps and ``m_axis`` 41.7 ps off, because the late
  leaves of each port branch lay up to 50 ps past the aim and only upsizing could move them.
- t13b delayed each port branch at its root in 20 ps steps until its latest leaf met the latest
  branch, and aimed the leaves at half of all registers. ``s_axis`` then passed, but the chain of
  seven BUFx2 in front of the east branch's tree delayed it 22 ps past the aim, and the eight
  ``m_axis`` registers that sit on gated branches kept their early leaves
  (``u_output.queue_count_q[2]_reg`` at 453.9 ps): ``m_axis`` failed at 65.9 ps at SS.
- t13c adds one buffer at a time to each port branch and measures it before the next, until its
  latest leaf is within one step of the median arrival, and treats the leaf driver of every port
  register as a port leaf, whatever its branch.

With that, t13c passed at TT and FF, and the stream registers passed at SS (``s_axis`` 23.2 ps,
``m_axis`` 17.1 ps). The script of that time held the scan pin registers to 30 ps too, and so
reported them as failing at SS::

    port skew: 32 scan pin registers arrive from 497.3 ps (u_ingest.beat_data_q[6]_reg) to 536.0 ps (u_plan.next_tick_q[4][26]_reg)
    port skew: scan FAIL, 32.0 ps from the port register mean
    port skew: scan FAIL, 40.1 ps from the register mean

The specification's "Port register skew" section gives the scan group a budget of 300 ps, derived
from the shift window, and the committed ``scripts/port_skew.tcl`` holds each group to its own
budget. Against it, t13c passes at all three corners, with the scan group 40.1 ps from the mean
of all registers at SS. An earlier version of this record named
``u_plan.next_tick_q[4][26]_reg`` as one of five scan pin registers left on their own branch.
That was wrong: on t13c's tree it sits on the scan branch behind ``clock_scan_gate_3``, a copied
leaf gate with this register alone. The leaf balancing put a delay buffer in front of that gate
while the leaf was early and then upsized the gate once it was late, which cannot take back the
buffer's delay, so the register ended as the latest of its group. The five registers left on their own branches are stream pin registers that also end
chains. The design review lists this as finding C9.

Results
-------

Setup at SS and hold at FF are the stages' own reports: after the tree's repair with parasitics
from placement, and after global routing's repair with parasitics from the global route. Port skew
is the worst of the three groups at SS (``scripts/port_skew.tcl``). Clock slew is the worst
register clock pin at TT on the tree database with parasitics from placement, and idle clock
power the estimate above. Trials t13a, t13b and t13c ran on t12's placement, t13a-r11 on r11's.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree WNS, TNS (ps)
     - Tree hold (ps)
     - Route WNS, TNS (ps)
     - Route hold (ps)
     - Port skew at SS (ps)
     - Clock slew at TT (ps)
     - Idle clock (mW)
     - Clock cells
     - Cells after route
   * - r11
     - -67.5, -153.4
     - +12.7
     - -44.4, -99.0
     - +14.8
     - 21.4, pass
     - 59.9
     - 6.65
     - 4,937
     - 101,179
   * - t12
     - -21.1, -54.3
     - +14.5
     - -17.4, -39.0
     - +15.0
     - 19.8, pass
     - 59.6
     - 5.93
     - 4,306
     - 100,167
   * - t13a
     - -11.8, -34.9
     - +12.0
     - -20.0, -71.4
     - +14.9
     - 49.6, fail
     - 47.5
     - 3.70
     - 1,817
     - 98,388
   * - t13a-r11
     - -38.8, -147.5
     - +13.0
     - not run
     - not run
     - not read
     - not read
     - not read
     - 1,763
     - not run
   * - t13b
     - -10.0, -48.3
     - +13.2
     - -28.1, -51.9
     - +15.0
     - 65.9, fail
     - 49.9
     - 3.70
     - 1,851
     - 98,318
   * - t13c
     - -10.0, -43.0
     - +13.2
     - not run
     - not run
     - 40.1, fail
     - 49.9
     - 3.75
     - 1,906
     - not run

After the global route, t13b's repair stopped at -13.3 ps on SRAM write data
(``u_buffer.g_bank[5].u_bank.u_macro/wd_in``), and the hold repair and reroute that followed left
-28.1 ps. Those paths are the ones the RTL change of the write path addresses. The figures of the
r11 row come from its run record, except slew and idle clock power, which were read the same way
as the trials' on r11's tree database.

Not run
-------

- Detailed routing and extraction, so neither the 60 ps clock slew at TT nor port skew was read
  on extracted parasitics. The 15 ps margin of the leaf sizing rests on r11's tree, where
  extraction added about 5 ps.
- ``make idle-power`` (simulation of the netlist) on any trial. The idle figures above are
  ``report_power`` estimates that only compare trees.
- The ``clock_enables`` check passed in every trial as part of the tree stage (it stops the stage
  on a register that loses an enable), but its failing twin was not rerun.
- The rtl check was not run. The tree adds no copy of a root gate, and copies inferred leaf
  gates as before, in fewer and larger groups.
- Global routing of t13c to the end. It was started on 6 threads once the other sessions had
  ended, reached ``global route setup WNS -39.5 ps TNS -2594.5 ps at SS, hold WNS -8.1 ps`` before
  repair (t13b: -48.2 ps and -5.6 ps), and was stopped in its setup repair at the end of the time
  allowed. Its tree differs from t13b's only in the delay buffers of the port branches and 14
  more padded leaves, so t13b's repaired figures are the nearest reading.
- Global routing and the own checks of t13a-r11, to keep within the thread budget. Its tree
  figures show that without the copy of the reset stage the leaf gate enable
  ``_151933__clone_1/ENA`` misses by 38.8 ps after repair. Its root gate enables were not read.
