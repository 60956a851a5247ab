r04: scan input budget and the correlator's group sums
======================================================

At ``CORR_SPAN`` 24 (r03) the worst path started at ``scan_in[7]`` and ended at a falling-edge
SRAM input register (-183.6 ps). The functional SDC gave ``scan_in`` the detector stream's 500 ps
input budget, but scan chains begin on the falling-edge flops, which leave an input only half a
period. The functional budget of ``scan_in`` is now 100 ps (a tester register beside the pin),
and the sign-off configuration states the same.

The next run (r04) missed by 108.5 ps, all in the correlator and the matched filter::

    Startpoint: u_corr.reference[0]_reg    Endpoint: u_corr.group_sum[0][142]_reg   -108.5
    Startpoint: u_mf.history[0][71]_reg    Endpoint: u_mf.partial[1][112]_reg         -7.5
    Startpoint: u_derotator.rot_data[1]_reg  Endpoint: u_mf.partial[1][73]_reg        -6.6

The correlator's path ran through the tap's negation and a four-term group sum built as one
ripple chain (a run of MAJ cells), about 25 logic levels. Raising the repair iterations from 300
to 1,500 changed nothing (-112.9 ps), so the fix went into the RTL: the matched filter and
correlator stages were rebalanced, and r05 met setup at placement with +3.3 ps and no failing
endpoint.

========  ==========  =========  ===================
Run       WNS (ps)    TNS (ns)   Failing endpoints
========  ==========  =========  ===================
r03       -183.6      -15.4      191
r04       -108.5      -2.8       66
r05       +3.3        0.0        0
========  ==========  =========  ===================
