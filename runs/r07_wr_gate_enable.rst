r07: clock gating check at the wr root gate
============================================

Run r07 took the RTL of commit 89e97c5 through the clock tree and global routing for the first
time on the current placement. Its build folder was lost when the machine restarted during
detailed routing, so the figures below come from the stage summaries that were read during the
run, not from kept reports.

The tree put the leaves at 535.7 to 644.9 ps of insertion delay at SS with 5,749 clock cells.
Timing repair after the tree brought setup from -345 ps to -63.6 ps (TNS -150.8 ps), and hold at FF
to -25.4 ps on a scan input path. What was left of setup was one path, and it was not a data path
but the clock gating check of the root gate ``u_gate_wr``::

    u_output.desc_pending_q -> desc_busy -> seg_ready -> first_request -> rd_valid
      -> wr_enable -> u_gate_wr.u_icg/ENA

A root gate sits next to the clock root, so it is clocked about 450 ps before the leaf registers
that launch its enable. The enable of the wr branch was a combinational function of ``rd_valid``,
which depends on the reader's request logic, and repair cannot recover 450 ps of clock skew on a
gate that must stay at the root. After global routing and its repair the same check stood at
-58.5 ps (TNS -169.6 ps), with hold at +14.7 ps and 102,188 cells (SLVT 1.6% of cells).

The fix is in the RTL (commit fc7b6b2). ``acq_reader`` now gives a registered ``rd_pending``,
which is high whenever a fetch is active or a segment is held, so it is high in every cycle in
which ``rd_valid`` can be. ``acq_buffer`` opens the wr gate on ``rd_pending`` instead of
``rd_valid``. The gate may now open for a few cycles in which no read happens, which costs a little
clock power and changes no function. All twelve testbench runs passed with the wr gate held open,
and all passed again with the new enable, as did coverage and both mutant sets.

=============================  =====================  =====================
Figure                         r07, before the fix    r09, after the fix
=============================  =====================  =====================
Setup after the tree, SS       -63.6 ps (wr gating)   see runs/README.rst
Setup after global route, SS   -58.5 ps (wr gating)   see runs/README.rst
=============================  =====================  =====================

Detailed routing of r07 was stopped by the restart at 70% of its first iteration, with 12,338
violations open and 38 GB in use on eight threads, so no routed figure of r07 exists.
