Runs
====

Each row is one run of the flow on the commit named, with setup at the slow corner (SS) and hold
at the fast corner (FF), 5% OCV, 10% on the SRAM's typical-only view and 30 ps of setup
uncertainty. Up to detailed placement, clocks are ideal and wires are estimated from placement.
After the clock tree, clocks are propagated. At global routing, wires are estimated from the
global route. Only the routed rows use extracted parasitics. The figures of each row are those of
the last stage it reached, after that stage's repair.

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
   * - r07
     - design frozen but for the wr gate enable (89e97c5)
     - global routing (detailed routing stopped by a machine restart)
     - 102,188
     - n/a
     - -58.5
     - -0.17
     - n/a
     - +14.7
     - 0
     - n/a
   * - r08
     - RTL freeze (fc7b6b2)
     - detailed placement (the machine restarted during the clock tree)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r09
     - RTL freeze (fc7b6b2), flow of 2357d55
     - GDS and full sign-off
     - 103,176
     - 15,061
     - -45.4
     - -0.13
     - n/a
     - +1.9
     - 0
     - 0

   * - r10
     - RTL freeze (fc7b6b2), flow of 1422226: flat synthesis, balanced scan ends, SRAM fan-out,
       threshold-voltage repair
     - GDS and full sign-off
     - 98,891
     - 14,721
     - +4.5
     - 0.0
     - 0
     - +2.6
     - 0
     - 0
   * - r11
     - RTL freeze (fc7b6b2), flow of 1d09f6d: arrays mapped word by word, scan sub-branch below the
       root gate, active-edge balancing; make signoff from a clean clone
     - GDS and full sign-off
     - 101,179
     - 15,051
     - +0.5
     - 0.0
     - 0
     - +5.4
     - 0
     - 0

   * - r12
     - RTL of 0d9629d: write-data register for each bank pair, gate reset copy, peak search
       without the late lane at W - P; clock tree with root gates at their branches, scan enable
       tree; make signoff from a clean clone
     - GDS and full sign-off
     - 101,062
     - 14,884
     - -5.9
     - -0.01
     - 1
     - -3.9
     - 0
     - 0

   * - r13
     - RTL of 0d9629d; chains beyond the SRAM row give their falling-edge flops away, hold cells
       on scan inputs at global routing (flow of 63130a7); make signoff in a clone whose
       synthesis was copied (r13_closure.rst)
     - GDS and full sign-off
     - 101,394
     - 14,903
     - -14.7
     - -0.02
     - 1
     - -5.6
     - 0
     - 0
   * - r14
     - RTL of 0d9629d; hold cells by the path's skew on SI and D pins, nets over 40 loads split at
       global routing, capture registers in the threshold-voltage repair (flow of f6ada7e); make
       signoff from an empty build folder in three invocations (r14_closure.rst)
     - GDS and full sign-off
     - 105,342
     - 15,169
     - +10.4
     - 0.00
     - 0
     - +3.7
     - 0
     - 0
   * - r15
     - RTL of 0d9629d; every buffer on a net of more than 24 loads at least a BUFx6f at global
       routing (flow of ea9e5f1); make signoff of 954d720 from an empty build folder in one
       invocation; its records were lost with the machine (r16_closure.rst)
     - GDS and full sign-off
     - 105,391
     - 15,199
     - +5.8
     - 0.00
     - 0
     - +2.9
     - 0
     - 0
   * - r16
     - as r15; make signoff from a clean clone of 2d9532f, one invocation from an empty build
       folder, SIGNOFF PASS (r16_closure.rst)
     - GDS and full sign-off
     - 105,391
     - 15,199
     - +5.8
     - 0.00
     - 0
     - +2.9
     - 0
     - 0
   * - r17
     - as r15; make signoff from a clean clone of the Release 1.0 commit 94c8665, one invocation
       from an empty build folder, SIGNOFF PASS, every figure as r16 (r16_closure.rst)
     - GDS and full sign-off
     - 105,391
     - 15,199
     - +5.8
     - 0.00
     - 0
     - +2.9
     - 0
     - 0
   * - t23
     - RTL of d6dc041: the ``ctl`` root gate; flow to the clock tree and ``make idle-power``
       (t23_control_gate.rst); trial t23b reran placement to the tree with the measured
       balancing of the ``ctl`` branch
     - clock tree
     - 100,371
     - 14,848
     - +0.4
     - 0.00
     - 0
     - +7.3
     - n/a
     - n/a
   * - r18
     - as t23 with the scan and tree fixes of 84a9a9a; stopped at its clock tree when CI on the
       same commit failed the floorplan check's chain balance (r19_closure.rst)
     - clock tree, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r19
     - RTL of d6dc041; chains that give falling-edge flops away take rising-edge flops back
       (f85d2be); make signoff from a clean clone, one invocation from an empty build folder,
       SIGNOFF FAIL on hold, slew and the own s_axis skew (r19_closure.rst)
     - GDS and full sign-off
     - 105,813
     - 15,253
     - +6.9
     - 0.00
     - 0
     - -7.2
     - 0
     - 0
   * - r21
     - RTL of d6dc041; leaf clock drivers of hold misses in the threshold-voltage repair, west
       branch aimed 8 ps later, BUFx12f on nets over 32 loads (8a80cdb); make signoff from a
       clean clone, one invocation from an empty build folder, SIGNOFF PASS and every own check
       passed, release 1.1 (r21_closure.rst)
     - GDS and full sign-off
     - 105,905
     - 15,287
     - +9.8
     - 0.00
     - 0
     - +1.0
     - 0
     - 0
   * - r22
     - RTL of d6dc041 with the counter clear as an ECO (babf5bb); make eco-signoff from a clean
       clone, stopped in its start's power grid stage to take the fill correction of 6b9a9c6
     - power grid (start)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r23
     - as r22 on 18abe78; make eco-signoff from a clean clone, stopped in its start's global
       route when trial t24 showed that the ECO's detailed route stops on DRT-1231 pins that its
       route stage did not yet know
     - global route (start)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - t24
     - the counter clear as an ECO on r21's final database, ECO stages run one by one while their
       scripts were corrected (t24_counter_clear_eco.rst)
     - GDS of the ECO after six route attempts; partial sign-off
     - 106,231 after the patch
     - n/a
     - -138.7
     - -3.08
     - 68
     - +0.9
     - 0
     - 2
   * - t25
     - the counter clear as an ECO with rectification on r21's database rebuilt from this
       repository (t25_counter_clear_eco.rst, with trial t26, the patch stage alone with the
       equivalence fixes, which passes sign-off's equivalence check)
     - GDS of the ECO in one route attempt; equivalence on the patch stage's database
     - 106,196 after the patch
     - n/a
     - -186.3 (SS alone, after the threshold-voltage repair)
     - -1.63
     - n/a
     - -26.6
     - 0
     - 0
   * - r24
     - RTL with the three control mends (60a2f4e), idle power judged at SS, leakage recovery
       after the threshold-voltage repair (7606766); stages of one clean clone at 7f2a56b and
       7606766, make signoff at 357e393, SIGNOFF PASS and every own check passed, release 1.1.1
       (r24_control_mends.rst)
     - GDS and full sign-off
     - 108,136
     - 15,472
     - +10.5
     - 0.00
     - 0
     - +1.1
     - 0
     - 0
   * - r25
     - as r24, built in one invocation from an empty build folder in a clean clone of c1c1d52,
       SIGNOFF PASS and every own check passed, every figure equal to r24's (r25_rebuild.rst)
     - GDS and full sign-off
     - 108,136
     - 15,472
     - +10.5
     - 0.00
     - 0
     - +1.1
     - 0
     - 0

Rows r09 to r11 count failing endpoints as n/a and 0: the finishing report gives only WNS and
TNS, and the TNS of r10 and r11 is 0. Rows r12 to r16 give the finishing report's two-corner figures;
read with the slow corner alone in the flow, r12's setup is +3.8 ps, and sign-off read -0.6 ps
(r12_closure.rst); r13's reads -5.3 ps at SS alone and at sign-off (r13_closure.rst); r14's reads
+15.2 ps at SS alone and at sign-off, and hold +3.7 ps (r14_closure.rst). r15's and r16's read +11.1 ps at SS alone and at sign-off, and hold +2.9 ps (r16_closure.rst). r19's reads +6.1 ps at SS alone and at sign-off, and hold -7.2 ps (r19_closure.rst); r21's reads +9.3 ps at SS alone and at sign-off, and hold +1.0 ps (r21_closure.rst); r24's reads +15.0 ps at SS alone after the leakage recovery and at sign-off, and hold +1.1 ps (r24_control_mends.rst). Their DRC column is the detailed router's violation count; the sign-off
DRC results are in r09_first_routed.rst, r10_routed.rst, r11_clean_signoff.rst and signoff.csv.

Records: sizing.rst (cell counts and the choice of CORR_SPAN), r01_first_placement.rst,
r04_correlator_tree.rst, r06_idle_power.rst, t01_trial_route.rst for the failed trial of the clock
tree and routing scripts, r07_wr_gate_enable.rst for the clock gating check that changed the RTL,
r09_first_routed.rst for the first routed design and its sign-off run, and r10_routed.rst for
the run that answered r09's misses, with r10_cts_trial.diff, a trial of the clock tree that was not
routed, and r11_clean_signoff.rst for the first ``make signoff`` from a clean checkout, with
r11_trials.diff (flow changes tried on its placement, not routed), r11_signoff_excerpt.txt,
r11_record_excerpt.txt (the second sign-off run on its views), r11_rtl_excerpt.txt (the rtl
check alone with the present pending list) and r11_port_skew.txt. r12_closure.rst records run
r12 class by class against r11's misses, with r12_signoff_excerpt.txt, r12_idle_power.rst,
r12_ir_report.rst and r12_handoff_manifest.txt. t13_clock_tree.rst records the clock tree trials
that r12 carries, t14_routing.rst (with t14_window.tcl and t14_eco_trial.diff) where the
detailed router's markers lie and the windowed ECO routing that was tried, and
t15_idle_power.rst (with t15_cts_trial.diff) the trial that keeps the ungated clock gates whole.
t24_counter_clear_eco.rst records the counter clear's ECO on r21's database, with
t24_patch_marked.png and t24_routed_marked.png, the placed and the routed ECO with the patch's
cells marked, and t25_counter_clear_eco.rst the ECO with rectification on a rebuild of r21's
database.
r13_closure.rst records run r13 against r12's misses, with r13_signoff_excerpt.txt and
r13_handoff_manifest.txt; its trials t17 (hold cells without the skew filter, stopped) and t18
(the tree with the new chains, which became r13's own clone) are recorded there.
t19_trials.rst records trials t19 (global routing with the hold cells read by the path's skew
and the split of wide nets, on r13's tree database), t20 (capture registers in the
threshold-voltage repair, on r13's routed database) and t21 (the wide nets' buffers made at least
a BUFx6f, global routing only). r14_closure.rst records run r14, with r14_signoff_excerpt.txt,
r14_handoff_manifest.txt, r14_ir_report.rst and r14_ir_drop.png. r16_closure.rst records runs
r15 and r16, with r16_signoff_excerpt.txt, r16_handoff_manifest.txt, r16_ir_report.rst and
r16_ir_drop.png, and run r17 with r17_signoff_excerpt.txt and r17_handoff_manifest.txt.
The placed layout of r06 is placed.png, and its worst setup paths are in r06_placed_paths.txt.
t23_control_gate.rst records the control gate's trial at the clock tree, r19_closure.rst run
r19 with r19_signoff_excerpt.txt, and r21_closure.rst run r21 with r21_signoff_excerpt.txt,
r21_handoff_manifest.txt, r21_ir_report.rst and r21_ir_drop.png.
r24_control_mends.rst records run r24, release 1.1.1, with r24_signoff_excerpt.txt,
r24_handoff_manifest.txt, r24_ir_report.rst and r24_ir_drop.png. r25_rebuild.rst records run
r25, which built release 1.1.1 again in one invocation from an empty build folder, with
r25_signoff_excerpt.txt and r25_handoff_manifest.txt.
The routed layout of r24 is routed.png (supply nets hidden), the picture that flow/finish.tcl
writes, reduced to 1200 pixels and 256 colours with ImageMagick's convert. runs/signoff.csv holds
the figures of run r24's sign-off run, made with --record. r24_ir_report.rst and
r24_ir_drop.png are its IR report, written by scripts/ir_report.sh.
