Trials t19 to t21: hold cells, wide nets and the capture register's flavor
===========================================================================

Trials t19 and t20 ran on run r13's databases (flow of 63130a7, build of r13's clone), t21 on run
r14's clock tree database, which is r13's figure for figure: t19 is the
global-route stage of commit 662870a (the same code as eb539dc, which corrects a comment) on
r13's clock tree database, and t20 a version of the
threshold-voltage repair on r13's routed database that was not committed, followed by the
version that commit e2157f2 holds. Neither trial was routed or signed off; run r14 carries t19's
global-route scripts and e2157f2's repair.

t19: hold cells by the path's skew, and nets over 40 loads
----------------------------------------------------------

r13 left two misses that the global-route stage could have prevented: six scan-input and data
paths from the ``west`` port branch into the ``cfg`` branch missed hold at FF by up to 5.6 ps, and
net7500 (54 loads) missed the slew limit at its far pins. Its setup miss sat on a path through a
56-load select net.

Reading the skew. On r13's tree database with placement estimates, at FF with both test pins
free, the script read every hold path within 30 ps at an ``SI`` or ``D`` pin and its path end's
numbers: ``target_clk_path`` arrival (the late capture clock, 299.1 ps for
``u_config.coef_mf1[5]_reg``), the data required time, the hold time and the launch register's
clock pin arrival. The late capture arrival less the early launch arrival put 12,772 of 13,011
``SI`` pins at 20 ps or more, because it counts the derates on the whole clock path. The data
required time less the hold time less the launch arrival counts common-path pessimism. The
probe that read it also took off the 8 ps of hold uncertainty, which flow/scan_hold_pad.tcl keeps
in; on the script's scale each figure below is 8 ps higher, and its bound of 25 ps is 17 ps here.
The probe read (ps, 10 ps bins; 15,782 of the 15,919 ``SI`` and ``D`` pins within 30 ps, the rest start at a
port or have no launch clock pin)::

    eff -20: 4    eff -10: 465   eff 0: 7302   eff 10: 4043   eff 20: 1498   eff 30: 592
    eff 40: 345   eff 50: 373    eff 60: 446   eff 70: 366    eff 80: 278    eff 90: 50
    eff 100: 16   eff 120: 4

    u_config.coef_mf1[2]_reg/SI   slack 4.5   launch clock 252.7   eff 43.2
    u_config.coef_mf1[6]_reg/SI   slack 8.8   launch clock 252.0   eff 38.4
    u_config.coef_mf1[54]_reg/D   slack 10.2  launch clock 252.8   eff 39.2
    u_config.coef_mf1[15]_reg/SI  slack 10.8  launch clock 252.8   eff 42.9
    u_config.coef_mf1[56]_reg/SI  slack 10.7  launch clock 253.4   eff 14.1   (same branch)

Paths within one branch read 10 to 15 ps, the ``west`` to ``cfg`` paths 38 to 43 ps (18 to 23
and 46 to 51 ps on the script's scale). The
launch register's clock-to-output, the path's first data arrival less that clock pin arrival,
read 30 to 70 ps for rising-edge launches; 531 read about 545 ps, the falling-edge launches, for
which the script takes the falling edge's arrival. flow/scan_hold_pad.tcl now pads ``SI`` and
``D`` pins within 35 ps of hold whose path reads 25 ps or more by this measure, one cell a pin,
the smallest of ``HB1xp67`` to ``HB4xp67`` that covers the deficit. The bound of 25 ps sits 2 ps above the
highest same-branch figure of the sample above, and the histogram has about 1,500 pins between 17
and 30 ps on the probe's scale, so the padding also takes many pins whose paths stay within one
branch; that costs cells and a little power, not timing, and is left so.

Global route stage of 662870a on r13's tree database (6 threads, 63 min)::

    fanout: 121 signal nets over 40 loads before repair
    [INFO RSZ-0038] Inserted 244 buffers in 172 nets.
    fanout: 0 signal nets over 40 loads after repair
    scan hold: round 1, 4270 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 4187 padded (131 HB3xp67_ASAP7_75t_R, 2092 HB1xp67_ASAP7_75t_R, 1964 HB2xp67_ASAP7_75t_R), 83 D pins left for setup
    scan hold: round 2, 130 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 39 padded (1 HB2xp67_ASAP7_75t_R, 38 HB1xp67_ASAP7_75t_R), 91 D pins left for setup
    timing: global route repaired setup WNS 3.1 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF
    cells: global route repaired 105342 standard cells, 15168.5 um2 without taps, SLVT 1.5%

r13 at the same point: 102 buffers on 51 nets, 354 pins padded with 416 ``HB1xp67``, setup +2.9
ps, hold +14.9 ps, 101,394 cells, 14,902.7 um2. The final congestion report shows no overflow on
any layer (M2 44.7%, M3 35.5% usage). Each of r13's six hold misses has a hold cell in front of it
in t19's database (``HB2xp67`` before ``coef_mf1[2]``, ``[5]``, ``[6]`` and ``[12]``, ``HB1xp67``
before ``coef_mf1[15]/SI`` and ``coef_mf1[54]/D``). The padding took about 20 minutes of the
stage. The hold cells' area is 279 um2, 1.8% of the cell area.

t20: the capture register one flavor faster
-------------------------------------------

r13's setup miss ends at ``u_output.tdata_q[0]_reg/D`` with every data cell SLVT already. The
kit's SS tables give the SLVT scan flop about 15 ps less setup time than the RVT one at 40 to 80
ps on ``D`` (LVT about 8 ps less). A version of flow/vt_eco.tcl swapped the capture register of
each path with no faster data cell left, and kept the swap only where the register's outputs held
2 ps of hold at FF. On r13's routed database, in the stage's session with both corners loaded::

    vt eco: capture register u_output.tdata_q\[0\]_reg kept R, hold 0.8 ps on its outputs
    vt eco: capture register u_output.tdata_q\[41\]_reg to L, hold 4.1 ps on its outputs
    vt eco: capture register u_output.tdata_q\[12\]_reg to L, hold 6.2 ps on its outputs
    vt eco: capture register u_output.tdata_q\[16\]_reg to L, hold 15.7 ps on its outputs
    vt eco: setup round 2, 3 swaps, setup WNS -650.1 ps TNS -664.8 ps at SS, hold WNS -5.6 ps TNS -27.3 ps at FF

The register that missed could not be swapped: a path that it launches held 0.8 ps of hold. After
the three swaps the two-corner session read -650 ps of setup, while the same database read at SS
alone, as sign-off reads it, gave -5.26 ps on ``tdata_q[0]`` and moved ``tdata_q[12]`` from +11.1
to +14.7 ps. The two-corner session's timing of a register that changed flavor cannot be trusted,
and the hold swaps that followed were judged on it, so the change was not committed.

In that session report_checks still found the worst path at -3.8 ps, so it is the timer's
running worst slack that goes wrong after swaps, not the path search; r13's own stage had
read -785.6 ps after its hold swaps the same way. Two more findings came from the same database.
Read at SS alone with the extracted wires read before the constraints, as sign-off reads them,
``tdata_q[0]`` misses by 5.26 ps; read with the constraints first, as the stage did, it misses by
14.7 ps, because the port budgets count from the registers' mean clock arrival as it stands when
the constraints are read. And with both corners loaded, ``tdata_q[0]``'s outputs read 0.8 ps of
hold where FF alone reads 10.1 ps.

Commit e2157f2 therefore reads worst and total slack from a path search, reads the wires before
the constraints, and does the register step in sessions of one corner each: the capture
registers of paths whose setup slack at SS alone is under 3 ps are listed, and at FF alone, with the test
pins free, each goes SLVT or else LVT only where every path that it launches or captures keeps
2 ps of hold. On r13's routed database::

    vt eco: routed setup WNS -7.1 ps TNS -10.9 ps at SS, hold WNS -5.6 ps TNS -27.3 ps at FF
    vt eco: setup round 1, 16 swaps, setup WNS -4.0 ps TNS -4.0 ps at SS, hold WNS -5.6 ps TNS -27.3 ps at FF
    vt eco: at SS alone u_output.tdata_q[0]_reg/D misses setup by 5.0 ps, its register may go faster
    vt eco: register u_output.tdata_q\[0\]_reg as SL would leave -5.1 ps of hold at FF
    vt eco: register u_output.tdata_q\[0\]_reg as L would leave 0.8 ps of hold at FF
    vt eco: register u_output.tdata_q\[0\]_reg keeps R, hold at FF alone 10.1 ps
    vt eco: setup at SS alone, function mode: WNS -5.0 ps TNS -5.0 ps, worst endpoint u_output.tdata_q[0]_reg/D
    vt eco: hold at FF alone, function mode: WNS -5.6 ps TNS -17.9 ps, worst endpoint u_config.coef_mf1[5]_reg/SI

On r13 the register could not go faster, since its scan output into
``u_output.queue_data_q[1][2]_reg/SI`` would lose its hold; in r14 no path missed setup after the
data cells' swaps, so the register step had nothing to do. A first version of the step crashed
(signal 11) when it read a path's endpoint after a second search had freed the path; the path is
now read first.

t21: wide nets' buffers made at least BUFx6f
--------------------------------------------

Run r14 (runs/r14_closure.rst) carried t19's split of nets over 40 loads and missed the slew limit
at SS on four of the new nets: each buffer that the repair put in was a BUFx2 on 40 loads, and
the far pins reached 0.384 ns on the extracted wires. On those wires, in a timing session at SS
alone with the four drivers' masters changed, the worst far pin read 0.335 ns with an SLVT
BUFx2, 0.257 ns with BUFx4f, 0.198 ns with BUFx6f and 0.159 ns with BUFx12f. flow/global_route.tcl
now makes every buffer that drives more than 24 loads at least a BUFx6f, in its own flavor,
right after that repair and before the placement is legalized.

The global-route stage with this change, on r14's clock tree database (4 threads, beside r14's
sign-off run)::

    fanout: 121 signal nets over 40 loads before repair
    fanout: 0 signal nets over 40 loads after repair
    fanout: 519 buffers on nets over 24 loads made BUFx6f
    scan hold: round 1, 4293 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 4239 padded (130 HB3xp67_ASAP7_75t_R, 2131 HB1xp67_ASAP7_75t_R, 1978 HB2xp67_ASAP7_75t_R), 54 D pins left for setup
    scan hold: round 2, 107 pins within 35.0 ps of hold at FF on 25.0 ps of skew or more, 42 padded (1 HB2xp67_ASAP7_75t_R, 41 HB1xp67_ASAP7_75t_R), 65 D pins left for setup
    timing: global route repaired setup WNS 2.9 ps TNS 0.0 ps at SS, hold WNS 14.9 ps TNS 0.0 ps at FF
    cells: global route repaired 105391 standard cells, 15199.2 um2 without taps, SLVT 1.1%

(r14 at the same point: setup +3.1 ps, hold +14.9 ps, 105,342 cells, 15,168.5 um2.) No overflow.
On the stage's database, 595 signal nets have more than 24 loads: 565 are driven by BUFx6f, 21
by larger buffers and 9 by logic cells (XNOR2x2, OR2x2, XOR2x2, OA21x2), and none by a buffer
weaker than x6. 519 buffers were sized, far more than the four that missed: the rule takes every
placement and repair buffer on a wide net. The stage's cell area came out 30.7 um2 above r14's,
with 55 more hold cells, and the larger buffers draw some more switching power. The
trial was not routed, so whether the four nets' far pins now meet the limit on extracted wires
is not known; the nine nets on logic drivers are not covered by the rule (none of them missed in
r14).
