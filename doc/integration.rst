lisboa-acq integration notes
============================

lisboa-acq is delivered as a flat hard block for the hub ASIC, which carries eight of them. It
takes the channelizer's 128-bit stream on its west edge and drives the detector's 64-bit stream
from its east edge, on one clock ``clk`` at 1.0 GHz. These notes give what you need to place,
clock, time, reset, test and power the block at the top level. The ports and the function behind
them are specified in the interface specification, and the block's own plan in the
specification. Figures marked r24 come from run r24, the routed design of release 1.1.1 built
by ``make signoff`` in a clean clone (commit 357e393), whose views are those of Release 1.1.1:
the insertion delay, the Liberty model's clock-tree range, the ``clk`` pin's capacitance, port
skew, IR drop and idle power. Figures marked r21 come from run r21, the routed design of commit
8a80cdb, whose views are those of Release 1.1, and were not read again on r24, whose RTL carries
three control mends and whose logic is mostly RVT after the leakage recovery. Figures
marked r16 come from run r16, the routed design of commit 2d9532f, whose views are those of
Release 1.0, and were not read again on r21, whose RTL adds the ``ctl`` gate. Figures marked r12
come from run r12, the routed design of commit 0d9629d, and were not read again on r16; the RTL
is the same, and the clock tree and flow changed after r12. Where neither gave a figure, the
figure is marked with the run that made it.

Release 1.2
-----------

Release 1.2 adds configuration packet type 5 (STATUS_CLEAR), which asks for a status beat and
restarts the four status counters once that beat is loaded (interface specification, "Counter
clear"). A clearing beat carries ``m_axis_tid`` = 1, and a plain status beat keeps 0, so software
that reads status beats must take ``m_axis_tid`` into account. Release 1.1 counts type 5 as a bad
packet. The change is planned as an ECO on the release's routed database, so the outline, the pins,
their order and the placement of every cell that the patch keeps stay as in release 1.1
(specification, "Counter clear as an ECO"). The patch adds 31 scan flops, spliced into chains 12
and 13 ahead of existing flops, so those two chains grow and chain 12 changes its inversion; the
hand-off folder's ``lisboa_acq.scan`` of the ECO database gives the chains as built. The tables
below are those of release 1.1.1. No ECO database is signed off yet, so no release 1.2 views exist.

Outline and pins
----------------

The block is 246.348 x 190.350 um, with the core inset by 1.35 um on every side. Every signal pin
is a rectangle 0.024 um wide and 0.2 um deep at the die edge. The table gives each edge's pins in
order, from south to north on the west and east edges and from west to east on the south edge,
with the pin centres in um from the lower-left corner.

=======  =====  ==================================================================  =============
Edge     Layer  Pins, in order                                                      Centres (um)
=======  =====  ==================================================================  =============
west     M4     ``s_axis_tdata[0]`` to ``s_axis_tdata[127]``                        1.740 to
                                                                                    96.636
west     M4     ``s_axis_tuser[0]`` to ``s_axis_tuser[4]``, ``s_axis_tlast``,       97.404 to
                ``s_axis_tvalid``, ``s_axis_tready``                                102.636
east     M4     ``m_axis_tdata[0]`` to ``m_axis_tdata[63]``                         2.028 to
                                                                                    89.772
east     M4     ``m_axis_tid[0]`` to ``m_axis_tid[3]``, ``m_axis_tuser[0]``,        91.164 to
                ``m_axis_tuser[1]``, ``m_axis_tlast``, ``m_axis_tvalid``,           102.300
                ``m_axis_tready``
south    M5     ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ...                3.420 to
                ``scan_out[7]``                                                     106.044
south    M5     ``rst_n``, ``ncr_ref``, ``clk``, ``scan_en``, ``test_mode``         112.908 to
                                                                                    133.452
south    M5     ``scan_in[8]``, ``scan_out[8]``, ... ``scan_in[15]``,               140.268 to
                ``scan_out[15]``                                                    242.940
=======  =====  ==================================================================  =============

``clk`` sits at x = 123.180 um, the centre of the south edge. The north edge has no pins. The
abstract blocks every layer from M1 to M9 from the block's lower edge up to y = 189.65 um, which
covers every shape of the block, so the top routes nothing across it. Its only other pins are the
supply pins on M9 described under `Power bumps and supply`_.
Place the block so that the channelizer abuts the west edge, since the input budget below assumes
it.

Clock
-----

``clk`` is the only clock. It runs at 1.0 GHz in function and at 100 MHz in scan shift. Inside,
a trunk of ``BUFx8`` buffers, which runs whenever the clock does, takes the clock from the pin to
the four root clock gates (``u_gate_wr``, ``u_gate_dp``, ``u_gate_cfg`` and ``u_gate_ctl``). Each
gate is placed at the centre of the registers of its branch, so a gated branch starts in the
middle of its registers and has few levels. The ``ctl`` gate holds the scheduler, the plan's
queues and buffer control, and closes whenever no plan entry is queued or active, so in idle only
the trunk, the ungated branch and the port branches toggle. Its branch is balanced to the
ungated branch's arrival rather than to the latest branch. The ungated branch starts at the pin, and so do three branches for
the port registers: ``west`` for the ``s_axis`` pin registers, ``east`` for the ``m_axis`` pin
registers and ``scan`` for the registers at the chain ends. The branches are balanced at their
roots by delay buffers. Only the leaf drivers of port registers get delay buffers of their own, so
both streams see one clock arrival close to the mean of all registers.

The insertion delay at each corner, from the pin to the registers, is given below (run r24, the
routed design with extracted parasitics). The mean is taken over every register, midway between
its early and late arrival under the 5% derates, and it is the point from which the port budgets
count. The range is the one that the Liberty model states in its ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs for the rising edge, over every register of the block, gated
branches included, without derate.

======  ====================  ============================
Corner  Mean arrival (ps)     Range in the model (ps)
======  ====================  ============================
SS      484.8                 387.2 to 594.7
TT      342.7                 274.6 to 422.8
FF      261.8                 207.3 to 324.4
======  ====================  ============================

The port registers lie close to that mean. Sign-off's clock check allows every port register
50 ps from it in function mode. In r12 it measured 75.1 ps at SS on one scan pin register
(``u_buffer.g_pair[3].sram_write_data_q[31]_reg``, the head of a chain beyond the SRAM row's east
end), 38.5 ps at TT and 24.1 ps at FF. Since run r13 such chains start on a rising-edge flop, and
the check passes in every mode and corner (r13 to r16, r21 and r24; sign-off read 26.9 ps at
worst in r24, and the project's own check on r24's final views puts the ``s_axis``, ``m_axis``
and scan pin registers 20.7, 14.7 and 26.9 ps from the mean of all registers at SS). The project's own check holds the stream pin
registers to 30 ps and the scan pin registers to 300 ps, the budgets of the modes in which their
ports carry data. Right after r12's tree, with parasitics estimated from placement, the stream pin
registers lay within 17.8 ps of the mean of all registers at SS, 10.8 ps at TT and 13.4 ps at FF,
and the scan pin registers within 77.4, 41.5 and 24.7 ps. The check did not run on r12's final
views.

Balance the top's tree to the block's ``clk`` pin, not to the block's registers. The model's
arcs already hold the block's tree, as the next section shows. The ``clk`` pin presents
1.07 fF at SS, 1.13 fF at TT and 1.21 fF at FF (r24's Liberty models; r12 and r21 gave 0.90,
0.96 and 1.04 fF).

``ncr_ref``, the 27 MHz network clock reference, is not a clock inside the block. It is sampled as
data by a three-flop synchronizer, so route it as an asynchronous signal.

Port timing
-----------

The stream ports reach registers next to their pins, and the budgets count from the mean clock
arrival at the block's registers, as given under `Clock`_. They hold at every corner.

=================================  =========================  ======================================
Ports                              Budget                     Reason
=================================  =========================  ======================================
``s_axis_tvalid``, ``tdata``,      input delay 0 to 400 ps    the channelizer abuts the west edge
``tuser``, ``tlast``
``s_axis_tready``                  output delay 0 to 400 ps   the same interface
``m_axis_tvalid``, ``tdata``,      output delay 0 to 500 ps   the detector sits across the die
``tid``, ``tuser``, ``tlast``
``m_axis_tready``                  input delay 0 to 500 ps    the same interface
``ncr_ref``, ``rst_n``             max delay 1.0 ns from the  asynchronous, first synchronizer stage
                                   pin, no hold
=================================  =========================  ======================================

An input delay of 400 ps means that your data may arrive at the pin up to 400 ps after the clock
edge reaches the block's registers on average, that is 885 ps after the edge at the ``clk`` pin
at SS (484.8 + 400 in r24). An output delay of 500 ps leaves you 500 ps of the next cycle for your
wire and your capture register's setup, counted from the same mean arrival. The block was closed
with a ``BUFx2_ASAP7_75t_R`` driving every input and 10 fF on every output. A driver that is
weaker, or a load that is larger, eats into the budget.

How the Liberty model carries them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three models (``lisboa_acq_SS.lib``, ``_TT.lib`` and ``_FF.lib``) are written by OpenROAD's
``write_timing_model`` from the routed design with extracted parasitics, each in a session of its
own with only its corner loaded. With several corners loaded, the fast model takes the slow
corner's clock-to-output delays, which hides hold misses at the top. The models describe the
function mode: ``scan_en`` and ``test_mode`` are held at 0 and have no arcs.

* Each stream input has a ``setup_rising`` and a ``hold_rising`` arc to ``clk``, and each output a
  ``rising_edge`` arc from ``clk`` with a table over the load. ``scan_in`` bits whose chain starts
  on a falling-edge flop have falling-edge arcs. The arcs are measured at the block's pins, so
  they hold the block's clock tree. A setup arc is negative where the clock reaches the register
  later than the data.
* The arcs are nominal. ``write_timing_model`` left the constraints' 5% derates out: the
  ``s_axis_tdata[1]`` hold arc at FF (196.9 ps for falling data) and the ``s_axis_tvalid`` setup
  arc at SS (-107.2 ps) equal the flat paths' clock and data delays without derate within 1 ps
  (r12).
* The models were written without a driving cell on any input, because ``write_timing_model``
  adds a driver's delay to every arc from its port, and from the clock port to every arc of the
  block. Time your own drivers into the pins, with the pin capacitance that the model states.
* Read the model with your clock propagated. With the clock ideal, OpenSTA adds the model's
  clock-tree arcs once more: the ``s_axis`` input's setup slack below read -203.3 ps instead of
  +193.2 ps at SS (r12), which is the 396.6 ps of the minimum clock-tree arc.

Your budgets are met when your arrival at each input pin, counted from the clock edge at the
``clk`` pin, satisfies the model's setup and hold arcs with 30 ps of setup and 8 ps of hold
uncertainty, and when your capture of each output allows for the model's clock-to-output delay at
your load.

The table compares the worst input and output path of each stream as the model times them and as
the flat design times them, in OpenSTA, on the hand-off views of run r16. For the model,
``scripts/handoff_paths.tcl`` puts it alone in a wrapper with the clock propagated, input delays
of the mean arrival plus the budget, output delays of the budget less the mean arrival, a
``BUFx2_ASAP7_75t_R`` driver and 10 fF. The flat design is the final netlist with its SPEF and
``lisboa_acq_func.sdc``. Setup is taken at SS and hold at FF. ``make handoff-paths`` repeats it on
the folder's views.

=================  =====  ======================  ===================================  ==========  =========
Path               Check  Port                    Register in the flat design          Model (ps)  Flat (ps)
=================  =====  ======================  ===================================  ==========  =========
``s_axis`` input   setup  ``s_axis_tvalid``       ``u_ingest.beat_select_q[7]_reg``    191.9       110.8
``s_axis`` input   hold   ``s_axis_tdata[1]``     ``u_ingest.beat_data_q[1]_reg``      55.5        22.1
``s_axis`` output  setup  ``s_axis_tready``       ``tready_q_reg``                     268.9       301.3
``s_axis`` output  hold   ``s_axis_tready``       ``tready_q_reg``                     118.5       95.9
``m_axis`` input   setup  ``m_axis_tready``       ``u_output.tdata_q[10]_reg``         97.4        16.8
``m_axis`` input   hold   ``m_axis_tready``       ``u_output.tlast_q_reg``             68.3        33.3
``m_axis`` output  setup  ``m_axis_tdata[51]``    ``u_output.tdata_q[51]_reg``         149.4       180.7
``m_axis`` output  hold   ``m_axis_tvalid``       ``u_output.tvalid_q_reg``            65.6        45.4
=================  =====  ======================  ===================================  ==========  =========

The slack is the worst of the path's group of ports (``make handoff-paths`` on r16's views). The
port and register are those of the flat design's worst path.

Every path meets its budget in both views, but they differ by up to 81 ps. Two causes were traced
on r12's paths, which differed in the same way. The nominal arcs leave out the 5% derate of the clock and data delays, which is
about 40 ps of the ``s_axis_tvalid`` setup at SS and 16 ps of the ``s_axis_tdata[1]`` hold at
FF. The flat constraints count the budgets from the clock pin of one register (the reference pin
under `Hand-off views`_), whose arrival OpenSTA takes late on setup paths and early on hold paths,
41.7 ps after the mean at SS and 14.3 ps before it at FF (r12). This makes the flat design's inputs
pessimistic and its outputs optimistic against the mean. The ``m_axis_tready`` setup, which the
flat design meets by 16.8 ps, reads 97.4 ps in the model (r16). At FF the model reads 33 to 35 ps
more hold slack than the flat design on the inputs and 20 to 23 ps more on the outputs (r16),
so keep that margin when you balance your tree to the model, and time the assembled top flat,
with ``lisboa_acq.v``, its SPEF and ``lisboa_acq_func.sdc``, before you sign it off.

Reset
-----

``rst_n`` is active low and asynchronous. The block synchronizes its release and follows it with a
two-flop reset pipeline. ``s_axis_tready`` is low around a reset, at the edges given under "Reset
pipeline" in the specification: if ``rst_n`` rises between edges f0 - 1 and f0, the first beat can
be accepted at edge f5. The channelizer keeps a beat offered until it is accepted, as AXI4-Stream
requires. No port accepts a transfer while the logic behind it is in reset.

A reset of one slice alone leaves the other slices running. It clears the slot counter, the plan
and the coefficients, so after it the host sends a COUNTER_LOAD packet to realign the slot counter
with network time, then reloads the coefficients and the plan. The window-open tick in each
descriptor shows that the slice has realigned.

``test_mode`` bypasses the reset synchronizer, which shortens the release by two cycles (first
beat at f3). ``test_mode`` must not change within four cycles of an edge of ``rst_n``. Tie
``scan_en`` and ``test_mode`` low in function.

Scan
----

The block has full scan in 16 chains of 951 to 1,023 flops (15,741 in all, runs r13 to r16), from
``scan_in[i]`` to ``scan_out[i]``. The hand-off folder's ``lisboa_acq.scan`` lists each chain's
ports, length, first and last register, the number of falling-edge flops, the edge at which its
``scan_in`` is taken, and whether it inverts. It is traced from the final database and checked
against the flow's stitch report. The chains of r13 to r16 (the same placement; read from r16's ``lisboa_acq.scan``) are:

=====  =====  ================  =======  =================================================  ====================================
Chain  Flops  ``scan_in`` edge  Inverts  First register                                     Last register
=====  =====  ================  =======  =================================================  ====================================
0      977    rising            yes      ``u_ingest.beat_data_q[2]_reg``                    ``u_config.coef_ref0[39]_reg``
1      951    rising            yes      ``u_ingest.beat_data_q[16]_reg``                   ``u_config.coef_ref0[10]_reg``
2      1,023  falling           yes      ``u_buffer.g_pair[0].sram_write_data_q[35]_reg``   ``u_config.coef_ref0[40]_reg``
3      984    falling           no       ``u_buffer.g_pair[0].sram_write_data_q[76]_reg``   ``u_corr.group_load_reg``
4      984    falling           no       ``u_buffer.g_pair[1].sram_write_data_q[52]_reg``   ``u_corr.save_carry[0][37]_reg``
5      983    falling           yes      ``u_buffer.g_pair[1].sram_write_data_q[69]_reg``   ``u_corr.save_carry[0][75]_reg``
6      984    falling           no       ``u_buffer.g_pair[2].sram_write_data_q[81]_reg``   ``u_config.entry_valid_reg``
7      984    falling           no       ``u_buffer.g_pair[2].sram_write_data_q[127]_reg``  ``u_plan.compare_valid_q[8]_reg``
8      984    falling           no       ``u_buffer.g_pair[3].sram_write_data_q[125]_reg``  ``u_plan.late_q[7]_reg``
9      984    falling           no       ``u_buffer.bank_address_q[6][1]_reg``              ``u_buffer.drop_count_q[4][2]_reg``
10     983    falling           yes      ``u_buffer.g_pair[3].sram_write_data_q[96]_reg``   ``u_buffer.slot_valid_q[5][1]_reg``
11     984    falling           no       ``u_buffer.g_pair[3].sram_write_data_q[61]_reg``   ``u_plan.late_total_q[2]_reg``
12     991    falling           yes      ``u_buffer.g_pair[3].sram_write_data_q[117]_reg``  ``u_sched.record_count_q[5][0]_reg``
13     984    rising            no       ``u_output.tdata_q[51]_reg``                       ``u_buffer.count_dropped_q[2]_reg``
14     977    rising            yes      ``u_output.tdata_q[55]_reg``                       ``u_plan.count_refused_q[5]_reg``
15     984    rising            no       ``u_output.tdata_q[8]_reg``                        ``u_config.count_bad_q[1]_reg``
=====  =====  ================  =======  =================================================  ====================================

Shift with these pin settings:

=============  =======  ================================================================
Pin            Value    Reason
=============  =======  ================================================================
``clk``        100 MHz  shift clock, 10 ns period
``scan_en``    1        every scan flop takes its scan input and every clock gate is open
``test_mode``  1        the reset synchronizer is bypassed
``rst_n``      1        held inactive while the chains shift, changed only between patterns
=============  =======  ================================================================

The 592 falling-edge SRAM input registers lead their chains, so no lockup latch is needed. A
chain led by them takes ``scan_in`` at the falling edge of ``clk``, and the others at the rising
edge. ``scan_out`` changes after the rising edge. The scan flops shift through their inverting
output, so a chain of odd length inverts. The shift constraints give the tester 4 ns of the 10 ns
period on each side: ``scan_in`` may change up to 4 ns after the mean clock arrival, and
``scan_out`` is captured with 4 ns of output delay (input and output delays 0 to 4,000 ps in
``lisboa_acq_shift.sdc``). The SRAMs are not enabled while ``scan_en`` is high.

In function, the scan pins keep budgets of their own (``scan_in`` 0 to 100 ps, because chains
start on falling-edge flops, and ``scan_out`` 0 to 500 ps). Each chain ends on a register with a
synchronous reset, so ``scan_out`` shows the inverted state of that register and is known from
the first clock edge of a reset with ``scan_en`` low. It carries no data in function, so use no
``scan_out`` bit as a functional signal.

Power bumps and supply
----------------------

The block takes its supply only from the hub's 50 um bump array over it, VDD and VSS alternating
in both directions. The nets are ``VDD`` (0.7 V typical, 0.63 V at SS) and ``VSS``. Place the
block so that the array falls on the 20 positions below, measured from the block's lower-left
corner. The array of five columns and four rows is centred on the die, and VDD takes the positions
whose column and row indices add up to an even number.

===  ===========================================  ===========================================
Row  VDD bumps (x, y in um)                       VSS bumps (x, y in um)
===  ===========================================  ===========================================
0    (23.174, 20.175), (123.174, 20.175),         (73.174, 20.175), (173.174, 20.175)
     (223.174, 20.175)
1    (73.174, 70.175), (173.174, 70.175)          (23.174, 70.175), (123.174, 70.175),
                                                  (223.174, 70.175)
2    (23.174, 120.175), (123.174, 120.175),       (73.174, 120.175), (173.174, 120.175)
     (223.174, 120.175)
3    (73.174, 170.175), (173.174, 170.175)        (23.174, 170.175), (123.174, 170.175),
                                                  (223.174, 170.175)
===  ===========================================  ===========================================

Each bump lands on the M9 straps under its 16 um pad. The abstract gives them as the supply pins:
28 rectangles for each net, 1.6 um wide and 16 um long, two or three under each pad. M8 and M9
carry the block's own power straps and nothing else. The rows at y = 120.175 and 170.175 um lie
over the SRAM row along the north edge, which is the block's IR hot spot together with the
correlator.

The specification's IR-drop limit covers the block's static drop from the bumps to the cell and
macro pins. It is 3% at 1.25 times the power-virus power, that is 16.8 mV at the power-virus power
itself. Sign-off of run r24 read 4.00 mV of worst drop on VSS (0.57% of 0.7 V) and 3.74 mV on VDD
(0.53%) at the 83.6 mW of the ``workload`` run, which is the power virus, with the bumps as the
only sources. At 1.25 times that power the drop is 5.00 mV (0.71%). Any
drop above the bumps, in the package and the bumps themselves, belongs to the chip's budget and
adds to the block's. The IR report and its activity are handed off in the folder's ``ir``
subfolder once sign-off has run.

In idle (the stream at full rate and no slot scheduled) the standard cells draw 12.6% of their
power in the ``workload`` run at SS, 1.763 mW against 14.024 mW on r24's final netlist with its
extracted parasitics, within the specification's 15%. At TT the share is 8.4% (1.441 mW against 17.216 mW). Leakage is 0.690 mW of the
idle figure at SS, after the leakage recovery gave most LVT logic the RVT flavor. The ``ctl``
gate stops the scheduler, the plan's queues and buffer control in idle. Of the 0.656 mW of idle
clock power at SS, the ungated branch's buffers take 0.296 mW and its leaf buffers 0.136 mW, most
of them for the 151 stream pin registers of ingest. The SRAMs add 1.117 mW in idle and 18.509 mW
under the workload by their typical-only Liberty model, an estimate.

Latency and throughput
----------------------

The detector and the channelizer can rely on these figures, derived under "Latency" and "Datapath
load and the short-burst envelope" in the specification.

* The block never lowers ``s_axis_tready`` outside reset, so it never stalls the channelizer at
  the aggregate 992 Msample/s.
* With no other burst queued and ``m_axis_tready`` high, the first corrected sample beat is valid
  on ``m_axis`` 100 cycles after the edge at which the window's closing beat is accepted, plus one
  cycle when the first pass-two sample lies late in its word, and plus one cycle for each write
  that meets a first read on its bank. The worst case is 103 cycles, against the specification's
  128. The ``latency`` testbench run holds every probe to its exact figure and measured 103 at
  worst (trial t15-tb, on the RTL).
* The peak search leaves out the last candidate offset on the late timing phase, whose pass two
  would have to wait for the carrier's next beat. A burst more than 16 symbols late whose true
  peak lies there, or a false peak there, is reported at the best remaining candidate instead, so
  the figures above hold for every burst.
* All 16 carriers at 31 Msymbol/s are served for bursts of 63 symbols or more (496 Msymbol/s, as
  the ``workload`` run measures). Shorter bursts are served while the average load allows. Beyond
  that, windows are dropped and counted, never corrupted.
* ``m_axis`` follows AXI4-Stream, so a beat stays on the port until it is accepted. A detector
  that holds ``m_axis_tready`` low for long slows the datapath, and windows that can then not be
  served are dropped and counted, never corrupted.

Estimates on the SRAM model
---------------------------

The kit's ``fakeram_256x128`` has a typical view only, and no layout. These figures rest on it and
are estimates:

* the block's internal timing on the SRAM paths (the read path into the read register and the
  hold of the macro inputs), timed with the typical view and a 10% derate at every corner. The
  block's sign-off slack of run r16 (setup +11.1 ps at SS, hold +2.9 ps at FF; r14: +15.2 and
  +3.7 ps) includes them;
* the static IR drop and the power figures, which count each SRAM at 6 mW at full access, as the
  requirements set;
* the GDS, in which each SRAM is an empty cell. You merge the macro's own layout at the top.

The stream ports' paths start and end at registers of the ingest and output units and reach no
SRAM pin, so the port timing above does not rest on the SRAM view.

Hand-off views
--------------

``make handoff`` writes the views of one run's final database, as ``FLOW_DIR`` holds it, into
``build/handoff`` (``HANDOFF_DIR``), and ``make signoff`` runs it. Set ``HANDOFF_RUN`` to the
run's name, which the manifest records.

==========================  ========================================================================
File                        Contents
==========================  ========================================================================
``lisboa_acq.gds``          layout of the routed block, SRAMs as empty cells
``lisboa_acq.lef``          abstract: signal pins, supply pins on M9 under the bumps, M1 to M9
                            blocked over the block's shapes
``lisboa_acq_SS.lib``,      timing models, one corner each
``_TT.lib``, ``_FF.lib``
``lisboa_acq.v``            final netlist without supply ports, taps and fill
``lisboa_acq_supply.v``     final netlist with ``VDD`` and ``VSS`` ports and every cell, for LVS
``lisboa_acq_SS.spef``,     parasitics of each corner. ASAP7 has one extraction rule set, so the
``_TT.spef``, ``_FF.spef``  three are the same extraction, as sign-off extracts each corner
``lisboa_acq_func.sdc``,    constraints of each mode in plain SDC, in ps and fF
``lisboa_acq_shift.sdc``
``lisboa_acq.scan``         scan chains and shift settings
``MANIFEST``                every file with its size and SHA-256, the run and the commit
``ir/``                     power-virus IR report with its activity, after sign-off
==========================  ========================================================================

The SDC files are evaluated from the project's constraints on the final database. They read
alone, without any of the tools' own files and without Tcl variables. The port budgets name the
clock pin of the register nearest the mean clock arrival at all three corners as their reference
pin (``u_corr.line[0][658]_reg/CLK`` in function, r16), so they serve for timing
the block flat with its netlist and SPEF. With the Liberty model, use the budgets as described
under `Port timing`_ instead.

``make handoff-check`` holds each view to its source: every view present, the netlists' ports and
supply ports, each signal pin on its edge and layer, every bump feed point of the sign-off
configuration on a supply pin of its net, the three models' clock-to-output delays at least a
tenth apart from corner to corner, each SPEF of this design, the scan description against the
stitch report, the manifest against the files, and each SDC read alone by OpenSTA with the
netlist, whose constraints must equal those of the session that evaluated it. ``make
handoff-check-bad`` shows each of these checks failing on a broken view: a folder without its scan
description, a fast model copied from the slow one, an abstract without its VSS pins and with
``clk`` on M4, a supply netlist without its VSS port, a SPEF of another design, a chain described
one flop short, the project's constraints read as they stand, and a changed input budget. The views of
run r16 passed ``make handoff-check``, and ``make handoff-check-bad`` failed as it should on each
broken copy of them.
