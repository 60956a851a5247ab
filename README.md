# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout of run r16, supply nets hidden](runs/routed.png)

**Release 1.0. Status: SIGNOFF PASS.** The figures of this release come from run r16, one
`make signoff HANDOFF_RUN=r16 SIGNOFF_RUN_ARGS=--record` in a clean clone of commit 2d9532f, in
one invocation from an empty build folder. Its sign-off run ended `SIGNOFF PASS lisboa_acq: 27
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`
(runs/r16_signoff_excerpt.txt). `make signoff`'s summary: 24 steps passed and 1 failed, idle
power (17.6% against the specification's 15%), an own check that stays open on the pending list
after three attempts; so `make signoff` exits non-zero. The commits after 2d9532f change the
README, doc/, runs/ and the figures in the wording of the pending list's one row, none of them an
input of a build stage; the sign-off run reads the pending list, whose row names are unchanged. Figures come from
run r16 unless a row names another run; runs r15 (commit 954d720, same flow) and r16 gave the same
figures wherever both were read (runs/r16_closure.rst). Run r17, `make signoff` from a clean clone
of the Release 1.0 commit 94c8665 itself, ended SIGNOFF PASS with the same 27 checks and gave every
figure of this README again; its summary was 24 passed and 1 failed, idle power.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | met, +11.1 ps, `u_buffer.slot_pending_q[14][1]_reg/QN` to `u_buffer.close_tick_q[12]_reg/D` (r14: +15.2 ps) | sign-off, r16 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met, +2.9 ps, `u_mf.partial[1][50]_reg/QN` to `u_config.coef_mf0[57]_reg/SI` (r14: +3.7 ps) | sign-off, r16 |
| Slew | at most 0.32 ns | met in both modes at every corner (electrical, 13 of 13 items; r14: 0.384 ns on 96 pins at SS) | sign-off, r16 |
| Clock slew at the registers | at most 60 ps at TT | met (clocks check, 10 of 10 items) | sign-off, r16 |
| Port-register clock skew (sign-off) | 5% of the period (50 ps) | met in every mode and corner | sign-off, r16 |
| First corrected sample after the window closes | at most 128 cycles | 103 cycles, worst of 14 probes | `test=latency`, sign-off r16 |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload`, sign-off r16 |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 87,082 synthesized; 105,391 routed (with the clock tree, repair buffers and 4,281 hold cells) | r16 |
| SLVT share of cells | at most 32% | 1.1% (1,211 of 105,391 cells) | `make check-slvt`, r16 |
| Starting utilization, width to height 1.3 | 53% | 53.90% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um (46,892.3 um2 against the goal of 46,893); 57.82% on the final database | `make check-utilization`, r16 |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.01 mV worst (0.57%) on VSS and 3.74 mV (0.53%) on VDD at the SRAM row, at the workload's power of 83.9 mW with the SRAMs, the bumps as the only sources; 5.02 mV (0.72%) at 1.25 times (runs/r16_ir_report.rst) | sign-off and `make ir-report`, r16 |
| Idle standard-cell power over full load | at most 15% | missed: 17.6% (3.091 mW idle, 17.547 mW under the workload), final netlist, extracted parasitics (r14: 17.6%, r11: 29.5%); pending | `make idle-power`, r16 |
| Port-register skew against the mean arrival (own check, budget per group) | streams 30 ps, scan pin registers 300 ps | after the tree at SS: `s_axis` 18.9 ps, `m_axis` 13.2 ps, scan pin registers 20.5 ps from the register mean; on the final views with extracted parasitics, SS: `s_axis` 28.9 ps, `m_axis` 18.2 ps, scan pin registers 27.8 ps from the register mean; TT and FF pass | `make port-skew` and `make check-port-skew`, r16 |
| Line and branch coverage | at least 90% | met (coverage, 3 of 3 items) | sign-off, r16 |

Run r16's sign-off figures (runs/signoff.csv, written with --record): setup slack 0.011094 ns,
hold slack 0.002935 ns, power 83.916 mW, cell area 15,199 um2, wire length 685,010 um, 67,995
timed endpoints. The flow took 4,512 s to GDS on a machine of the same kind laid anew (detailed
routing 2,075 s, 39,525 MB at peak on 14 threads), the sign-off run 1,344 s.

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
  on the synthesized and the final netlists (24 of 24 items, run r16). Coverage and both mutant
  sets pass; mutant 30 of the general draw survives, and doc/verification.rst gives the reasoning
  by which no function-mode input can show it (the check's own proof left it undecided). The
  latency run probes the last candidates on both lanes and first reads that meet bank writes,
  every probe exact, worst 103 cycles.
- `make signoff` as one command from a clean checkout, to GDS, the hand-off views, the sign-off
  run and every own check, in one invocation from an empty build folder (runs r15 to r17).
- Release 1.0 (commit 94c8665): its clean-clone `make signoff` (run r17) gave every figure of the README of that commit.
- Sign-off: SIGNOFF PASS at the one level, lisboa_acq (run r16, commit 2d9532f).
- Setup and hold (slack, 42 of 42 items, since r14). The threshold-voltage repair found nothing
  to swap on r16's routed wires (setup +11.1 ps at SS, hold +2.9 ps at FF, each read alone).
- Slew (since r15): global routing makes every buffer on a net of more than 24 loads at least a
  BUFx6f after the repair that splits wide nets (519 buffers in r16), and no pin misses the
  limit at sign-off.
- Sign-off's port skew (since r13), the root clock gates' enables, the SRAM write path, clock slew
  at TT, and slew on the scan enable net.
- The rtl check (7 of 7 items), equivalence, crossings, LVS, DRC, routing, the power grid, IR and
  power (sign-off, r16).
- The four-state run of the final netlist and scan shift through all 16 chains of it (r16).
- The own port-skew check with each group's budget derived in the specification.
- The hand-off views from `make handoff` and their check (r16; runs/r16_handoff_manifest.txt).
- CI with coverage (`make ci`, 8 steps side by side): passed on commit 2d9532f in 801 s (13 min,
  run ci18, beside run r16), within the aim of 20 minutes.

Open (each with its figure in signoff/pending or the run records):
- Idle standard-cell power: 17.6% against 15% (r16, as r12 to r14; r11 29.5%), after three
  attempts (runs/t13_clock_tree.rst, r12_idle_power.rst, t15_idle_power.rst). 1.680 mW of the
  2.405 mW of idle clock power is the ungated branch's tree to the 723 leaf gates of the
  scheduler, buffer control and plan. This is the one step of `make signoff` that fails.
- The ECO stage (`make eco`): its repair works on the routed database, but its detailed route
  still visits the whole die in its first iteration, and stops with DRT-1231 on scan enable pins
  of registers that the repair did not touch (run r12, and trial t22 on r16's routed database:
  4 hold buffers, 8 nets to route, and a new such pin in each of the first three attempts; the
  fourth routed clean, with hold at FF from +2.9 to +5.8 ps in the flow's two-corner reading, but
  the four attempts took 84 minutes on 6 threads and 37,409 MB at peak; runs/r16_closure.rst).
  The result was not finished or signed off. Finishing reads the threshold-voltage repair's database, which r16
  did not need to change; the last violations have not been closed by ECO on any run.
- Detailed routing needs 39,525 MB at peak on 14 threads of a 48 GB machine (r16), with 29,994
  markers after the first iteration; trial t14 found no change that made it cheaper
  (runs/t14_routing.rst).
- The cell count is about 87,000 after synthesis against the 48,000-cell estimate
  (runs/sizing.rst).
- Known weaknesses: the scan chains are 951 to 1,023 flops long since the hand-over, and the
  floorplan check allows 8% between them (5% before); the flops are not moved back to even them
  out. The hold cells' bound of 25 ps of skew also takes many paths within one branch (4,239 pins
  in the first round of r16). The flow's sessions of global routing and finishing read the
  constraints before the extracted wires or estimates, which moves the port budgets' reference
  (9.5 ps on r13's routed database) against sign-off's; only the threshold-voltage repair reads in
  sign-off's order. The 50 um bump array leaves up to 74 um to a bump of each net, not the planned
  35 um. The Liberty models carry no 5% derate. Sign-off's rtl check rests 211 of 48,883 compare
  points on 20,000 random cycles, not on a full proof (its own note).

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
954d720) ran at nice 5 beside run r15's placement and clock tree on 8 threads. The run for
commit 2d9532f (run ci18) was on a machine of the same kind laid anew, at nice 5 beside run r16's
synthesis, placement, clock tree and global routing on 8 threads; the same steps ran about twice
as fast there as on the machine of the earlier columns. Times are in seconds.

| Step | b2fc4d2, one step after another | c2ebeba, side by side | f8bc9d7, side by side | 314cfca, side by side | 662870a, side by side | 48ad6de, side by side | 954d720 + twelve threads, side by side | 2d9532f, side by side |
|---|---|---|---|---|---|---|---|---|
| RTL checks | 460, without coverage | 857 with coverage, beside the flow | 2,604 with coverage (mutants 2,541), beside the flow | 1,972 with coverage, beside the flow | 723 with coverage, beside the flow | 736 with coverage, beside the flow | 419 with coverage, beside the flow | 222 with coverage, beside the flow |
| Flow to global placement | 1,569 | 1,411 | 2,351 | 1,572 | 1,296 | 1,550 | 1,395 | 733 |
| Flow checks, both modes | 98 | 54 and 56, beside the early run | 45 and 47, beside the early run | 39 and 46, beside the early run | 39 and 39, beside the early run | 64 and 66, beside the early run | 57 and 46, beside the early run | 20 and 20, beside the early run |
| Flow checks' counter-example | not run | 45, beside the early run | 47, beside the early run | 36, beside the early run | 37, beside the early run | 62, beside the early run | 42, beside the early run | 20, beside the early run |
| Early run | 224 | 265 | 429 | 244 | 199 | 329 | 144 | 55 |
| Floorplan check and its counter-example | 24 | 11 and 24, beside the early run | 10 and 20, beside the early run | 6 and 18, beside the early run | 6 and 17, beside the early run | 11 and 29, beside the early run | 10 and 23, beside the early run | 3 and 10, beside the early run |
| Whole run | 2,392 (40 min) | 1,688 (28 min) | 2,780 (46 min) | 1,972 (33 min) | 1,495 (25 min) | 1,879 (31 min) | 1,563 (26 min) | 801 (13 min) |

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
