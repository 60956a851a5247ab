Runs
====

Each row is one run of the flow on the commit named, at the slow corner (SS) with 5% OCV, 10% on
the SRAM's typical-only view and 30 ps of setup uncertainty. Until the clock tree exists, clocks
are ideal and wires are estimated from placement, so the slack figures are estimates. Hold, global
routing overflow and DRC are not reached yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Hold
     - Overflow
     - DRC
   * - r01
     - first full RTL, CORR_SPAN 32 (3989e42)
     - detailed placement
     - 112,419
     - 15,656
     - -875.6
     - -135.8
     - 965
     - n/a
     - n/a
     - n/a
   * - r02
     - datapath repipelined, CORR_SPAN 32 (07feed0)
     - detailed placement
     - 98,121
     - 14,419
     - -180.9
     - -7.3
     - 151
     - n/a
     - n/a
     - n/a
   * - r03
     - CORR_SPAN 24 (cdd4740)
     - detailed placement
     - 99,432
     - 14,503
     - -183.6
     - -15.4
     - 191
     - n/a
     - n/a
     - n/a
   * - r04
     - scan_in budget corrected (653906d)
     - detailed placement
     - 92,846
     - 13,756
     - -108.5
     - -2.8
     - 66
     - n/a
     - n/a
     - n/a
   * - r05
     - first restructured matched filter and correlator (c70d157 with working copies of both)
     - detailed placement
     - 87,735
     - 13,462
     - +3.3
     - 0.0
     - 0
     - n/a
     - n/a
     - n/a
   * - r06
     - carry-save trees, idle clock enables, 1.6 um M8/M9 straps (40ce564)
     - detailed placement
     - 87,383
     - 13,407
     - +4.8
     - 0.0
     - 0
     - n/a
     - n/a
     - n/a

Records: sizing.rst (cell counts and the choice of CORR_SPAN), r01_first_placement.rst,
r04_correlator_tree.rst, r06_idle_power.rst, and t01_trial_route.rst for the failed trial of the clock tree and routing scripts. The placed layout of r06 is placed.png, and its worst
setup paths are in r06_placed_paths.txt. Run r06 synthesized 86,140 cells and placed them on a core
of 243.70 x 187.65 um (die 246.40 x 190.35 um) at 52.9% utilization, with SLVT at 0% of cells.

A clock tree has been built only in trial runs on the placed database of r04, to prove the
clock tree and routing scripts. Those trials are not recorded here, because their database is
older than the RTL, and they reached no routed result.
