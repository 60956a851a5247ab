r01: first placement of the full RTL
====================================

The first full RTL at ``CORR_SPAN`` 32 (commit 3989e42) was synthesized and placed with setup
repair at the slow corner. The placed design had 112,419 cells and missed setup by 875.6 ps
(TNS -135.8 ns). Worst slack by unit, from the placed database with estimated wires::

    u_estimator    endpoints    240 worst   -875.6 from u_estimator.count[0]_reg/QN
    u_nco          endpoints    153 worst   -386.2 from u_reader.nco_step[0]_reg/QN
    u_mf           endpoints    380 worst   -343.2 from u_derotator.rot_tag[8]_reg/QN
    u_peak         endpoints    676 worst   -247.6 from u_corr.corr_sums[6]_reg/QN
    u_corr         endpoints   3204 worst   -244.5 from u_mf.sym_data[44]_reg/QN
    u_buffer       endpoints   2188 worst   -190.2 from u_reader.write_count_q[1]_reg/QN

The estimator ran three CORDIC iterations a cycle with shifts selected by the iteration count,
about 1.8 ns of logic. The correlator and matched filter paths ended in long ripple-carry chains,
because the synthesis script let ABC rebuild the adders for area.

Fixes that followed: the CORDIC now runs one iteration a cycle in two units (one for each
half-preamble sum), the correlator registers its tap-selected terms before the trees, the matched
filter sums tap pairs in its first stage, and the synthesis script keeps fast adders. At the same
span the next placement (r02) missed by 180.9 ps with 151 failing endpoints, and the count showed
that the span had to come down (see sizing.rst).
