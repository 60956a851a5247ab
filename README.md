# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout of run r12, supply nets hidden](runs/routed.png)

**Status: not signed off.** Run r12's sign-off ended SIGNOFF FAIL: 25 checks passed, slack
failed on setup at SS by 0.6 ps (one endpoint) and on hold at FF by 3.9 ps (three scan-input
paths), and clocks was open on the port skew of one scan pin register. Every miss is now a row in
signoff/pending with its figure, and idle power (17.6% against 15%) is an open own check. Figures
come from run r12 unless a row names another run. Run r12 was `make signoff HANDOFF_RUN=r12` in a
clean clone of commit 0d9629d, through the threshold-voltage repair and finishing (2 h 45 min for
the flow). Its first sign-off run was stopped; the ECO stage added after it did not finish, so the
final sign-off ran in a second clone at commit 7b2b0f6 with a copy of that build, as
`make signoff HANDOFF_RUN=r12 SIGNOFF_RUN_ARGS=--record`, whose stamps took every flow stage as
built. The commits between 0d9629d and 7b2b0f6 change no input of the default chain, and the
commits after it change documents, run records, the pending list and the hand-off check's
broken-input twin only (runs/r12_closure.rst). `make signoff`'s summary for r12 listed 22 steps
passed and 3 failed: idle power, the sign-off run and that twin, which was then corrected.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | missed by 0.6 ps on one endpoint, `m_axis_tready` to `u_output.tdata_q[0]_reg` (r11: met, +0.5 ps) | sign-off, r12 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | missed by 3.9 ps on three scan-input paths in both modes, TNS -9.9 ps (r11: met, +5.4 ps) | sign-off, r12 |
| Slew | at most 0.32 ns | met; worst SE pin 103.6 ps at SS (r11: 0.3219 ns on two pins) | sign-off, r12 |
| Clock slew at the registers | at most 60 ps at TT | met, 49.8 ps at `u_sched.record_drops_q[9][3]_reg/CLK` (r11: 64.9 ps, 30 pins over) | sign-off, r12 |
| Port-register clock skew (sign-off) | 5% of the period (50 ps in function mode) | 75.1 ps at SS in function mode on one scan pin register, `u_buffer.g_pair[3].sram_write_data_q[31]_reg` (pending); TT 38.5 ps, FF 24.1 ps and shift mode pass (r11: 25.5 ps) | sign-off, r12 |
| First corrected sample after the window closes | at most 128 cycles | 103 cycles, worst of 14 probes | `test=latency`, sign-off r12 |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload`, sign-off r12 |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 87,082 synthesized; 101,062 routed (with the clock tree and repair buffers) | r12 |
| SLVT share of cells | at most 32% | 1.3% | `make check-slvt`, r12 |
| Starting utilization, width to height 1.3 | 53% | 53.90% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um (46,892.3 um2 against the goal of 46,893) | `make check-utilization`, r12 |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.02 mV worst (0.57%) on VSS and 3.74 mV (0.53%) on VDD at the SRAM row, at the workload's power of 83.9 mW with the SRAMs, the bumps as the only sources; 5.02 mV (0.72%) at 1.25 times | sign-off and `make ir-report`, r12 |
| Idle standard-cell power over full load | at most 15% | 17.6% (3.086 mW idle, 17.525 mW under the workload), final netlist, extracted parasitics (r11: 29.5%) | `make idle-power`, r12 |
| Port-register skew against the mean arrival (own check, budget per group) | streams 30 ps, scan pin registers 300 ps | after the tree at SS: `s_axis` 13.7 ps, `m_axis` 12.4 ps, scan pin registers 61.9 ps; on the final views with extracted parasitics, SS: `s_axis` 27.5 ps, `m_axis` 25.2 ps, scan pin registers 75.1 ps; TT and FF pass | `make port-skew` and `make check-port-skew`, r12 |
| Line and branch coverage | at least 90% | 100% (1,212 of 1,212) and 99.8% (443 of 444) | sign-off, r12 |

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
  on the synthesized and the final netlists (24 of 24 items, run r12). Coverage and both mutant
  sets pass. The latency run probes the last candidates on both lanes and first reads that meet
  bank writes, every probe exact, worst 103 cycles.
- `make signoff` as one command from a clean checkout, to GDS and the hand-off views, the sign-off
  run and every own check (run r11; run r12 in two steps, as the status above says).
- The root clock gates' enables: met after the tree (r12: -0.8 ps after the tree's repair, +1.0 ps
  after global routing's, against r11's -67.5 and -44.4 ps) and on the final views (+63.2, +57.0
  and +128.8 ps at SS).
- The SRAM write path: worst `wd_in` path +21.8 ps at SS on the final views, no SRAM fan-out
  buffer needed.
- Clock slew at TT, and slew on the scan enable net, which placement now builds as a buffered tree.
- The rtl check's register comparison (r11: 8 registers through 12 removed bits). On r12 the rtl
  check passed 7 of 7 items.
- The four-state run of the final netlist: no control output unknown in 19,493 cycles (every scan
  chain now ends on a register with reset). Scan shift through all 16 chains of the final netlist.
- The own port-skew check with each group's budget derived in the specification.
- CI with coverage (`make ci`, 8 steps side by side).

Open (each with its figure in signoff/pending or the run records):
- Run r12's sign-off ended SIGNOFF FAIL. Setup at SS (0.6 ps) and hold at FF in shift mode
  (3.9 ps) missed beyond the pending list of that run; both are now pending rows, beside hold in
  function mode and the port skew below. No run has yet been made with this pending list.
- Setup at SS misses by 0.6 ps on `m_axis_tready` into `u_output.tdata_q[0]_reg` in sign-off's
  reading, where the flow's own reading at SS alone gave +3.8 ps. The input budget counts from the
  register nearest the mean clock arrival, and small moves of that reference move the path.
- Hold at FF misses by 3.9 ps on three scan-input paths from `u_ingest.beat_data_q` (west port
  branch) to `u_config.coef_mf1` (cfg branch), whose cells are RVT already, so the
  threshold-voltage repair cannot slow them. The ECO stage (`make eco`) inserts 16 hold buffers,
  but its detailed route stopped twice with DRT-1231 on scan enable pins that it had not touched,
  so it is not in the default chain (runs/r12_closure.rst).
- Port skew in sign-off's function mode: one scan pin register lies 75.1 ps from the port
  registers' mean at SS (limit 50 ps), because the wr gate's scan sub-branch ends 81 ps after the
  tree's balancing target. The specification derives 300 ps for this group from the shift window,
  and the own check holds it there.
- Idle standard-cell power: 17.6% against 15% (r11 29.5%). 1.680 mW of the 2.404 mW of idle
  clock power is the ungated branch's tree to the 723 leaf gates of the scheduler, buffer control
  and plan. Trial t15 kept those gates whole and reached 12.7% on r12's placement, but lost setup
  and port skew (runs/t15_idle_power.rst).
- Detailed routing still takes 99 minutes and 39.1 GB on 14 threads; trial t14 found the first
  iteration's markers in the dense logic and on the grid's M3 pads, and no change made it cheaper
  (runs/t14_routing.rst).
- CI takes 28 to 46 minutes against the aim of 20.
- The cell count is about 87,000 after synthesis against the 48,000-cell estimate
  (runs/sizing.rst).
- Known weaknesses: the threshold-voltage repair's own timing report after its hold swaps read
  -600.4 ps at SS on run r12, while a fresh session on the same database read -5.9 ps, so its
  report cannot be trusted after swaps. The 50 um bump array leaves up to 74 um to a bump of each
  net, not the planned 35 um. The Liberty models carry no 5% derate.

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
router on 14 threads with two trials beside it for commit f8bc9d7. Times are in seconds.

| Step | b2fc4d2, one step after another | c2ebeba, side by side | f8bc9d7, side by side |
|---|---|---|---|
| RTL checks | 460, without coverage | 857 with coverage, beside the flow | 2,604 with coverage (mutants 2,541), beside the flow |
| Flow to global placement | 1,569 | 1,411 | 2,351 |
| Flow checks, both modes | 98 | 54 and 56, beside the early run | 45 and 47, beside the early run |
| Flow checks' counter-example | not run | 45, beside the early run | 47, beside the early run |
| Early run | 224 | 265 | 429 |
| Floorplan check and its counter-example | 24 | 11 and 24, beside the early run | 10 and 20, beside the early run |
| Whole run | 2,392 (40 min) | 1,688 (28 min) | 2,780 (46 min) |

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
SPEF and layout picture). Finishing reads the ECO stage's database by default;
`make finish FINISH_SOURCE=6_3_vt_eco` finishes without it.

`make handoff` (also run by `make signoff`) writes the views that chip integration takes into
build/handoff from the final database: GDS, the LEF abstract with its M8 and M9 supply pins,
Liberty models at SS, TT and FF (each written in a session of its own), the final netlist with
and without supply ports, SPEF, plain SDC for the modes `func` and `shift`, the scan description,
and a manifest with each file's size and checksum. `HANDOFF_RUN=NAME` names the run in the
manifest. `make handoff-check` checks the folder, and `make handoff-check-bad` shows it failing
on broken copies. The integration notes (doc/integration.rst) describe the views and how to use
them.
