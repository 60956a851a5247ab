Sizing and the correlator span
==============================

The plan estimates about 48,000 cells at a correlator span of 32 symbols and lets the span
``CORR_SPAN`` move between 24 and 48 to come nearest that figure at the first synthesis. The flow's
synthesis (flow/synth.tcl, Yosys with the ASAP7 slow-corner libraries, hierarchy kept for the
count, before scan replacement, clock tree and repair) gave these counts. The 48,000-cell estimate
cannot be reached within the span's range, so the span is set to its lower limit, 24, the value
nearest the estimate. No function was removed or added to move the count.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - CORR_SPAN 32, first synthesis (3989e42)
     - CORR_SPAN 24 (cdd4740)
   * - acq_corr
     - 18,000
     - 25,549
     - 18,822
   * - acq_mf
     - 5,000
     - 14,162
     - 14,509
   * - acq_sched
     - 4,500
     - 14,111
     - 14,436
   * - acq_buffer
     - 4,000
     - 9,258
     - 9,745
   * - acq_peak
     - 1,500
     - 10,125
     - 7,813
   * - acq_plan
     - 2,500
     - 6,463
     - 6,441
   * - acq_estimator
     - 3,000
     - 3,056
     - 4,249
   * - acq_reader
     - 1,500
     - 3,651
     - 3,866
   * - acq_nco and acq_derotator
     - 4,000
     - 5,899
     - 3,976
   * - acq_output
     - 2,500
     - 2,891
     - 2,881
   * - acq_config
     - 3,000
     - 951
     - 895
   * - acq_ingest
     - 1,000
     - 329
     - 329
   * - wrappers and top
     -
     - 37
     - 37
   * - total
     - about 50,000
     - 96,482
     - 87,999

The datapath engineer's unit synthesis with the same settings gave the span's effect on the
datapath alone: 50,335 cells at 24, 53,848 at 32 and 64,791 at 48 (the correlator grows by about
600 cells a symbol of span). The counts by unit come from build/flow/1_synth.cells_by_unit.txt,
which flow/synth.tcl writes at every synthesis.

The plan underestimates three units by a wide margin. The matched filter multiplies 32 pairs of
10-bit samples and 8-bit taps every cycle, and the peak unit squares 8 sums every cycle, so their
cost is set by the two-samples-a-cycle rate, not by the implementation. The scheduler holds a
context of about 120 bits for each of the 16 carriers and two burst records each, about 3,500
flops. The flow later reached 86,479 cells at the same span (r05), after the datapath's adder
trees were restructured for timing.
