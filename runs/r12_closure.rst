r12: closure of run r11's misses
=================================

Run r12 is ``make signoff HANDOFF_RUN=r12`` in a fresh ``git clone`` of commit 0d9629d, started
at 11:17 and run with nothing else in that folder. The flow ran through the threshold-voltage repair,
finishing and the hand-off views in 2 h 45 min (synthesis 4 min, floorplan and grid 5 min, global
placement and placement 13 min, clock tree 24 min, global routing 12 min, detailed routing 99
min, extraction, repair and finishing 10 min). Its sign-off run was stopped at 14:29 to free
memory for the ECO stage, which was added after the route (see below) and did not finish. The
final sign-off therefore ran at 15:20 in a second clone at commit 7b2b0f6 with a copy of r12's
build, as ``make signoff HANDOFF_RUN=r12 SIGNOFF_RUN_ARGS=--record``. Its stamps found every flow
stage and view as built; the commits between change the ECO stage (not in the default chain),
the pending list and a knob of ``make signoff``. The excerpt is r12_signoff_excerpt.txt. Run r11 (commit 1d09f6d, RTL
fc7b6b2) is the baseline of every "before" figure below. Each class of miss is given with the
tool's lines before, the cause found, the change, and the figure after.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Class
     - r11
     - r12
     - State
   * - 1. Root gate enables
     - -67.5 ps after the tree, +0.5 ps only after swaps
     - -0.8 ps after the tree, +1.0 ps after global routing, +57.0 ps or more on the final views
     - closed
   * - 2. SRAM write path
     - +1.4 ps into bank 5
     - +21.8 ps (bank 2), no fan-out buffer
     - closed
   * - 3. Idle power
     - 29.5%
     - 17.6%
     - open (pending)
   * - 4. Clock slew at TT
     - 64.9 ps
     - 49.8 ps
     - closed
   * - 5. Scan enable slew
     - 321.9 ps
     - 103.6 ps
     - closed
   * - 6. rtl check
     - 8 registers differ
     - 7 of 7 items pass
     - closed
   * - 7. Four-state scan_out
     - 8 bits unknown
     - 0 unknown in 19,493 cycles
     - closed
   * - 8. Own port skew
     - 30.7 ps against 30 ps
     - 27.5 ps (s_axis), 25.2 ps (m_axis), 75.1 ps (scan, against 300 ps) at SS on the final views
     - closed
   * - 9. Latency
     - 147 cycles in a trial
     - 103 cycles, every probe
     - closed
   * - 10. ECO stage
     - not in the chain
     - repair and legalizing run; routing stopped on DRT-1231 twice
     - open
   * - 11. Routing time and memory
     - 102 min, 38.5 GB
     - 99 min, 39.1 GB
     - open
   * - New: setup at SS, port path
     - met
     - -0.6 ps, one endpoint
     - open (pending)
   * - New: hold at FF
     - +5.4 ps
     - -3.9 ps, three endpoints
     - open (pending)
   * - New: sign-off port skew
     - 25.5 ps
     - 75.1 ps at SS in function mode
     - open (pending)

Root clock gate enables
-----------------------

r11's tree missed setup on the three root gates' enable checks (``u_gate_wr`` -67.5 ps,
``u_gate_dp`` -36.9 ps, ``u_gate_cfg`` -25.7 ps), and the routed design met setup only after the
threshold-voltage repair (-19.3 ps extracted, +0.5 ps after 47 swaps). The gates stood at the
clock pin on the south edge, so each gated branch ran about 100 ps of repair buffers before its
own tree began, while the registers that launch the enables sat at the leaves, 540 to 650 ps
after the root at SS. The worst enable path also started at ``reset_stage_b_reg``, whose loads
spread over the whole die.

The tree now runs an always-on ``BUFx8`` trunk from the pin to each root gate, placed at the
centre of its own branch, balances the branches at their roots instead of in front of each leaf,
and sizes each leaf driver from its load. The RTL gives the root gates' enables their own copy of
the last reset stage (``reset_stage_b[1]``, ``gate_rst``), reviewed in the design review's
"Changes after run r11". After the tree of r12, with the same repair as r11:

::

    clock: branch ungated at 459.2 ps, 2 delay buffers
    clock: branch u_gate_wr at 558.8 ps, 0 delay buffers
    clock: branch u_gate_dp at 549.2 ps, 0 delay buffers
    clock: branch u_gate_cfg at 365.7 ps, 4 delay buffers
    timing: after repair setup WNS -0.8 ps TNS -0.8 ps at SS, hold WNS 14.2 ps TNS 0.0 ps at FF

Global routing's repair then met setup and hold (r11: -44.4 ps), with no overflow::

    timing: global route repaired setup WNS 1.0 ps TNS 0.0 ps at SS, hold WNS 14.6 ps TNS 0.0 ps at FF
    cells: global route repaired 101062 standard cells, 14884.2 um2 without taps, SLVT 1.3%

On the extracted wires of the routed design, before any swap, setup read -11.9 ps (r11 -19.3 ps)
in the flow's two-corner session, and the threshold-voltage repair's 29 swaps took it to -5.9 ps.
That last path is ``m_axis_tready`` into ``u_output.tdata_q[0]_reg``, and its miss comes from
the port budget's reference: the functional constraints count the budget from the register
nearest the mean clock arrival, and the two-corner session picks a register 9.7 ps later than a
session with the slow corner alone, as sign-off reads it. Read alone at SS on the same database,
the path meets setup by +3.8 ps. Sign-off, reading SS alone, still found that path 0.6 ps short::

    fail setup/func/SS: -0.000647 ns (at least 0), m_axis_tready to u_output.tdata_q[0]_reg/D; 1 of 33911 endpoints miss

So the enables and the register-to-register paths are closed, and one port path is open by
0.6 ps. Its margin rests on which register the constraints take as the reference. Every cell on
it is SLVT already, so only sizing or a buffer, that is the ECO stage, can recover it.

SRAM write path
---------------

In r10 and r11 one 128-bit falling-edge register drove ``wd_in`` of all eight macros across the
189.8 um SRAM row in half a period (r10's worst data path: that register, two repair buffers and
373 ps into bank 5). Each bank pair now has its own rising-edge register
``g_pair[k].write_data_q`` and falling-edge register ``g_pair[k].sram_write_data_q``, which
drives only the pair's two macros. The write happens in the same cycle as before, so the latency
table of the specification is unchanged. The copies add 768 flops (15,749 in all). Placement
needed no SRAM fan-out buffer (``place: 0 SRAM fan-out buffers on 0 nets``; r11 82 on 39 nets).
On the final views, read at SS alone, the worst ``wd_in`` path has +21.8 ps (bank 2; r11 +1.4 ps
into bank 5), and the half-cycle hop inside each pair, from ``write_data_q`` to
``sram_write_data_q``, at least +257.7 ps. The wr gate's enable, which design review C2 feared
would lose its margin to the deeper wr tree, has +63.2 ps (dp +57.0 ps, cfg +128.8 ps).

Idle power
----------

r11's final netlist drew 6.142 mW in idle against 20.820 mW under the workload (29.5%, limit
15%), and 5.471 mW of it was idle clock power. The breakdown by section of the tree that
``make idle-power`` now prints (r11_idle_power.rst) put 2.519 mW in the ungated branch's buffers
and 2.194 mW in delay buffers in front of leaf drivers, nearly all feeding closed leaf gates of
the scheduler, buffer control and plan. The tree now balances at the branch roots, puts delay
buffers only on the leaves of port registers, and groups leaf gate copies by the largest driver
(trial t13c's estimate: idle clock 3.70 mW against 6.65 mW on r11's tree).

On r12's final netlist with its extracted parasitics, ``make idle-power`` measured 3.086 mW in
idle against 17.525 mW under the workload, 17.6% (r11 29.5%). Idle clock power fell from 5.469 to
2.404 mW, and the delay buffers from 2.194 mW to 0.153 mW. The limit is still missed: 1.680 mW
of the idle clock is the ungated branch's tree, which reaches the 723 leaf gates of the
scheduler, buffer control and plan (r12_idle_power.rst). A third structure, each of those gates
kept whole with buffers below it (trial t15, t15_idle_power.rst), reached 12.7% on r12's
placement with estimated parasitics but lost 19.4 ps of setup and port skew on ``s_axis``, so
it is not in the flow. The three attempts are the breakdown-guided balancing at branch roots of
trials t13a to t13c, which r12 carries, the root gates at their branches, and t15. The miss
stays in the pending list at 17.6%.

Clock slew at TT
----------------

r11's clocks check failed at TT on 30 register clock pins behind three ``ICGx2`` leaf gates with
ten registers each (64.9 ps against 60 ps); the tree chose an ``ICGx3`` only above ten registers.
Each leaf driver is now sized from its load, aiming at 45 ps at TT on the placement's parasitics,
which leaves 15 ps for extraction (r11's extraction added about 5 ps).

On r12's final views with their extracted parasitics, read at TT, the worst register clock pin
has 49.8 ps (``u_sched.record_drops_q[9][3]_reg/CLK``), and none is over 60 ps (r11: 64.9 ps,
30 pins over). Sign-off's clocks check passed clock slew in both modes at every corner on r12.

Slew on the scan enable net
---------------------------

r11 failed slew on two SE pins of cloned clock gates at 0.3219 ns against 0.32 ns, on a 74-pin
branch of ``scan_en`` built by repair after routing. Placement now builds ``scan_en`` as a
buffered tree (leaves within 30 um, first-level nets within 40 um, root at the pin) with a slew
target of 224 ps at SS, and the clock tree stage joins each gate's test enable, copies included,
to the nearest leaf after the root gates stand at their branches:

::

    place: scan_en tree of 1197 buffers in 6 levels, 1023 leaves, 16112 pins
    place: scan_en worst slew 165.1 ps on 1198 nets at SS, target 224 ps

On the final views the worst SE pin has 103.6 ps at SS and 78.9 ps at TT
(``u_mf.partial[3][49]_reg/SE``), against the 320 ps limit (r11: 321.9 ps). Sign-off's electrical check passed, 13 of 13 items.

Register bits removed by synthesis
----------------------------------

r11's rtl check found 8 of 15,262 registers' next states different, all through 12 correlator
register bits without a partner in the netlist: the top bit of each 19-bit ``save_sum`` word and
bit 0 of each ``square_sum`` word. The half-sum rows' top bit is a constant function of the tree
(the carry-save sum of the offset operands fixes it), and the square rows never carry out of bits
0 and 1, so synthesis propagated the constants and removed the flops. Run on the frozen RTL of
fc7b6b2, Yosys's coarse synthesis (``opt_dff``) set register slices of the correlator with a
constant next state to that constant, and the unread low bits of the square rows went with
unused logic. Which log line belongs to which of the 12 bits was not traced further. The RTL now
leaves these bits out of the registers and adds the constant back in the final add (commit
ce4f30f). The testbench runs pass bit-exact.

Sign-off's rtl check on r12 passed 7 of 7 items, with 198 of 48,883 compare points resting on
20,000 random cycles rather than a proof (derotator products).

Scan outputs in function mode
-----------------------------

r11's four-state run of the final netlist left 8 of the 16 ``scan_out`` bits unknown in function
mode, each the last flop of a chain without reset. The stitching now ends every chain on a
register with synchronous reset nearest to its ``scan_out`` pin (``scan: chain 15, 984 flops, ...,
last flop with reset 31.4 um from scan_out``), and the specification states that ``scan_out``
shows that register's value after reset.

The four-state run of r12's final netlist judged 19,493 cycles with no control output unknown::

    four-state: 19493 cycles judged, 0 unknown control outputs
    four_state_sim: PASS

Port register skew
------------------

r11's own check held every port-register group to 30 ps and failed the scan pin registers at
30.7 ps at SS on the final views. The specification now derives each group's budget from the
modes in which its ports carry data ("Port register skew"): the streams keep 30 ps, and the scan
pin registers carry data only in shift, where 5% of the 6.0 ns shift window gives 300 ps.
``scripts/port_skew.tcl`` holds each group to its own budget.

Right after r12's tree every group passed at every corner (SS: ``s_axis`` 13.7 ps, ``m_axis``
12.4 ps, scan pin registers 61.9 ps against 300 ps). On the final views with extracted parasitics ``make check-port-skew`` passed at every corner (SS: ``s_axis`` 27.5 ps and ``m_axis`` 25.2 ps from the register mean, scan pin registers 75.1 ps). Sign-off's clocks check,
however, holds every register on a port path to 5% of the period in each mode, and the
functional constraints give ``scan_in`` and ``scan_out`` port budgets, so in function mode it
judges the scan pin registers at 50 ps::

    fail port_skew/func/SS/clk: 0.075096 ns (at most 0.05), u_buffer.g_pair[3].sram_write_data_q[31]_reg/CLK at 0.564, mean 0.4889; 1 of 263 port registers over

That register is a falling-edge write-data copy at the head of a chain, on the wr gate's scan
sub-branch, whose latest leaf the tree left at 624.2 ps against a balancing target of 542.9 ps,
since leaf padding can only delay a leaf. The miss is a pending row. The next tree must set its
target no earlier than its latest branch, or start the chains on falling-edge registers of an
earlier branch.

Latency for every peak
----------------------

Trial t13-tb's latency run measured 147 cycles against 128 for a peak on the late lane at the last
offset W - P, whose trailer pair waits for the word after the window. The peak search now leaves
that candidate out (``acq_peak``, commit b877bf9), the model does the same, and the latency run
probes the last candidates on both lanes and first reads that meet bank writes. Its worst probe
gives ``FIGURE latency_cycles 103`` (trial t15-tb, every probe exact).

Sign-off's bench run on r12 gave the same figures: ``FIGURE latency_cycles 103`` and
``FIGURE throughput_msym_s 496``, and the latency goal passed.

The ECO stage
-------------

r11's full repair (flow/eco.tcl of that time) reran the detailed router over the whole die and
was stopped, so the routed design's last misses were closed only by threshold-voltage swaps.
In r12 those swaps could not close hold: after routing, hold missed at FF by 3.9 ps on three
scan-input paths from ``u_ingest.beat_data_q`` (west port branch) to ``u_config.coef_mf1``
(cfg branch, 52 ps later at FF), whose cells were RVT already::

    vt eco: routed setup WNS -11.9 ps TNS -43.4 ps at SS, hold WNS -3.9 ps TNS -14.7 ps at FF
    vt eco: 34 cells changed flavor, no cell moved and no wire changed
    timing: routed setup WNS -5.9 ps TNS -5.9 ps at SS, hold WNS -3.9 ps TNS -9.9 ps at FF

The stage is now in the default chain, after the threshold-voltage repair, in two stamped
steps. flow/eco.tcl repairs on the extracted wires (slew and capacitance without margin, hold
with at most 0.3% buffers, setup by sizing and swaps only), locks every unchanged cell while the
placer legalizes, takes the wires off the changed nets and routes them globally with
``-start_incremental`` and ``-end_incremental``. It stops when more than 2,000 nets would be
rerouted. flow/eco_route.tcl routes in detail and fails on any net left without a wire::

    eco: 3 endpoints within 5 ps of setup at SS, 25 within 5 ps of hold at FF
    eco: repaired on estimates setup WNS -3.7 ps TNS -3.7 ps at SS, hold WNS 5.0 ps TNS 0.0 ps at FF
    eco: 18 cells added, resized or moved, 36 of their nets to route (0 of them lost their wires here)
    eco: 38 nets without wires, 38 expected

The first routing attempt stopped 13 minutes in, on a pin more than 100 um from any changed
cell::

    [ERROR DRT-1231] Pin u_plan.next_length_q\[6\]\[7\]_reg/SE does not have access point

The routing step now collects such pins from the router's log, takes the wires off their nets
(which keep their guides from the first global route) and routes again, up to four attempts.
On r12 the second attempt, with ``scan_enable_leaf_546_net`` unwired, passed that pin but
stopped on another SE pin of the scan enable tree after about 60% of the first iteration::

    [ERROR DRT-1231] Pin u_sched.record_word_q\[5\]\[15\]_reg/SE does not have access point

Both pins are SE pins of ``SDFHx1`` cells on leaf nets of the scan enable tree, far from any
change. Trial t16 takes the wires off all 1,190 scan enable leaf nets before routing. Its first run,
at low priority beside the sign-off run's own checks, was killed by the kernel for memory at
10% of the first iteration (30.9 GB). Its rerun on 12 threads passed 90% of the first iteration
without DRT-1231, with 4,154 markers at that point, but had not ended when this record was
written, so it has no routed result, timing or marker count.
Since the stage did not end, ``make finish`` still reads the threshold-voltage repair's
database, and run r12's hold and setup misses stay open. Why the router finds no access point
on pins that it routed in the first detailed route was not traced.

The router still visits every worker of the die in its first iteration, so a repair costs the
pin access step (7 minutes on 14 threads) and a first iteration of about the full route's
length and memory. Routing only a window of the die around the changed nets was tried on cuts
of r12's placement (runs/t14_routing.rst) and is not in the flow.

Detailed routing time and memory
--------------------------------

r11's router took 102 minutes on 14 threads with 38.5 GB at peak and 30,429 markers after the
first iteration. r12's took 99 minutes (5,949 s) with 39.1 GB at peak, 29,316 markers after the
first iteration (24 minutes), 5,199 after the second and none after the seventh::

    [INFO DRT-0199]   Number of violations = 29316.
    [INFO DRT-0267] cpu time = 04:55:47, elapsed time = 00:23:50, memory = 3153.59 (MB), peak = 38174.23 (MB)
    [INFO DRT-0267] cpu time = 19:29:25, elapsed time = 01:33:59, memory = 2569.33 (MB), peak = 39129.29 (MB)

Trial t14 (runs/t14_routing.rst) located the first iteration's markers on windows cut out of
r12's globally routed database. The SRAM pin edges are not the cause. The markers follow the pin
density of the dense logic south of the SRAM row, mostly line-end and recheck markers on M2 at
the M1 pins, and are 2.5 times as dense under the doubled M5 straps as under single ones. About
a third of the M3 markers there are spacing to the M3 pads of the grid's via stacks, which sit
off the M3 tracks. Moving the straps onto the tracks cleared almost all of those and about half
of the M3 markers on the windows, but not the M2 markers, and did not shorten the windows'
routes, so flow/pdn.tcl was not changed. The memory follows the area that a quarter of the die
holds while its workers finish, not the thread count. This class stays open: no change to the
flow made the router cheaper, and the peak stays near 39 GB on a 47 GB machine.

What was not run
----------------

- No sign-off run was made on a database that the ECO stage had repaired.
- The final sign-off run did not start from an empty build: it reused r12's flow stages and views,
  which its stamps accepted.
- Trial t16 (the ECO routing with the wires taken off every scan enable leaf net) has no result.
- ``make signoff``'s summary listed 22 steps passed and 3 failed: idle power, the sign-off run
  and the hand-off check's broken-input twin, which stopped while copying the IR subfolder and
  still expected run r11's chain lengths. Both faults were corrected, and the twin then failed
  as it should on every broken view of the same build, outside ``make signoff``.
- The copy of r12's build caught an empty ``lisboa_acq.lef.1`` that the first hand-off session
  was writing. It was deleted and the manifest written again (r12_handoff_manifest.txt).
- The lock check had nothing to compare in a clone outside the project's workspace (N/A);
  ``signoff run --only lock`` in the workspace passes.
