# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout of run r14, supply nets hidden](runs/routed.png)

**Status: not signed off, and Release 1.0 is not made.** The latest run, r14, ended SIGNOFF OPEN:
26 checks passed and one is open, electrical, on the slew of four nets at SS (0.384 ns against
0.32 ns on 96 pins), which the pending list names. Setup (+15.2 ps at SS) and hold (+3.7 ps at FF)
pass in every mode and corner, as do clocks, LVS, DRC, routing, IR and the gate-level runs. Idle
power (17.6% against 15%) is an open own check. Figures come from run r14 unless a row names
another run.

Run r14 was `make signoff HANDOFF_RUN=r14 SIGNOFF_RUN_ARGS=--record` in a clone whose build
folder began empty. Its stages up to the clock tree ran at commit 2ee857c, every later stage at
the scripts of commit f6ada7e, and no input of the earlier stages differs between the two. The
make was started three times, stopped twice as global routing began, so the run is not called a
release run (runs/r14_closure.rst). The commits after f6ada7e change the wording of the pending
list, documents, run records, and global routing's sizing of wide-net buffers (trial t21, not
routed; see Open). `make signoff`'s summary for r14: 24 steps passed and 1 failed, idle power; the sign-off run's step passes on an OPEN verdict (runs/r14_closure.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | met, +15.2 ps (r13: -5.3 ps on `m_axis_tready` to `u_output.tdata_q[0]_reg`) | sign-off, r14 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met, +3.7 ps (r13: -5.6 ps on six scan-input paths into `u_config.coef_mf1`) | sign-off, r14 |
| Slew | at most 0.32 ns | missed at SS on four nets in both modes: 0.384 ns worst, 96 pins of `net20760`, `net20751`, `net20876` and `net20735`, each a BUFx2 on 40 loads (pending; r13: one net, 0.352 ns) | sign-off, r14 |
| Clock slew at the registers | at most 60 ps at TT | met (clocks check, 10 of 10 items) | sign-off, r14 |
| Port-register clock skew (sign-off) | 5% of the period (50 ps) | met in every mode and corner | sign-off, r14 |
| First corrected sample after the window closes | at most 128 cycles | 103 cycles, worst of 14 probes | `test=latency`, sign-off r14 |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload`, sign-off r14 |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 87,082 synthesized; 105,342 routed (with the clock tree, repair buffers and 4,226 hold cells) | r14 |
| SLVT share of cells | at most 32% | 1.5% (1,622 of 105,342 cells) | `make check-slvt`, r14 |
| Starting utilization, width to height 1.3 | 53% | 53.90% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um (46,892.3 um2 against the goal of 46,893); 57.75% on the final database | `make check-utilization`, r14 |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.01 mV worst (0.57%) on VSS and 3.74 mV (0.53%) on VDD at the SRAM row, at the workload's power of 83.9 mW with the SRAMs, the bumps as the only sources; 5.02 mV (0.72%) at 1.25 times (runs/r14_ir_report.rst) | sign-off and `make ir-report`, r14 |
| Idle standard-cell power over full load | at most 15% | 17.6% (3.097 mW idle, 17.556 mW under the workload), final netlist, extracted parasitics (r13: 17.6%, r11: 29.5%) | `make idle-power`, r14 |
| Port-register skew against the mean arrival (own check, budget per group) | streams 30 ps, scan pin registers 300 ps | after the tree at SS: `s_axis` 18.9 ps, `m_axis` 13.2 ps, scan pin registers 20.5 ps from the register mean; on the final views with extracted parasitics, SS: `s_axis` 28.1 ps, `m_axis` 18.8 ps, scan pin registers 27.0 ps from the register mean (r13: 28.6, 19.2 and 27.4 ps); TT and FF pass | `make port-skew` and `make check-port-skew`, r14 |
| Line and branch coverage | at least 90% | met (coverage, 3 of 3 items) | sign-off, r14 |

## Closed and open

Closed:
- The specification with its derivations, the interface, the integration notes, the design review
  and the verification plan (doc/).
- The bit-exact reference model and case generator (model/), and the RTL at CORR_SPAN 24 with the
  changes after RTL freeze that the design review's "Changes after run r11" lists: a write-data
  register for each SRAM bank pair, a copy of the last reset stage for the root gates' enables,
  the late lane at offset W - P left out of the peak search, and the correlator's constant and
  unread register bits left out.
- The self-checking testbench: all twelve runs pass on the RTL and, in sign-off's gate-level runs,
  on the synthesized and the final netlists (24 of 24 items, runs r13 and r14). Coverage and both
  mutant sets pass. The latency run probes the last candidates on both lanes and first reads that
  meet bank writes, every probe exact, worst 103 cycles.
- `make signoff` as one command from a clean checkout, to GDS and the hand-off views, the sign-off
  run and every own check (run r11; runs r12 to r14 not in one invocation from an empty build
  folder, as their records say).
- Setup and hold at sign-off (r14: slack, 42 of 42 items; r13 missed both). Hold: the hold cells
  that global routing puts in front of `SI` and `D` pins now read the clock skew from the timing
  path and cover all of r13's misses (4,226 cells). Setup: global routing now splits nets of more
  than 40 loads, r13's failing select net among them, and the threshold-voltage repair's 29 swaps
  took the routed design from -24.3 to +15.2 ps at SS. The repair now reads the extracted wires
  before the constraints, as sign-off does, and can give a failing path's capture register a
  faster flavor, which r14 did not need (runs/t19_trials.rst, runs/r14_closure.rst).
- Sign-off's port skew (since r13), the root clock gates' enables, the SRAM write path, clock slew
  at TT, and slew on the scan enable net.
- The rtl check (7 of 7 items), equivalence, crossings, LVS, DRC, routing, the power grid and IR
  (sign-off, r14).
- The four-state run of the final netlist and scan shift through all 16 chains of it (r14).
- The own port-skew check with each group's budget derived in the specification.
- CI with coverage (`make ci`, 8 steps side by side): passed on commit 48ad6de in 1,879 s (and on
  662870a in 1,495 s), and with the twelve-thread split of the next commit in 1,563 s beside run
  r15.

Open (each with its figure in signoff/pending or the run records):
- Slew at SS on four nets (sign-off r14, electrical open on the pending list): global routing's
  repair split every net of more than 40 loads, which cured r13's `net7500`, but gave each part a
  BUFx2 on 40 loads, and the extracted wires bring the far pins to 0.384 ns. With the same wires
  the worst pin reads 0.257 ns with a BUFx4f and 0.198 ns with a BUFx6f. Commit ea9e5f1 makes
  every buffer on a net of more than 24 loads at least a BUFx6f at global routing (trial t21:
  519 buffers sized, global routing at setup +2.9 ps and hold +14.9 ps, no overflow); it has not
  been routed or signed off.
- Idle standard-cell power: 17.6% against 15% (r14 as r12 and r13; r11 29.5%), after three
  attempts (runs/t13_clock_tree.rst, r12_idle_power.rst, t15_idle_power.rst). 1.681 mW of the
  2.406 mW of idle clock power is the ungated branch's tree to the 723 leaf gates of the
  scheduler, buffer control and plan.
- The ECO stage (`make eco`): its repair works on the routed database, but its whole-die detailed
  route stopped with DRT-1231 on untouched scan enable pins (r12), so finishing reads the
  threshold-voltage repair's database and the last violations are not closed by ECO.
- Detailed routing takes 85 minutes and 39.5 GB at peak on 14 threads (r14; r13 84 minutes,
  39.2 GB), with 30,025 markers after the first iteration; trial t14 found no change that made it
  cheaper (runs/t14_routing.rst).
- Release 1.0: it needs one `make signoff` from an empty build folder in a clean clone of the
  release commit, about four hours on this machine, and a closure that ends SIGNOFF PASS or is
  given up.
- CI takes 25 to 46 minutes against the aim of 20; global placement's single-thread parts bound it.
- The cell count is about 87,000 after synthesis against the 48,000-cell estimate
  (runs/sizing.rst).
- Known weaknesses: the scan chains are 951 to 1,023 flops long since the hand-over, and the
  floorplan check allows 8% between them (5% before); the flops are not moved back to even them
  out. The hold cells' bound of 25 ps of skew also takes many paths within one branch (4,187 pins
  in the first round). The flow's sessions of global routing and finishing read the constraints
  before the extracted wires or estimates, which moves the port budgets' reference (9.5 ps on
  r13's routed database) against sign-off's; only the threshold-voltage repair reads in
  sign-off's order. The 50 um bump array leaves up to 74 um to a bump of each net, not the
  planned 35 um. The Liberty models carry no 5% derate.

## Tools

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform in `$FLOW_HOME`, jemalloc (Debian package libjemalloc2,
which the detailed router runs on), and the `signoff` command, which is the project's sign-off:
only its SIGNOFF PASS is signed off.

## Test command

    make ci

This runs the RTL checks of the sign-off command (`signoff run signoff/lisboa_acq.toml --only
lock,design,bench,mutants,coverage`) beside the flow through global placement. Once the placed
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
954d720) ran at nice 5 beside run r15's placement and clock tree on 8 threads. Times are in
seconds.

| Step | b2fc4d2, one step after another | c2ebeba, side by side | f8bc9d7, side by side | 314cfca, side by side | 662870a, side by side | 48ad6de, side by side | 954d720 + twelve threads, side by side |
|---|---|---|---|---|---|---|---|
| RTL checks | 460, without coverage | 857 with coverage, beside the flow | 2,604 with coverage (mutants 2,541), beside the flow | 1,972 with coverage, beside the flow | 723 with coverage, beside the flow | 736 with coverage, beside the flow | 419 with coverage, beside the flow |
| Flow to global placement | 1,569 | 1,411 | 2,351 | 1,572 | 1,296 | 1,550 | 1,395 |
| Flow checks, both modes | 98 | 54 and 56, beside the early run | 45 and 47, beside the early run | 39 and 46, beside the early run | 39 and 39, beside the early run | 64 and 66, beside the early run | 57 and 46, beside the early run |
| Flow checks' counter-example | not run | 45, beside the early run | 47, beside the early run | 36, beside the early run | 37, beside the early run | 62, beside the early run | 42, beside the early run |
| Early run | 224 | 265 | 429 | 244 | 199 | 329 | 144 |
| Floorplan check and its counter-example | 24 | 11 and 24, beside the early run | 10 and 20, beside the early run | 6 and 18, beside the early run | 6 and 17, beside the early run | 11 and 29, beside the early run | 10 and 23, beside the early run |
| Whole run | 2,392 (40 min) | 1,688 (28 min) | 2,780 (46 min) | 1,972 (33 min) | 1,495 (25 min) | 1,879 (31 min) | 1,563 (26 min) |

CI does not reach its aim of 20 minutes. On a quiet machine the flow to global placement and the
early run make the longest path (about 28 minutes on commit c2ebeba); under load the mutant
runs of the RTL checks do. Eight threads took global placement from 16 to 14 minutes only (the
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
| tests/ | generated bench vectors (tests/cases) and the inputs of the own checks |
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
`global-route`, `route`, `vt-eco` (threshold-voltage swaps, no wire changed), `eco` (repair on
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
