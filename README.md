# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout of run r13, supply nets hidden](runs/routed.png)

**Status: not signed off, and Release 1.0 is not made.** The latest run, r13, ended SIGNOFF FAIL:
25 checks passed; electrical failed on the slew of one net (0.352 ns against 0.32 ns at SS, 27
pins, a placement repair buffer's 54-load net whose routed wire is slow at its far pins); slack
was open on setup at SS (-5.3 ps, one port path) and hold at FF (-5.6 ps, six scan-input paths),
both on the pending list; clocks passed, so the port skew of r12 is closed. Idle power (17.6%
against 15%) is an open own check. Figures come from run r13 unless a row names another run.

Run r13 was `make signoff HANDOFF_RUN=r13 SIGNOFF_RUN_ARGS=--record` in a clone whose flow ran
commit 63130a7's stages and whose sign-off ran at commit dcd0626 (no flow input differs between
them). Its synthesis was copied from another clone with the same synthesis inputs, so its build
folder did not begin empty and it is not a release run (runs/r13_closure.rst). The commits after
dcd0626 change documents, run records and the pending list only. `make signoff`'s summary for r13
listed 23 steps passed and 2 failed: idle power and the sign-off run (runs/r13_closure.rst).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | missed by 5.3 ps on one endpoint, `m_axis_tready` to `u_output.tdata_q[0]_reg` (pending; r12: -0.6 ps) | sign-off, r13 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | missed by 5.6 ps on six scan-input paths into `u_config.coef_mf1` in both modes, TNS -17.9 ps (pending; r12: -3.9 ps) | sign-off, r13 |
| Slew | at most 0.32 ns | missed on one net: 0.352 ns at SS, 0.374 ns at FF, 27 to 29 pins of `net7500` (r12: met, 103.6 ps worst) | sign-off, r13 |
| Clock slew at the registers | at most 60 ps at TT | met (clocks check, 10 of 10 items; r12: 49.8 ps) | sign-off, r13 |
| Port-register clock skew (sign-off) | 5% of the period (50 ps) | met in every mode and corner (r12: 75.1 ps at SS on one scan pin register) | sign-off, r13 |
| First corrected sample after the window closes | at most 128 cycles | 103 cycles, worst of 14 probes | `test=latency`, sign-off r13 |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload`, sign-off r13 |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 87,082 synthesized; 101,394 routed (with the clock tree, repair buffers and 416 scan hold cells) | r13 |
| SLVT share of cells | at most 32% | 1.3% (1,342 of 101,394 cells) | `make check-slvt`, r13 |
| Starting utilization, width to height 1.3 | 53% | 53.90% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um (46,892.3 um2 against the goal of 46,893); 57.17% on the final database | `make check-utilization`, r13 |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.01 mV worst (0.57%) on VSS and 3.74 mV (0.53%) on VDD at the SRAM row, at the workload's power of 83.8 mW with the SRAMs, the bumps as the only sources; 5.02 mV (0.72%) at 1.25 times (runs/r13_ir_report.rst) | sign-off and `make ir-report`, r13 |
| Idle standard-cell power over full load | at most 15% | 17.6% (3.083 mW idle, 17.478 mW under the workload), final netlist, extracted parasitics (r12: 17.6%, r11: 29.5%) | `make idle-power`, r13 |
| Port-register skew against the mean arrival (own check, budget per group) | streams 30 ps, scan pin registers 300 ps | after the tree at SS: `s_axis` 18.9 ps, `m_axis` 13.2 ps, scan pin registers 20.5 ps from the register mean (r12: 61.9 ps); on the final views with extracted parasitics, SS: `s_axis` 28.6 ps, `m_axis` 19.2 ps, scan pin registers 27.4 ps from the register mean (r12: 27.5, 25.2 and 75.1 ps); TT and FF pass | `make port-skew` and `make check-port-skew`, r13 |
| Line and branch coverage | at least 90% | met (coverage, 3 of 3 items; one branch uncovered, `rtl/acq_buffer.sv` line 274, as in r12's 443 of 444) | sign-off, r13 |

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
  on the synthesized and the final netlists (24 of 24 items, runs r12 and r13). Coverage and both
  mutant sets pass. The latency run probes the last candidates on both lanes and first reads that
  meet bank writes, every probe exact, worst 103 cycles.
- `make signoff` as one command from a clean checkout, to GDS and the hand-off views, the sign-off
  run and every own check (run r11; runs r12 and r13 not from an empty build folder, as their
  records say).
- The root clock gates' enables (met since r12), the SRAM write path, clock slew at TT, and slew
  on the scan enable net.
- Sign-off's port skew (r13: clocks 10 of 10 items; r12: 75.1 ps on one scan pin register). A
  chain whose `scan_in` pin lies beyond the SRAM row's ends now gives its falling-edge flops to a
  chain within the row's span and starts on a rising-edge flop (runs/r13_closure.rst).
- The rtl check (7 of 7 items), equivalence, crossings, LVS, DRC, routing, the power grid and IR
  (sign-off, r13).
- The four-state run of the final netlist and scan shift through all 16 chains of it (r13).
- The own port-skew check with each group's budget derived in the specification.
- CI with coverage (`make ci`, 8 steps side by side): passed on commit 314cfca in 1,972 s.

Open (each with its figure in signoff/pending or the run records):
- Run r13's sign-off ended SIGNOFF FAIL on electrical: one net, `net7500` (the placement repair
  buffer `place7518`, BUFx10, 54 loads within 28 x 26 um), reaches 0.352 ns of slew at SS on its
  far pins through the routed wire (8.5 kOhm summed over its SPEF segments), which global
  routing's repair passed on its estimates. It is now a pending row; the net has to be split on
  the routed wires. r12 passed this check.
- Setup at SS misses by 5.3 ps on `m_axis_tready` into `u_output.tdata_q[0]_reg` (r12: 0.6 ps).
  Eleven cells, among them a BUFx24 on the 56-load select of the 64-bit pin register's mux, share
  the 430 ps that the port's 500 ps budget leaves; every cell is SLVT. Only sizing in the ECO
  stage or a shorter select in the RTL can recover it.
- Hold at FF misses by 5.6 ps on six scan-input paths from `u_ingest.beat_data_q` (west port
  branch) into `u_config.coef_mf1` (cfg branch), in both modes. The hold cells that global routing
  now puts in front of scan inputs that rest on branch skew (354 pins in r13) missed these paths:
  the filter read the capture register's clock arrival from the pin's property, which left out
  the gate's branch (254.9 ps for 299.1 ps at FF). It has to take both arrivals from the timing
  path itself.
- The ECO stage (`make eco`): its repair works on the routed database, but its whole-die detailed
  route stopped with DRT-1231 on untouched scan enable pins (r12), so finishing reads the
  threshold-voltage repair's database and the last violations are not closed by ECO.
- Idle standard-cell power: 17.6% against 15% (r13 as r12; r11 29.5%), after three attempts
  (runs/t13_clock_tree.rst, r12_idle_power.rst, t15_idle_power.rst). 1.679 mW of the 2.402 mW of
  idle clock power is the ungated branch's tree to the 723 leaf gates of the scheduler, buffer
  control and plan.
- Detailed routing takes 89 minutes and 39.2 GB at peak on 14 threads (r13; r12 99 minutes,
  39.1 GB), with 29,625 markers after the first iteration; trial t14 found no change that made it
  cheaper (runs/t14_routing.rst).
- Release 1.0: it needs one `make signoff` from an empty build folder in a clean clone of the
  release commit, about four hours on this machine.
- CI takes 33 to 46 minutes against the aim of 20.
- The cell count is about 87,000 after synthesis against the 48,000-cell estimate
  (runs/sizing.rst).
- Known weaknesses: the scan chains are 951 to 1,023 flops long since the hand-over, and the
  floorplan check now allows 8% between them (5% before); the flops are not moved back to even
  them out. The threshold-voltage repair's own timing report after its hold swaps cannot be
  trusted (r13: -785.6 ps at SS, against -14.7 ps in the finishing session). The 50 um bump array
  leaves up to 74 um to a bump of each net, not the planned 35 um. The Liberty models carry no 5%
  derate.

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

The steps keep to four threads at any time. The RTL checks take two at low priority and the flow's
sessions two, then the early run takes three beside one single-thread check. You can change the
split with CI_SIGNOFF_THREADS, CI_FLOW_THREADS, CI_EARLY_THREADS and CI_JOBS. Note that the
floorplan counter-example builds its floorplan with its own settings, and so with the flow's eight
threads.

Each column below is one run of .ci/run on a clean clone with an empty HOME, held to four cores
(taskset) of a machine that other jobs loaded at the same time: a full layout run and other jobs
for commits b2fc4d2 and c2ebeba (load average 10 to 25 on 15 cores), and run r12's detailed
router on 14 threads with two trials beside it for commit f8bc9d7, and run r13's detailed router
on 14 threads for commit 314cfca. Times are in seconds.

| Step | b2fc4d2, one step after another | c2ebeba, side by side | f8bc9d7, side by side | 314cfca, side by side |
|---|---|---|---|---|
| RTL checks | 460, without coverage | 857 with coverage, beside the flow | 2,604 with coverage (mutants 2,541), beside the flow | 1,972 with coverage, beside the flow |
| Flow to global placement | 1,569 | 1,411 | 2,351 | 1,572 |
| Flow checks, both modes | 98 | 54 and 56, beside the early run | 45 and 47, beside the early run | 39 and 46, beside the early run |
| Flow checks' counter-example | not run | 45, beside the early run | 47, beside the early run | 36, beside the early run |
| Early run | 224 | 265 | 429 | 244 |
| Floorplan check and its counter-example | 24 | 11 and 24, beside the early run | 10 and 20, beside the early run | 6 and 18, beside the early run |
| Whole run | 2,392 (40 min) | 1,688 (28 min) | 2,780 (46 min) | 1,972 (33 min) |

CI does not reach its aim of 20 minutes. On a quiet machine the flow to global placement and the
early run make the longest path (about 28 minutes on commit c2ebeba); under load the mutant
runs of the RTL checks do. In global placement the buffer pass of the first timing-driven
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
