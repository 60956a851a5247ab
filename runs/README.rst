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
     - matched filter and correlator stages (c70d157 with the working copy of acq_mf and acq_corr of 07:53)
     - detailed placement
     - 87,735
     - 13,462
     - +3.3
     - 0.0
     - 0
     - n/a
     - n/a
     - n/a

Records: sizing.rst (cell counts and the choice of CORR_SPAN), r01_first_placement.rst,
r04_correlator_tree.rst. The placed layout of r05 is placed.png.
