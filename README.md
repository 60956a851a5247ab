# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout of run r21, supply nets hidden](runs/routed.png)

**Release 1.1 is the signed-off release. Status: SIGNOFF PASS, every own check passed.** The figures of this release come from run r21, one
`make signoff HANDOFF_RUN=r21 SIGNOFF_RUN_ARGS=--record` in a clean clone of commit 8a80cdb, in
one invocation from an empty build folder. Its sign-off run ended `SIGNOFF PASS lisboa_acq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`
(runs/r21_signoff_excerpt.txt), and `make signoff`'s summary listed 25 steps passed and 0 failed.
Figures come from run r21 unless a row names another run.

**Release 1.2 (counter clear, made as a functional ECO on release 1.1's routed database) is not
released.** Its RTL, model, case and testbench changes are in eco/, its ECO stages and sign-off
configuration are in place, and its RTL passes sign-off's bench, coverage and mutant checks on the
patched copy. Trial t25 (ECO scripts of commit 2853446) rebuilt release 1.1's database, which
equals run r21's by the checksum of its DEF, and patched it with 367 cells where trial t24 needed
1,031, since the netlist comparison now rectifies at a shared net before it copies cones; placed
setup read +8.2 ps at SS on estimates, but the routed database misses setup by 186.3 ps at SS and
sign-off's equivalence check fails on 15 registers, so no ECO database is signed off, and
`make eco-signoff` has not run from a clean clone
(see "Closed and open", runs/t25_counter_clear_eco.rst and runs/t24_counter_clear_eco.rst).

Release 1.1 puts the control state of the scheduler, the plan and buffer control behind a fourth
root clock gate, `ctl`, whose enable is work present, and brings idle standard-cell power from
17.6% to 8.4% of the workload's (runs/t23_control_gate.rst, runs/r19_closure.rst,
runs/r21_closure.rst). The ports behave as in release 1.0: the locked testbench passes unchanged
on the RTL and both netlists.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | met, +9.3 ps at SS, worst endpoint `u_output.tid_q[1]_reg/D` in the flow's reading at SS alone (release 1.0: +11.1 ps) | sign-off, r21 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met, +1.0 ps at FF, `u_ingest.beat_data_q[50]_reg/QN` to `u_config.coef_ref0[36]_reg/SI` in the flow's reading at FF alone (release 1.0: +2.9 ps) | sign-off, r21 |
| Slew | at most 0.32 ns | met in both modes at every corner (electrical, 13 of 13 items; r19: 0.329 ns on one 40-load net) | sign-off, r21 |
| Clock slew at the registers | at most 60 ps at TT | met (clocks, 10 of 10 items, 54.4 ps) | sign-off, r21 |
| Port-register clock skew (sign-off) | 5% of the period (50 ps) | met in every mode and corner | sign-off, r21 |
| First corrected sample after the window closes | at most 128 cycles | 103 cycles, worst of 14 probes | `test=latency`, sign-off r21 |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload`, sign-off r21 |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 86,860 synthesized; 105,905 routed (with the clock tree, repair buffers and 4,561 hold cells) | r21 |
| SLVT share of cells | at most 32% | 1.1% | `make check-slvt`, r21 |
| Starting utilization, width to height 1.3 | 53% | 53.90% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um (46,892.3 um2 against the goal of 46,893); 58.01% on the final database | `make check-utilization`, r21 |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.07 mV worst (0.58%) on VSS and 3.73 mV on VDD, at the workload's power of 83.9 mW with the SRAMs, the bumps as the only sources; 5.09 mV (0.73%) at 1.25 times (runs/r21_ir_report.rst) | sign-off and `make ir-report`, r21 |
| Idle standard-cell power over full load | at most 15% | met, 8.4% (1.478 mW idle, 17.497 mW under the workload), final netlist, extracted parasitics; idle clock power 0.801 mW (release 1.0: 17.6%, 2.405 mW) | `make idle-power`, r21 |
| Port-register skew against the mean arrival (own check, budget per group) | streams 30 ps, scan pin registers 300 ps | on the final views with extracted parasitics, SS: `s_axis` 18.9 ps, `m_axis` 21.4 ps, scan pin registers 29.0 ps from the register mean (release 1.0: 28.9, 18.2, 27.8 ps); TT and FF pass; after the tree at SS: `s_axis` 28.7 ps, `m_axis` 12.7 ps, scan 35.4 ps | `make port-skew` and `make check-port-skew`, r21 |
| Line and branch coverage | at least 90% | met (coverage, 3 of 3 items, with the idle-wake bench) | sign-off, r21 |

Run r21's sign-off figures (runs/signoff.csv, written with --record): setup slack 0.009268 ns, hold slack 0.000966 ns, power 83.861 mW, cell area 15,287 um2, wire length 681,223 um, 68,091 timed endpoints. The flow took
5,511 s to GDS (detailed routing 2,132 s, 39,445 MB at peak on 14 threads), the sign-off run
1,725 s.

## Releases

| Release | Commit | Run | Sign-off | Idle power | Setup, hold | Cells routed |
|---|---|---|---|---|---|---|
| 1.0 | 94c8665 (figures of 2d9532f) | r16, repeated by r17 | SIGNOFF PASS, 27 checks | 17.6%, missed | +11.1 ps, +2.9 ps | 105,391 |
| 1.1 | the commit after 8a80cdb that first says "Release 1.1" (figures of 8a80cdb) | r21 | SIGNOFF PASS, 27 checks | 8.4% | +9.3 ps, +1.0 ps | 105,905 |
| 1.2 | not released | trials t24 and t25 on r21's database, not release runs | not run in full | | t24 routed: -138.7 ps, +0.9 ps; t25 routed: -186.3 ps at SS, -26.6 ps at FF | t25: 106,196 after the patch (105,905 + 367 - 76) |

Release 1.0 stays reproducible from its own commit: `make signoff` in a clean clone of 94c8665
builds its figures (run r17 did so). Release 1.1's rtl/, tb/, constraints and flow stages are
unchanged since 8a80cdb, so `make signoff` builds release 1.1 from this commit too, into
build/flow. `make eco-signoff` builds release 1.2: it rebuilds release 1.1's final database as
the start, compares it with run r21's by the checksum of its DEF (`runs/r21_final_def.sha256`),
applies the ECO into build/eco, builds the ECO's hand-off views and runs the ECO's sign-off
configuration (`signoff/lisboa_acq_eco.toml`) with every own check in the patched copy of the
sources.

## Closed and open

Closed:
- The specification with its derivations, the interface, the integration notes, the design review
  (with the control gate's review, P1 to P4 and Q1 to Q6) and the verification plan (doc/).
- The bit-exact reference model and case generator (model/), and the RTL at CORR_SPAN 24 with the
  changes after RTL freeze that the design review lists, and the `ctl` root gate of release 1.1.
- Idle standard-cell power: 8.4% (1.478 mW idle, 17.497 mW under the workload), final netlist, extracted parasitics; idle clock power 0.801 mW (release 1.0: 17.6%, 2.405 mW) (release 1.0: 17.6%).
- The locked testbench: all twelve runs pass on the RTL and, in sign-off's gate-level runs, on
  the synthesized and the final netlists (gatesim, 24 of 24 items). The idle-wake bench
  (`lisboa_acq_idle_wake_tb`, five runs) wakes the slice from idle spans of over 3,000 cycles,
  resets it with the control gate closed and holds a plan entry at the edge of a counter step; it
  runs in sign-off's coverage and mutant checks. Mutants: 29 of 30 and 20 of 20; mutant 29 of the
  general draw (the wr-gate enable) survives as in release 1.0, and doc/verification.rst gives the
  reasoning by which no function-mode input can show it.
- `make signoff` as one command from a clean checkout, in one invocation from an empty build
  folder (runs r16, r17, r19 and r21).
- Sign-off: SIGNOFF PASS, 27 checks at the one level, lisboa_acq (run r21, commit 8a80cdb).
- Setup and hold in both modes at both corners, slew, clock slew at TT, sign-off's port skew, the
  rtl check, equivalence, crossings, LVS, DRC, routing, the power grid, IR and power (r21).
- Own checks of r21: floorplan (16 chains of 983 or 984 flops), utilization, SLVT, scan shift
  through all 16 chains, four-state on the final netlist and the RTL, idle power, port skew
  after the tree and on the final views, the IR report, the hand-off views and their check, each
  with its failing twin.
- CI (`make ci`, 9 steps side by side, with the ECO's RTL checks): passed on commit d80466b in
  892 s (run ci22); the commits after it change only the README.

Open:
- Release 1.2, the counter clear as a functional ECO (configuration packet type 5,
  STATUS_CLEAR), is not released. Landed: the patches in eco/ (RTL, model, five changed case
  runs, a testbench change that takes the case folder from a plusarg), the design review's E1
  to E6 (doc/design_review.rst), the interface and specification of the clear's cycles, the ECO
  stages (`flow/eco_netlist.py`, `flow/eco_patch.tcl`, `flow/eco_route.tcl`,
  `flow/eco_drc_repair.tcl`, `flow/eco.mk`), the ECO configuration with its `[frozen]` table,
  goal and fault entry, and CI's RTL checks of the patched copy. On the patched copy sign-off's
  bench passes 15 of 15 items, coverage 100.0% of lines and 99.8% of branches, and mutants 29 of
  30 and 20 of 20 (sources of commit 13e915f). Trial t24 ran the ECO on run r21's database
  (runs/t24_counter_clear_eco.rst, runs/t24_routed_marked.png; the ECO scripts of commit
  6b9a9c6): the patch adds 1,031 cells,
  removes 705 and moves or resizes none, leaves 2,055 of 107,412 nets (1.91%) to route, and
  places with setup -7.1 ps and hold +1.0 ps on estimates; its route stopped five times on
  DRT-1231 at untouched scan pins (now listed in `flow/eco_unwire.txt`), then ended with 2
  violations, setup -138.7 ps at SS behind the copied `tdata_q` cones, and sign-off's
  equivalence, electrical (slew on 138 pins of unbuffered new nets) and slack (hold -4.8 ps at
  SS on new scan inputs) checks failing, each now addressed in the scripts. Trial t25
  (runs/t25_counter_clear_eco.rst; the ECO scripts of commit 2853446) ran the corrected stages
  on a rebuild of release 1.1 from this repository, whose DEF has r21's checksum:
  - The netlist comparison found two rectification points in the database's netlist. The output
    unit's "no status request waiting" net, given the clear, mends 78 endpoints with 5 cells
    where t24 copied the `tdata_q` cones; the patch has 300 logic cells, 31 registers, 6 leaf
    gates, 2 fanout buffers and 26 hold cells, removes 76 start cells, and moves or resizes none.
    The patched database's netlist read its patched values at all 51,220 endpoints on 8,192
    random patterns; this simulation is not a proof.
  - 565 of 107,377 nets (0.53%) to route; placed setup +8.2 ps at SS and hold +0.2 ps at FF on
    estimates; the `m_axis_tready` paths +10.6 ps at SS. Patch stage 490 s.
  - The detailed route did not stop on DRT-1231; it ended with no violation in 3,690 s (40.2 GB),
    but its first iteration still visits the whole die (4,853 violations after it). The ECO
    took 5,883 s from the start database to GDS against the 60-minute target.
  - On the routed wires setup misses by 186.3 ps at SS (`m_axis_tready` to `u_output.tid_q[0]_reg`
    through new drive-1 cells on long wires; the plan's refusal count -125.1 ps, a start OR3x1
    loaded with new cells), and hold by 26.6 ps at FF and 46.1 ps at SS on new registers' scan
    inputs. The patch stage's setup repair read placement estimates (+8.2 ps) and saw neither.
  - Sign-off's equivalence check on the patch stage's database failed on 15 registers: the
    bad-packet count and its new step register (a type-5 header is no longer bad, a condition
    the random simulation did not meet), and one register that reads a merged register without
    a partner. The merged registers now take the patched netlist's names in the patch stage,
    and the cones and gate enables of the registers that the check found changed are copied cell
    for cell (`flow/eco_forced.txt`). Trial t26 ran the patch stage alone with these scripts
    (commit c20c694): equivalence passes on its database (6 of 6 items), with 435 cells added,
    95 removed, 23 renamed and 663 nets (0.62%) to route; it was not routed.
  - Sign-off of the ECO configuration on the t25 database (runs/t25_counter_clear_eco.rst)
    ended `SIGNOFF FAIL`, 24 passed: frozen passes (ports, pins, pin order, outline, placement; the 76 removed cells under
    except), as do DRC, LVS, IR, power, structure, crossings, bench, coverage and mutants;
    goals pass (951 nets rerouted against at most 2,148); equivalence and the rtl check fail on
    the bad-packet count, the final netlist's gate-level runs fail the five runs with
    clearing requests (the type-5 header counted as bad), slack, electrical (slew on 23 pins)
    and clocks (clock slew at TT 115.2 ps on new registers, port skew 60.1 ps on `clear_q`)
    fail, and record fails, since a development run has no row in runs/signoff.csv.
  Open for release 1.2:
  - Closing the routed ECO's setup and hold (sizing of new cells and buffering of loaded start
    nets on global-route parasitics, hold on the spliced scan inputs after routing), a leaf
    clock driver beside the new registers, a routed ECO with t26's patch, then sign-off of the ECO configuration with its own checks and hand-off views, and
    `make eco-signoff` from a clean clone.
  - The ECO's 60-minute target: the router's first iteration over the whole die.
- Thin margins of r21: hold at FF reads +1.0 ps at FF, `u_ingest.beat_data_q[50]_reg/QN` to `u_config.coef_ref0[36]_reg/SI` in the flow's reading at FF alone, reached by giving five leaf gates of the `cfg`
  branch a faster flavor in the threshold-voltage repair, and the west branch is aimed 8 ps
  late at the tree so that the `s_axis` pin registers stay within their 30 ps after routing
  (18.9 ps on the final views at SS). Both rest on the figures of runs r16 and r19, not on a rule
  that holds for any placement.
- The ECO stage (`make eco`): its repair works on the routed database, but its detailed route
  visits the whole die in its first iteration and has stopped with DRT-1231 on untouched scan
  enable pins (runs r12 and t22). Finishing reads the threshold-voltage repair's database, which
  changes no wire; the last violations of r19 and r21 were closed there, not by the ECO stage.
- Detailed routing needs 39,445 MB at peak on 14 threads of a 48 GB machine (r21).
- The cell count is about 87,000 after synthesis against the 48,000-cell estimate
  (runs/sizing.rst).
- The mean clock arrival of all registers moved by 6 ps at SS after the tree against release 1.0
  (512.5 against 506.5 ps), not within the 1 ps that the design review asked for: the `wr` and
  `dp` branches, to which the others are balanced, came out 10 to 19 ps later with the new
  placement. The port groups stay within their budgets.
- The plan's work flag keeps the control branch clocked while any entry is queued, even many
  ticks ahead (design review Q6).
- Known weaknesses: the hold cells' bound of 25 ps of skew also takes many paths within one
  branch (4,465 pins in the first round of r21). The flow's sessions of global routing and
  finishing read the constraints before the extracted wires or estimates, which moves the port
  budgets' reference; only the threshold-voltage repair reads in sign-off's order. The 50 um bump
  array leaves up to 74 um to a bump of each net, not the planned 35 um. The Liberty models carry
  no 5% derate. Sign-off's rtl check rests some compare points on random cycles, not on a full
  proof (its own note). The idle-wake bench repeats much of the locked testbench's code, since
  the locked file cannot be split.

## Tools

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform in `$FLOW_HOME`, jemalloc (Debian package libjemalloc2,
which the detailed router runs on), and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS is signed off.

## Test command

    make ci

This runs the RTL checks of the sign-off command (`signoff run signoff/lisboa_acq.toml --only
lock,design,bench,mutants,coverage`) beside the flow through global placement, and after them
the same checks of the counter clear's patched copy (`make eco-sources`, then `signoff run
signoff/lisboa_acq_eco.toml` with the same checks). Once the placed
database is written, it runs `signoff run --early` on it, the flow's constraint, macro and supply
checks in both modes (`make ci-flow`), the floorplan check, and the failing counter-examples of both
checks (`make ci-flow-bad`, `make check-floorplan-bad`). Every line that a step prints starts with
the step's name, and its log, verdict and time are kept in build/ci. The run ends with a list of
every step and fails when any step fails. A step whose flow failed is not run and counts as failed,
so it never judges an older database. CI calls `make ci` from .ci/run, which installs the packages
first.

The steps keep to twelve threads at most. The RTL checks take four at low priority and the flow's
sessions eight, then the early run takes six beside one single-thread check (two, two and three
up to commit 954d720). You can change the split with CI_SIGNOFF_THREADS, CI_FLOW_THREADS,
CI_EARLY_THREADS and CI_JOBS. Note that the
floorplan counter-example builds its floorplan with its own settings, and so with the flow's eight
threads.

Each column below is one run of .ci/run on a clean clone with an empty HOME, held to four cores
(taskset) of a machine that other jobs loaded at the same time: a full layout run and other jobs
for commits b2fc4d2 and c2ebeba (load average 10 to 25 on 15 cores), and run r12's detailed
router on 14 threads with two trials beside it for commit f8bc9d7, and run r13's detailed router
on 14 threads for commit 314cfca. The run for commit 662870a was not held by taskset; it ran
beside run r14's global routing (8 threads) and two trials of 3 to 6 threads; the run for
commit 48ad6de was not held by taskset either, and ran with no other job on the machine. The
run with the twelve-thread split (the Makefile of the commit after 954d720, applied to a clone of
954d720) ran at nice 5 beside run r15's placement and clock tree on 8 threads. The run for
commit 2d9532f (run ci18) was on a machine of the same kind laid anew, at nice 5 beside run r16's
synthesis, placement, clock tree and global routing on 8 threads; the same steps ran about twice
as fast there as on the machine of the earlier columns. The runs for commits 84a9a9a (ci20) and f85d2be (ci21) ran at nice 5 and 10 on the machine of
this session, beside run r18's or r19's synthesis, placement and clock tree on 8 threads; ci20
failed the floorplan check on chain balance, which f85d2be fixed. Times are in seconds.

| Step | b2fc4d2, one step after another | c2ebeba, side by side | f8bc9d7, side by side | 314cfca, side by side | 662870a, side by side | 48ad6de, side by side | 954d720 + twelve threads, side by side | 2d9532f, side by side | 84a9a9a, side by side | f85d2be, side by side |
|---|---|---|---|---|---|---|---|---|---|---|
| RTL checks | 460, without coverage | 857 with coverage, beside the flow | 2,604 with coverage (mutants 2,541), beside the flow | 1,972 with coverage, beside the flow | 723 with coverage, beside the flow | 736 with coverage, beside the flow | 419 with coverage, beside the flow | 222 with coverage, beside the flow | 272 with coverage, beside the flow | 294 with coverage, beside the flow |
| Flow to global placement | 1,569 | 1,411 | 2,351 | 1,572 | 1,296 | 1,550 | 1,395 | 733 | 794 | 867 |
| Flow checks, both modes | 98 | 54 and 56, beside the early run | 45 and 47, beside the early run | 39 and 46, beside the early run | 39 and 39, beside the early run | 64 and 66, beside the early run | 57 and 46, beside the early run | 20 and 20, beside the early run | 23 and 24, beside the early run | 28 and 29, beside the early run |
| Flow checks' counter-example | not run | 45, beside the early run | 47, beside the early run | 36, beside the early run | 37, beside the early run | 62, beside the early run | 42, beside the early run | 20, beside the early run | 25, beside the early run | 25, beside the early run |
| Early run | 224 | 265 | 429 | 244 | 199 | 329 | 144 | 55 | 66 | 78 |
| Floorplan check and its counter-example | 24 | 11 and 24, beside the early run | 10 and 20, beside the early run | 6 and 18, beside the early run | 6 and 17, beside the early run | 11 and 29, beside the early run | 10 and 23, beside the early run | 3 and 10, beside the early run | 4 (failed: chains of 942 to 1,035 flops) and 13, beside the early run | 5 and 14, beside the early run |
| Whole run | 2,392 (40 min) | 1,688 (28 min) | 2,780 (46 min) | 1,972 (33 min) | 1,495 (25 min) | 1,879 (31 min) | 1,563 (26 min) | 801 (13 min) | 877 (7 of 8 passed) | 963 (16 min) |

Run ci22, on a clean clone of commit d80466b with an empty HOME at nice 5 and no other job on
the machine, passed 9 of 9 steps in 892 s: the RTL checks 256 s, the ECO's RTL checks 245 s after
them, the flow to global placement 811 s, the early run 66 s, the flow checks 23 and 23 s, their
counter-example 23 s, and the floorplan check and its counter-example 4 and 11 s.

CI met its aim of 20 minutes in run ci18 (801 s on commit 2d9532f, beside a layout run), on the
machine laid anew; on the machine of the earlier columns it took 25 to 46 minutes. The flow to
global placement and the early run make the longest path (about 28 minutes on commit c2ebeba on
the earlier machine, 13 minutes in ci18); under load the mutant runs of the RTL checks did on the
earlier machine. Eight threads took global placement from 16 to 14 minutes only (the
twelve-thread run against the run of 48ad6de, under different loads), since its longest parts
run on one thread. In global placement the buffer pass of the first timing-driven
iteration took 550 of the 908 s, and `check_power_grid` about 190 of the power grid stage's
235 s (run of b2fc4d2).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `lisboa_acq` |
| tb/ | testbench `lisboa_acq_tb` and the plain-write model of `fakeram_256x128` |
| model/ | Python reference model and the generator of tests/cases |
| tests/ | the idle-wake bench, generated bench vectors (tests/cases) and the inputs of the own checks |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage, and the hand-off views |
| scripts/ | own checks that the sign-off command does not make |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, verification plan and design review |
| runs/ | table of runs, records of the runs that decided something, layout picture |

## Building, signing off and handing off

`make signoff` builds everything from a clean checkout and judges it: the flow to GDS, the
port-skew report of the clock tree and the hand-off views; then it starts `signoff run
signoff/lisboa_acq.toml` in the background, runs the floorplan check and every own check with its
failing twin beside it, the IR report once the sign-off run has ended, and the hand-off check and
manifest. It prints each step with its result and exits non-zero on any failure.
`make signoff SIGNOFF_RUN_ARGS=--record` renews runs/signoff.csv from the run's figures.
`make signoff-checks` runs the own checks alone on what build/flow holds.

The flow's stages are make targets, and each restarts only when the content of its inputs
changes: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts` (with the port-skew report),
`global-route`, `route`, `vt-eco` (threshold-voltage swaps of data cells and of the leaf clock drivers of hold misses, no wire changed), `eco` (repair on
the routed wires, legalizing and rerouting only what changed), and `finish` (GDS, DEF, netlist,
SPEF and layout picture). Finishing reads the threshold-voltage repair's database by default;
`make finish FINISH_SOURCE=6_3_eco` finishes from the ECO stage instead, whose whole-die detailed
route has not yet ended on a routed run.

`make handoff` (also run by `make signoff`) writes the views that chip integration takes into
build/handoff from the final database: GDS, the LEF abstract with its M8 and M9 supply pins,
Liberty models at SS, TT and FF (each written in a session of its own), the final netlist with
and without supply ports, SPEF, plain SDC for the modes `func` and `shift`, the scan description,
and a manifest with each file's size and checksum. `HANDOFF_RUN=NAME` names the run in the
manifest. `make handoff-check` checks the folder, and `make handoff-check-bad` shows it failing
on broken copies. The integration notes (doc/integration.rst) describe the views and how to use
them.
