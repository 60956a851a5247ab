r10: flat synthesis, balanced scan ends, SRAM fan-out and a threshold-voltage repair
======================================================================================

Run r10 took the frozen RTL (commit fc7b6b2) from synthesis to GDS with the flow of commits
8a59406, 9ea8141 and 5ad25d3, and finished through the threshold-voltage repair stage added after
it (commit 1422226). Detailed routing ran on 14 threads, every other stage on eight. It answers the
misses of r09 (r09_first_routed.rst) one by one:

================================  ===========================================================
r09 miss                          Change in r10
================================  ===========================================================
rtl check: 932 flops without      The netlist is synthesized flat, so coarse synthesis cuts
their RTL names                   register arrays as a flattened reading of the RTL does. A name
                                  comparison against that reading leaves 8 of 14,972 flops
                                  unmatched (952 of 15,065 in r09's netlist).
Setup -45.4 ps on SRAM write      A buffer beside each facing pair's pins on every net that
data                              drives several SRAMs (101 buffers on 50 nets after placement).
Slew, 12 pins at 0.331 ns         Slew and capacitance margins of 20% at global routing.
Clock port skew 115.6 ps on a     Scan chains end, where they can, on ungated flops; the tree
scan pin register                 gives the 32 scan pin registers a branch of their own, with
                                  copies of the clock gates of those that are gated.
Clock slew 72.7 ps at TT          Leaf clock gates with more than ten registers are ICGx3.
Idle power 32.5%                  Leaves are balanced to the arrival of three fifths of the sinks
                                  within 12 ps, not four fifths within 8 ps.
================================  ===========================================================

The root clock gates are SLVT cells from the tree on (r09's trial on its tree), and the core is
the frozen one (243.648 x 187.650 um) instead of one sized from the new cell area.

Stages
------

=====================  =========================================================  ==========
Stage                  Result                                                     Time
=====================  =========================================================  ==========
Synthesis              83,805 standard cells and 8 SRAMs, 14,972 flops            4 min
Floorplan              12,839.1 um2 of cells after scan replacement (14,965 scan
                       flops, 7 plain), frozen core, 52.7%
Placement              WNS +0.8 ps at SS with ideal clocks; 101 SRAM fan-out
                       buffers
Clock tree             leaves at 497.1 to 615.7 ps at SS, 4,240 clock cells       about
                       (r09: 527.7 to 648.9 ps, 6,362); WNS -0.8 ps, TNS -1.3 ps, 20 min
                       hold +13.4 ps after repair, 98,484 cells
Global routing         no overflow (M2 at 42.5%), WNS +2.1 ps, TNS 0, hold        15 min
                       +11.3 ps after repair, 98,891 cells, 14,720.9 um2
Detailed routing       0 violations after 5 iterations (28,901 after the first,   98 min
                       4,870 after the second), 38.4 GB peak
Finishing, router's    WNS -8.7 ps, TNS -99.0 ps at SS, hold -0.7 ps at FF, on    5 min
database               extracted parasitics
Threshold-voltage      104 cells swapped (103 for setup, 2 for hold, one of them  4 min
repair                 twice), no cell moved, no wire changed: WNS +4.5 ps, hold
                       +2.6 ps on the same parasitics
Finishing, repaired    WNS +4.5 ps, TNS 0 at SS, hold +2.6 ps at FF, on           5 min
database               extracted parasitics, 98,891 cells, 14,720.9 um2, SLVT
                       1.0%; GDS streamed
=====================  =========================================================  ==========

Port skew after the tree
------------------------

``scripts/port_skew.tcl`` at SS on the tree's database: the ``s_axis`` pin registers lie within
19.5 ps and the ``m_axis`` ones within 19.0 ps of the port registers' mean, and pass. The 32 scan
pin registers fail: 25 of them are on the scan branch (9 moved ungated, 16 through 16 copied
gates), 7 are stream pin registers on the stream branches already, and the latest, the
falling-edge head ``u_buffer.sram_write_data_q[74]_reg``, arrives 78.8 ps after the mean on its
falling edge. The tree balances leaves on their rising-edge arrival, and the falling edge comes
about 50 ps later through the delay buffers and copied gates of that leaf.

A trial of the tree on the same placement (``r10_cts_trial.diff``) balanced each leaf on its
sinks' active edge and rounded delay chains down. The latest scan pin register then lay 59.0 ps
from the mean (a falling-edge head behind a copied gate at the far end of the scan branch), with
WNS -0.7 ps and hold +13.8 ps after repair. It still misses the 50 ps of sign-off and the 30 ps
of the own check, so it was not routed, and the routed run keeps the committed tree.

Threshold-voltage repair
------------------------

The full repair stage (``flow/eco.tcl``) reroutes the whole die (its trial on r09 was stopped in
the detailed router's first iteration). The new stage (``flow/vt_eco.tcl``) reads the routed
database with its extracted parasitics at SS and FF, moves every swappable logic cell on each
path that misses setup by less than 4 ps one flavor faster, then moves the cell nearest the
capture end of each path that misses hold by less than 2 ps one flavor slower where setup keeps
its margin. Flops and clock cells keep their flavor. It then proves that every cell kept its
footprint, place and orientation and that no cell was added or removed. The flavors share a
layout, so no wire changes, and finishing streams the GDS of the repaired database.

How the run was built
---------------------

The stages ran as make targets in a build folder of their own, with three exceptions, each
with the same scripts and inputs as the make target:

- The committed clock tree ran by hand (``openroad flow/cts.tcl``) on a copy of the placed
  database, because the first run of the stage under make read ``flow/cts.tcl`` while it was being
  edited and stopped at its end; OpenROAD reads a script as it runs it. The tree's database was
  then put back and its stamp written by make.
- Detailed routing ran by hand on a copy of the globally routed database, with the same jemalloc
  settings as the make target, and its database was put back the same way.
- The build folder was then renamed to ``build/flow``, the folder that the sign-off configuration
  reads, and the paths in its stamps were rewritten to match. Every stamp was checked against its
  files (``sha256sum -c``) afterwards.

The threshold-voltage repair, finishing and the views then ran under ``make views``, which also
rebuilt the extraction that the repair reads. The sign-off run and ``make signoff-checks`` ran side
by side on the final views. ``make signoff`` as one command was not run.

Sign-off
--------

The recorded run (``r10_signoff_excerpt.txt``, figures in ``signoff.csv``) ended SIGNOFF FAIL with
24 checks passed and rtl, slack, clocks and electrical failed:

- slack and electrical failed only on r09's pending rows (setup at SS, slew in both modes), under
  which nothing failed any more: setup +4.5 ps at SS, hold +2.6 ps at FF, no slew or capacitance
  miss. The rows are removed.
- clocks failed on two such rows (port skew at TT, clock slew in both modes, now 55.6 ps worst at
  TT against 60 ps) and on port skew at SS: 93.4 ps against 50 ps, 11 of 262 port registers over,
  the worst the falling-edge scan head ``u_buffer.sram_write_data_q[74]_reg``. That row stays, with
  the new figure.
- rtl failed on registers (7,555 of 14,017 next states; r09 5,107 of 14,230), clocks (the 9 gated
  scan pin registers, whose clocks pass through copied gates) and 19 SRAM inputs. 1,409 RTL and
  1,275 netlist registers found no partner, most in register arrays. The flat synthesis had been
  matched against the check's widened reading of the RTL (``read_slang-optimised``, where
  ``u_buffer.slot_offset_q`` is 2 words of 128 bits), but the register comparison names the
  registers as the check's plain reading does (``read_slang-written``: ``memory_collect`` and
  ``memory_map`` straight after flattening, 16 words of 16 bits). Against that reading 2,778 of the
  netlist's flop names have no RTL register. A synthesis that maps register arrays the same way
  before coarse synthesis (``memory_collect``, ``memory_map`` after ``flatten``) left 6 unmatched
  in a name comparison after the session's run; it has not been run through the flow.

Passed: design, size, bench, structure, placement, coverage (100% lines, 99.3% branches),
crossings, grid, macros, parasitics, corners, LVS, power (85.7 mW with the SRAMs), exceptions,
constrained, sdc, IR (4.05 mV, 0.58%), gatesim on both netlists, routing, equiv, mutants (100%),
DRC and goals.

With the updated pending list, ``signoff run signoff/lisboa_acq.toml --only clocks,slack,electrical
--out build/signoff-pending`` on the same views passed slack (42 of 42 items) and electrical (13 of
13), and left clocks OPEN on the port skew at SS alone (verdict SIGNOFF PARTIAL, as with any
``--only`` run). The rtl check was not run again with the new rows.
