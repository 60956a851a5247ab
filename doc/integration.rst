lisboa-acq integration notes
============================

lisboa-acq is delivered as a flat hard block for the hub ASIC, which carries eight of them. These
notes give what you need to place, clock, reset, power and time the block at the top level. The
ports are specified in the interface specification and the block's own plan in the specification.

Clock
-----

The block has one clock, ``clk``, at 1.0 GHz in function and 100 MHz in scan shift, on one pin at
the centre of the south edge. Inside, three root clock gates (dp, wr and cfg) sit next to the
root. Every stream pin register hangs on the ungated branch, so the ``s_axis`` and ``m_axis`` port
groups see one clock arrival, within 50 ps of its mean. The Liberty model gives the block's clock
latency, and you balance the top's tree to it.

``ncr_ref``, the 27 MHz network clock reference, is not a clock inside the block. It is sampled as
data through a three-flop synchronizer, so you route it as an ordinary asynchronous signal.

Reset
-----

``rst_n`` is active low and asynchronous. The block synchronizes its release and follows it with
a two-flop reset pipeline, and ``test_mode`` bypasses the synchronizer, which shortens the release
by two cycles. ``s_axis_tready`` is low around a reset, at the edges given under "Reset pipeline"
in the specification, so the channelizer keeps a beat offered until it is accepted, as AXI4-Stream
requires. The same section says how long ``test_mode`` must stay steady around an edge of
``rst_n``.

A reset of one slice alone leaves the other slices running. It clears the slot counter, the plan
and the coefficients, so after it the host sends a COUNTER_LOAD packet to realign the slot counter
with network time, then reloads the coefficients and the plan. The window-open tick in each
descriptor shows that the slice has realigned.

Pins and port budgets
---------------------

=============================  =====  =====  ==================================================
Group                          Pins   Edge   Placement
=============================  =====  =====  ==================================================
``s_axis_*``                   136    west   beside the logic strip, facing the channelizer,
                                             which abuts the block
``m_axis_*``                   73     east   beside the logic strip, toward the detector across
                                             the die
``clk``                        1      south  centre of the edge
``rst_n``, ``ncr_ref``,        37     south  either side of ``clk``
``scan_*``, ``test_mode``
=============================  =====  =====  ==================================================

The budgets below count from the mean clock arrival at the block's port registers.

=================================  =========================  ======================================
Ports                              Budget                     Reason
=================================  =========================  ======================================
``s_axis_tvalid``, ``tdata``,      input delay 0 to 400 ps    the channelizer abuts the west edge
``tuser``, ``tlast``
``s_axis_tready``                  output delay 0 to 400 ps   the same interface
``m_axis_tvalid``, ``tdata``,      output delay 0 to 500 ps   the detector sits across the die
``tid``, ``tuser``, ``tlast``
``m_axis_tready``                  input delay 0 to 500 ps    the same interface
``ncr_ref``, ``rst_n``             max delay 1.0 ns           asynchronous, first synchronizer stage
=================================  =========================  ======================================

Every input, the clock included, is timed with a ``BUFx2_ASAP7_75t_R`` driver, and every output
with a load of 10 fF. A top-level driver that is weaker, or a load that is larger, eats into the
budget above.

Scan
----

``scan_en`` and ``test_mode`` are both 1 in shift and both 0 in function. The 16 chains of 950 or
951 flops each run from ``scan_in[i]`` to ``scan_out[i]`` and are stitched after placement, so the
RTL ties ``scan_out`` low. Each chain inverts, because the scan flops shift through QN. While
``scan_en`` is high the SRAMs are not enabled.

Power bumps and IR share
------------------------

The block takes its supply only from the hub's 50 um bump array over it, VDD and VSS alternating in
both directions. You place the block so that the array falls on the 20 bump positions listed under
"Power grid and bump array" in the specification, measured from the block's lower-left corner. The
die outline, derived under "Die size" in the specification, is the floorplan's until RTL freeze,
and the bump positions follow it. Two bump rows lie over the SRAM row along the north edge, which
is the block's IR hot spot together with the correlator. Inside the block, M8 and M9 carry the
block's own power straps and nothing else, so the top routes nothing over the block on any layer up
to M9.

The specification's IR-drop limit covers the block's static drop from the bumps to the cell and
macro pins, and the block uses all of it. Any drop above the bumps, in the package and the bumps
themselves, belongs to the chip's budget and adds to the block's. The power-virus power, the grid
and the split of the limit between its levels are given in the specification, and the workload
run's power replaces the estimate there.

Hand-off views
--------------

The block is handed off with the views below, each to be built by the Makefile from the block's own
checkout and the installed tools. The flow now stops after detailed placement, so none of them is
built yet.

* GDS of the routed block,
* LEF abstract of the block,
* Liberty timing models for the slow (SS, 0.63 V, 100 C) and fast (FF) corners, each written in a
  session of its own and from an SDC without ``set_driving_cell``,
* the final netlist, with the scan chains stitched,
* SPEF of the routed block,
* the SDC of each mode (``func`` and ``shift``),
* the power-virus IR report with the workload run's activity, and the idle-to-full power figure.

The SRAM views of the kit are typical only, so every figure that rests on them is an estimate.
