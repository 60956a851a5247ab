# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout, supply nets hidden](runs/routed.png)

**Status: not signed off.** `make signoff` has been run as one command on a clean clone of commit
1d09f6d (run r11, runs/r11_clean_signoff.rst): it built the frozen RTL to GDS and the timing models,
ran the full sign-off in both modes at both corners and every own check. That run's verdict is
SIGNOFF FAIL, with 24 checks passed and rtl, clocks, electrical and record failed; every failing
item is listed below and in signoff/pending. Setup, hold, port skew, IR drop, DRC, LVS, power and
the goals pass. RTL freeze is declared at commit fc7b6b2 (doc/specification.rst, "RTL freeze").
The figures below come from run r11 (RTL fc7b6b2, flow of commit 1d09f6d) unless a row names
another run; the configuration change after it and its second sign-off run are described under
"Open".

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | met, WNS +0.5 ps | sign-off, r11 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met, +5.4 ps | sign-off, r11 |
| Scan shift at 100 MHz | timing met | met | sign-off (mode `shift`), r11 |
| Slew | at most 0.32 ns | 2 pins at 0.3219 ns (SE pins of two cloned clock gates on the scan enable net) | sign-off, r11 |
| Clock slew at the registers | at most 60 ps at TT | 64.9 ps, 30 of 14,980 clock pins over (r10: 55.6 ps, met) | sign-off, r11 |
| Port-register clock skew (sign-off) | at most 50 ps | met, 25.5 ps at SS, 22.0 ps at TT, 26.3 ps at FF (r10: 93.4 ps at SS) | sign-off, r11 |
| First corrected sample after the window closes | at most 128 cycles | 101 cycles | `test=latency` |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload` |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 85,591 synthesized (85,583 as sign-off counts them); 101,179 routed (with the clock tree and repair buffers) | r11 |
| SLVT share of cells | at most 32% | 2.0% | `make check-slvt`, r11 |
| Starting utilization, width to height 1.3 | 53% | 53.2% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um | r11 floorplan, `make check-utilization` |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.50 mV worst (0.64%) at the workload's power of 87.1 mW with the SRAMs, the bumps as the only sources | sign-off, r11 |
| Idle standard-cell power over full load | at most 15% | 29.5% (6.14 mW idle, 20.82 mW under the workload), final netlist, extracted parasitics | `make idle-power`, r11 |
| Port-register skew against the mean arrival (own check) | 5% of the period or 30 ps | after the tree: `s_axis` 17.3 ps, `m_axis` 7.5 ps, scan pin registers 21.4 ps at SS, all corners pass; on the final views: scan pin registers 30.7 ps at SS (fail), TT and FF pass | `scripts/port_skew.tcl` and `make check-port-skew`, r11 |
| Line and branch coverage | at least 90% | 100% and 99.3% | sign-off, r11 |

## Closed and open

Closed:
- The specification with its derivations, the interface, the integration notes, the design review
  and the verification plan (doc/).
- The bit-exact reference model and case generator (model/), and the full RTL at CORR_SPAN 24,
  frozen at commit fc7b6b2.
- The self-checking testbench: all twelve runs pass on the RTL and, in sign-off's gate-level runs,
  on the synthesized and the final netlists from random starts. Coverage and both mutant sets pass.
- `make signoff` as one command from a clean checkout (run r11): flat synthesis with register
  arrays mapped word by word, scan replacement and 16 stitched chains, the clock tree with three
  root gates and balanced branches for the port registers (scan pin registers below their own
  root gates), SRAM fan-out buffers, global and detailed routing on M1 to M7 (no overflow, no
  router violation), the threshold-voltage repair of the routed design (no wire changes), fill,
  the GDS, the timing models, the sign-off run and the own checks, in 2 h 58 min to the timing
  models.
- Timing in both modes at all three corners: setup +0.5 ps at SS and hold +5.4 ps at FF on the
  routed design; port skew at sign-off (r10 failed at 93.4 ps).
- Sign-off checks that pass on the routed design (run r11): design, bench, coverage, mutants,
  gate-level runs, equivalence, structure, crossings, placement, macros, power grid, routing,
  power, static IR drop, DRC, LVS, corners, parasitics, slack, constraints, exceptions, sdc, size
  and the goals (latency, throughput and the die outline). The kit has no antenna rules.
- The rtl check's clock and SRAM-input comparisons (r10: 9 clocks and 19 SRAM inputs differed).
- The own checks and their failing twins (scripts/checks.mk), with the results listed under
  "Own checks" in doc/verification.rst.

Open (each with its figure in signoff/pending or doc/verification.rst):
- Run r11's sign-off ended SIGNOFF FAIL on rtl, clocks, electrical and record. record failed
  because runs/signoff.csv still held r10's figures, and rtl, clocks and electrical failed also on
  pending rows of r10 under which nothing failed any more; those rows are removed. A second whole
  sign-off run on the same views, with --record and the new pending list, rewrote
  runs/signoff.csv and left clocks and electrical OPEN (every miss on a pending row). It also
  listed the 12 removed register bits below under `[[retimed]]`, and the rtl check then stopped
  with an error, since nothing behind them changed in its random cycles; that entry is taken out
  again and the miss is a pending row (runs/r11_clean_signoff.rst, runs/r11_record_excerpt.txt).
  The rtl check alone with that row then ended OPEN (runs/r11_rtl_excerpt.txt). So every check
  of the two runs either passed or failed only on a pending row, but no whole run has been made
  with the present configuration and pending list; its verdict would be OPEN at best, not PASS.
- The rtl check: 8 of 15,262 registers' next states differ (r10: 7,555 of 14,017), all through 12
  bits of the correlator's carry-save registers (the top bit of each 19-bit `save_sum` word and
  bit 0 of each `square_sum` word) that synthesis removes, so the check finds no partner for them.
  Which optimisation removes them was not traced. Equivalence with the synthesized netlist and the
  gate-level runs pass.
- Clock slew at TT: 64.9 ps against 60 ps on 30 register clock pins (r10 passed at 55.6 ps), the
  registers of three ICGx2 leaf gates with ten registers each; the tree gives an ICGx3 only above
  ten registers.
- Slew: 2 SE pins of cloned clock gates at 0.3219 ns against 0.32 ns, on a branch of the scan
  enable net behind an RVT buffer; a trial threshold-voltage step on the flow's own extraction did
  not list that net, and was dropped.
- Idle standard-cell power is 29.5% of the workload's, against 15% (r10: 27.5%); 5.47 mW of the
  6.14 mW idle is clock power.
- Port skew on the final views (own check, 30 ps): the scan pin registers lie 30.7 ps from the
  port registers' mean at SS (r10: 90.7 ps); the streams, TT and FF pass.
- The four-state simulation of the final netlist fails: 8 of the 16 `scan_out` bits, each the
  last flop of a chain and a register without reset, stay unknown in function mode. No other
  output is unknown.
- The root gates' enable paths are the design's critical paths: after the tree they missed by up
  to 67.5 ps and were closed only on the routed design, by the threshold-voltage repair (+0.5 ps).
  A trial of two flow changes (runs/r11_trials.diff) met them after the tree and left -17.4 ps
  after global routing (r11: -44.4 ps); it is not in the committed flow and has not been routed.
- The full ECO stage (flow/eco.tcl) completes its repairs and global routing, but its detailed
  route reran the first iteration over the whole die and was stopped; it is not in the default
  chain. The threshold-voltage repair (flow/vt_eco.tcl) is.
- The cell count is 85,591 after synthesis against the 48,000-cell estimate (runs/sizing.rst).
- Known weaknesses: a peak on the last candidate offset with the late timing phase makes the first
  sample wait for the word after the window (147 cycles measured in a trial, against 128; on-time
  to 16-symbol-late preambles peak at offset 26 at most). A 50 um bump array leaves up to 74 um
  to a bump of each net, not the planned 35 um. The latency run does not cover a bank-write
  collision.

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

Each column below is one run of .ci/run on a clean clone with an empty HOME, held to four cores (taskset) of
a machine that a full layout run and other jobs loaded at the same time (load average 16 to 25 on
15 cores for commit b2fc4d2, 10 to 16 for commit c2ebeba). Times are in seconds.

| Step | b2fc4d2, one step after another | c2ebeba, side by side |
|---|---|---|
| RTL checks | 460, without coverage | 857 with coverage, beside the flow |
| Synthesis | 405 | 358 |
| Floorplan | 21 | 19 |
| Power grid | 235 | 186 |
| Global placement | 908 | 848 |
| Flow checks, both modes | 98 | 54 and 56, beside the early run |
| Flow checks' counter-example | not run | 45, beside the early run |
| Early run | 224 | 265 |
| Floorplan check and its counter-example | 24 | 11 and 24, beside the early run |
| Whole run | 2,392 (40 min) | 1,688 (28 min) |

The flow and the early run now make the whole path, and CI does not reach its aim of 20 minutes
without faster stages. In global placement the buffer pass of the first timing-driven iteration
took 550 of the 908 s, and `check_power_grid` about 190 of the power grid stage's 235 s (run of
b2fc4d2). Synthesis also runs its report by unit as a second Yosys run beside the netlist run.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `lisboa_acq` |
| tb/ | testbench `lisboa_acq_tb` and the plain-write model of `fakeram_256x128` |
| model/ | Python reference model and the generator of tests/cases |
| tests/ | generated bench vectors (tests/cases) and the inputs of the own checks |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | own checks that the sign-off command does not make |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes and design review |
| runs/ | table of runs, records of the runs that decided something, layout picture |

## Building and signing off

`make signoff` builds everything from a clean checkout and judges it: the flow to GDS, the
port-skew report of the clock tree and the timing models; then it starts `signoff run
signoff/lisboa_acq.toml` in the background, runs the floorplan check and every own check with its
failing twin beside it, and the IR report once the sign-off run has ended. It prints each step
with its result and exits non-zero on any failure. Run r11 made it as one command on a clean clone
of commit 1d09f6d: synthesis 6 min, floorplan to placement 17 min, clock tree 22 min, global
routing 16 min, detailed routing 102 min on 14 threads (38.5 GB peak), threshold-voltage repair,
finishing and views 14 min, then the sign-off run (61 min) with the own checks beside it. The
port-skew report of the tree was not yet a step of `make signoff` then; it ran by hand on that
run's tree. `make signoff-checks` runs the own checks alone on what build/flow holds.

The flow's stages are make targets, and each restarts only when the content of its inputs
changes: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts` (with the port-skew report),
`global-route`, `route`, `vt-eco`, `finish` (GDS, DEF, netlist, SPEF, abstract and layout picture)
and `views` (a Liberty model for each of SS, TT and FF, each in its own session). Finishing reads
the threshold-voltage repair's database by default. `make eco` runs the full repair on the routed
database (flow/eco.tcl), and `make finish FINISH_SOURCE=6_3_eco` finishes from it; that stage is
not in the default flow (see Open above).
