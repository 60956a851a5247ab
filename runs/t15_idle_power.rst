t15: ungated clock gates kept whole (trial t15-idle)
====================================================

In the idle state only the ungated branch of ``clk`` toggles. Trial t15-idle changes how the clock
tree stage treats the 303 inferred clock gates on that branch, and compares idle power on two tree
databases with the same report:

- run r12's own ``5_cts.odb``, built by the clean clone of commit 0d9629d (the present tree, with
  the root gates at their branches and balancing at the branch roots),
- the tree of trial t15c, built by the changed ``flow/cts.tcl`` on a copy of r12's
  ``4_2_place.odb`` (same checksum).

The trials ran ``flow/cts.tcl`` directly beside run r12, on one or two threads. ``make
idle-power`` ran on both tree databases with parasitics estimated from placement, at TT, with the
testbench's ``idle`` and ``workload`` runs simulated on each database's own netlist. Setup at SS
and hold at FF are the tree stage's own figures after its repair.

Cause
-----

In r12 every inferred gate is copied once for each group of its registers (up to 22.2 fF of
estimated load and 40 um of half perimeter), on the ungated branch as below the root gates. The
ungated branch then clocks 723 leaf gates for 303 enables: 303 inferred gates, 411 copies for
register groups and 9 copies for scan pin registers. A closed gate still takes the clock at its
``CLK`` pin (2.19 fF in every size), and the ungated tree must reach every copy, so the copies and
the tree above them toggle in idle while their registers stand still. The report on r12's tree::

    idle_power: | ungated branch buffers | 114 | 1.395 | 69.1% | 1.395 |
    idle_power: | ungated leaf gates and their copies | 723 | 0.285 | 14.1% | 0.290 |
    idle_power: idle standard-cell power 16.5% of the workload's, limit 15%, parasitics estimated from placement, as the database is not routed

Change
------

An inferred gate on the ungated branch whose registers form more than one group now stays one
cell. It drives a leaf buffer (``clock_group_*``, BUFx4 to BUFx8, sized like the branch leaf
buffers) for each group, and stands at the centre of its buffers. The gate is copied only where
its buffers load it beyond the ICGx5's 22.2 fF or lie more than 80 um apart. The buffers' input
pins (0.54 to 1.20 fF) enter that estimate. The buffers below a closed gate stand still in idle.

Each such gate is clocked one leaf buffer ahead of its registers, which the tree builder does not
see. These gates therefore hang on a branch of their own (``gates``, driven by a BUFx12 beside the
clock pin), which is balanced against the other branches at its root, as the gated branches are.
A gate whose enable has less than 100 ps of slack at placement, with the ideal clock, is copied
for each group as before.

The trials and their setup after the tree's repair:

======  ==========================================================  ==============================
Trial   Tree                                                        Setup at SS after repair
======  ==========================================================  ==============================
t15a    gates kept whole on the ungated branch's own tree           -26.3 ps on one endpoint, at
                                                                    the end of setup repair
t15b    gates kept whole on the ``gates`` branch                    -21.0 ps, TNS -52.5 ps
t15c    as t15b, gates with under 100 ps of enable slack copied     -19.4 ps, TNS -32.5 ps
t15d    as t15c, ``gates`` padded to the ungated branch's mean      -12.1 ps on one endpoint, at
                                                                    the end of setup repair
======  ==========================================================  ==============================

t15a and t15d were stopped in their hold repair, t15a when r12's detailed routing began, to stay
within the memory that the router leaves, and t15d to free threads for the idle-power runs. In
t15a and t15b the worst endpoint was the enable of ``_153395_``, which had 30.1 ps of slack at
placement and missed by 21.0 ps in t15b, where its copies in r12 passed at +64.5 ps. Read in a
session with SS alone, every other gate kept whole in t15b passed, and the lowest of them at
placement (108 ps) ended at +53.1 ps. t15c copies that one gate and keeps 173 gates whole over 510
group buffers, with 3 copies where the buffers did not fit one gate::

    clock: 303 inferred gates on the ungated branch, 176 of them and their copies over 510 group buffers, 1 copied for their enable slack
    clock: branch ungated at 463.8 ps, 2 delay buffers
    clock: branch gates at 477.4 ps, 2 delay buffers
    timing: after repair setup WNS -19.4 ps TNS -32.5 ps at SS, hold WNS 14.7 ps TNS 0.0 ps at FF

Results
-------

The figures come from ``make idle-power`` on each tree database (parasitics estimated from
placement, TT) and from the tree stage's own report after its repair. t15c ran
``flow/cts.tcl`` with the change in ``t15_cts_trial.diff``. Each clock section gives its cells and its
idle power. In t15c the section of ungated leaf gates also holds the 510 group buffers, which
stand still while their gate is closed. Both benches passed on both netlists, with activity on
every pin.

========================================  ======================  ======================
Figure                                    r12 (commit 0d9629d)    t15c
========================================  ======================  ======================
Trunk, clock pin to the root gates        10, 0.042 mW            10, 0.043 mW
Root gates                                3, 0.002 mW             3, 0.002 mW
Ungated branch buffers                    114, 1.395 mW           95, 0.821 mW
Leaf buffers of ungated registers         37, 0.140 mW            37, 0.141 mW
Ungated leaf gates and their copies       723, 0.285 mW           835, 0.133 mW
Delay buffers                             106, 0.141 mW           114, 0.150 mW
Gated branches                            934, 0.013 mW           934, 0.013 mW
Idle clock power                          1,927, 2.018 mW         2,028, 1.301 mW
Idle standard-cell power                  2.692 mW                1.978 mW
Workload standard-cell power              16.330 mW               15.610 mW
Idle share (limit 15%)                    16.5%, fail             12.7%, pass
Standard cells after the tree             100,451                 102,736
Setup at SS, WNS and TNS                  -0.8 ps, -0.8 ps        -19.4 ps, -32.5 ps
Hold at FF                                +14.2 ps                +14.7 ps
Port skew at SS, ``s_axis``               17.8 ps, pass           30.8 ps, fail
========================================  ======================  ======================

The ungated branch now clocks 317 gates (303 inferred, 5 copies, 9 copies for scan pin
registers), and its tree needs 19 fewer buffers to reach them. Of the 0.717 mW saved in idle,
0.574 mW comes from the ungated branch buffers and 0.152 mW from the leaf gates. The tree under
the ungated branch toggles in the same way under the workload, which saves 0.720 mW as well, and
the share falls from 16.5% to 12.7%. Port skew is the distance of the ``s_axis`` group from the
register mean, the group nearest its 30 ps budget in both (``scripts/port_skew.tcl`` at SS
alone).

Setup and port budgets
----------------------

t15c misses setup after the tree by 19.4 ps at SS, against 0.8 ps in r12. Its worst path runs
from ``m_axis_tready`` into ``u_output.queue_count_q[4]_reg``, whose input delay counts from the
mean clock arrival of all registers (the specification's port budgets). The 6,022 registers below
the ``gates`` branch arrive at 555.6 ps on average at SS on their late edge, where r12's ungated
branch, which held them, arrived at 541.1 ps. That raises the mean arrival at SS from 507.5 to
513.8 ps (``scripts/port_skew.tcl``), and the reference register that the budget takes moved
from 544.7 to 566.1 ps in a session with SS alone. The same move fails port skew at SS by 0.8 ps
on ``s_axis`` (30.8 ps from the register mean, r12 17.8 ps). The skew between the two branches
also raised the hold repair from 9,219 to 11,389 buffers, which is most of the 2,285 cells that
t15c has over r12.

The ``gates`` branch was balanced to the latest branch (``u_gate_wr``) in 45 ps steps, while the
ungated branch undershot the same aim. Trial t15d instead padded the ``gates`` branch one BUFx2
at a time until it was within 10 ps of the ungated branch's mean (one buffer, 7.3 ps short). Its
setup repair ended at -12.1 ps on ``u_estimator.radicand[16]_reg/D``, a datapath register. A
rerun on four threads ended its setup repair at the same figure, and neither run finished its hold
repair within the time allowed. Neither change is in the flow: t15c's is kept as
``t15_cts_trial.diff`` against commit 0d9629d, because it loses setup and port skew.

Remaining idle clock power
--------------------------

Of the 1.301 mW that t15c still spends on the clock in idle, the ungated branch buffers draw
0.821 mW. By unit, the report puts most of the ungated clock in the scheduler and the buffer
control, which still keep their many gates spread over the logic strip::

    idle_power: | u_sched | 6 | 156 | 3427 | 0.329 | 0.005 | 0.059 | 0.007 | 0.401 | 0.008 |
    idle_power: | u_buffer | 6 | 111 | 1920 | 0.259 | 0.005 | 0.052 | 0.018 | 0.333 | 0.008 |
    idle_power: | u_ingest | 151 | 0 | 0 | 0.060 | 0.074 | 0.000 | 0.067 | 0.201 | 0.197 |
    idle_power: | u_plan | 8 | 45 | 1611 | 0.097 | 0.005 | 0.020 | 0.013 | 0.136 | 0.010 |

A root-level gate for the scheduler's per-carrier state, open while a plan entry is active,
would stop the tree to its 156 gates in idle, up to the 0.40 mW of that unit's row. That is an
RTL change to the gating plan, which needs its own design review, and it was not tried. The
share already meets the limit on this tree, so the first work is to recover setup and port skew.

Not run
-------

- Global and detailed routing, extraction and sign-off of any trial. The idle figures use
  parasitics estimated from placement on both trees, and r12's final figures with extracted
  parasitics will differ.
- The hold repair of t15a and t15d, ``make idle-power`` on t15b and t15d, and port skew at TT and
  FF on either tree.
- The rtl and equivalence checks. The change adds no copy of a root gate, and on the ungated
  branch it replaces copies of inferred gates with buffers below them.
- ``make idle-power-bad``, since the report itself is unchanged. Its ``ungated leaf gates and
  their copies`` section now holds the group buffers below the ungated gates as well.
