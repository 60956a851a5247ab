# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Routed layout, supply nets hidden](runs/routed.png)

**Status: not signed off.** The design is routed to GDS and the full sign-off run has been made in
both modes at both corners. Its verdict is FAIL; every failing item is listed below and in
signoff/pending, whose rows were updated after the run. Setup, hold, slew, clock slew, IR drop,
DRC, LVS and the goals pass. RTL freeze is declared at commit fc7b6b2 (doc/specification.rst, "RTL
freeze"). The layout and sign-off figures below come from run r10 (runs/r10_routed.rst), which
built commit fc7b6b2's RTL with the flow of commit 1422226, and from the recorded sign-off run on
that layout (runs/signoff.csv).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | met, WNS +4.5 ps | sign-off, r10 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met, +2.6 ps | sign-off, r10 |
| Scan shift at 100 MHz | timing met | met (setup +788 ps, hold +2.6 ps) | sign-off (mode `shift`), r10 |
| Slew | at most 0.32 ns | met | sign-off, r10 |
| Clock slew at the registers | at most 60 ps at TT | met, 55.6 ps | sign-off, r10 |
| Port-register clock skew (sign-off) | at most 50 ps | 93.4 ps at SS on a falling-edge scan pin register, 11 of 262 port registers over; TT and FF pass | sign-off, r10 |
| First corrected sample after the window closes | at most 128 cycles | 101 cycles | `test=latency` |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload` |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 83,805 synthesized; 98,891 routed (with the clock tree and repair buffers) | r10 |
| SLVT share of cells | at most 32% | 1.0% | `make check-slvt`, r10 |
| Starting utilization, width to height 1.3 | 53% | 52.7% in the core fixed at RTL freeze, 243.648 x 187.650 um, die 246.348 x 190.350 um | r10 floorplan |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.05 mV worst (0.58%) at the workload's power of 85.7 mW with the SRAMs, the bumps as the only sources | sign-off, r10 |
| Idle standard-cell power over full load | at most 15% | 27.5% (5.33 mW idle, 19.41 mW under the workload), final netlist, extracted parasitics | `make idle-power`, r10 |
| Port-register skew against the mean arrival (own check) | 5% of the period or 30 ps | stream pin registers within 30.7 ps (`s_axis`) and 26.4 ps (`m_axis`) at SS, scan pin registers 90.7 ps at SS and 44.2 ps at TT; FF passes | `make check-port-skew`, r10 |
| Line and branch coverage | at least 90% | 100% and 99.3% | sign-off, r10 |

## Closed and open

Closed:
- The specification with its derivations, the interface, the integration notes, the design review
  and the verification plan (doc/).
- The bit-exact reference model and case generator (model/), and the full RTL at CORR_SPAN 24,
  frozen at commit fc7b6b2.
- The self-checking testbench: all twelve runs pass on the RTL and, in sign-off's gate-level runs,
  on the synthesized and the final netlists from random starts. Coverage and both mutant sets pass.
- The flow from a clean checkout to GDS: flat synthesis, scan replacement and 16 stitched chains,
  the clock tree with three root gates, balanced branches for the port registers and the
  port-skew check, SRAM fan-out buffers, global and detailed routing on M1 to M7 (no overflow, no
  router violation), the threshold-voltage repair of the routed design (no wire changes), fill
  and the GDS.
- Timing in both modes at all three corners: setup +4.5 ps at SS and hold +2.6 ps at FF on the
  routed design (r09: -45.4 and +1.9 ps), slew, capacitance and clock slew.
- Sign-off checks that pass on the routed design (run r10): design, bench, coverage, mutants,
  gate-level runs, equivalence, structure, crossings, placement, macros, power grid, routing,
  antennas (the kit has none), power, static IR drop, DRC, LVS, corners, parasitics, slack,
  electrical (with the pending rows removed, see Open), constraints, exceptions, size and the
  goals (latency, throughput and the die outline).
- The own checks and their failing twins (scripts/checks.mk), with the results listed under
  "Own checks" in doc/verification.rst.

Open (each with its figure in signoff/pending or doc/verification.rst):
- The recorded sign-off run of r10 ended SIGNOFF FAIL. The slack and electrical groups failed only
  on pending rows of r09 under which nothing failed any more, and the clocks group on two such
  rows as well; those rows are removed. The remaining failures are in the rows below. A run of
  the clocks, slack and electrical groups with the new list is described in runs/r10_routed.rst;
  no whole run has been made with it. That run passed slack and electrical and left clocks open
  on the port skew at SS alone.
- Clocks: port skew of 93.4 ps at SS (limit 50 ps) on the falling-edge register that leads a scan
  chain, clocked on the scan branch through a copy of the wr gate. The tree balances its leaves on
  the rising edge, and the falling edge arrives about 50 ps later there. A trial that balances on
  the active edge reached 59.0 ps right after the tree (runs/r10_cts_trial.diff) and was not
  routed.
- The RTL comparison (sign-off's rtl check) fails on registers (7,555 of 14,017 next states, r09:
  5,107), clocks (the 9 gated scan pin registers, clocked through copied gates) and 19 SRAM
  inputs. Most unpaired registers sit in register arrays: the check names them as a plain reading
  of the RTL does, with arrays mapped word by word, while the flow's synthesis merges array words
  first. Mapping the arrays before coarse synthesis left 6 unmatched names instead of 2,778 in a
  name comparison; that synthesis has not been run through the flow (runs/r10_routed.rst).
  Equivalence with the synthesized netlist and the gate-level runs pass.
- Idle standard-cell power is 27.5% of the workload's, against 15% (r09: 32.5%); 4.66 mW of the
  5.33 mW idle is clock power.
- The four-state simulation of the final netlist fails: 8 of the 16 `scan_out` bits, each the
  last flop of a chain and a register without reset, stay unknown in function mode. No other
  output is unknown.
- Port skew on the final views (own check, 30 ps): `s_axis` 30.7 ps and the scan pin registers
  90.7 ps at SS, the scan pin registers 44.2 ps at TT.
- `make signoff` has not been run as one command from a clean checkout. r10 ran its stages one by
  one (some from copies of a stage's database, see runs/r10_routed.rst), then the sign-off run and
  `make signoff-checks` side by side.
- The full ECO stage (flow/eco.tcl) completes its repairs and global routing, but its detailed
  route reran the first iteration over the whole die and was stopped; it is not in the default
  chain. The threshold-voltage repair (flow/vt_eco.tcl) is.
- The cell count is 83,805 after synthesis against the 48,000-cell estimate (runs/sizing.rst).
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

This runs `signoff run signoff/lisboa_acq.toml --only lock,design,bench,mutants`, the flow through
global placement with its constraint, macro and supply checks in both modes, `signoff run --early`
on the placed database, and the floorplan check with its failing counter-example. CI calls it from
.ci/run. On a clean clone of commit 1422226 it passed all five steps in 33 minutes here, beside
other runs; the commits after it change documentation, the pending list and a comment in
flow/synth.tcl only.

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

`make signoff` builds everything from a clean checkout and judges it: the flow to GDS and the
timing models, `signoff run signoff/lisboa_acq.toml`, then the floorplan check and every own check
with its failing twin. It prints each step with its result and exits non-zero on any failure. On
this machine r10's stages took about two and a half hours to the timing models (synthesis 4 min,
placement 20 min, clock tree 20 min, global routing 15 min, detailed routing 98 min on 14 threads,
threshold-voltage repair 4 min, finishing 5 min, views 7 min), the sign-off run 60 minutes and the
own checks about an hour beside it. `make signoff-checks` runs the own checks alone on what
build/flow holds. `make signoff` has not yet been run as one command.

The flow's stages are make targets, and each restarts only when the content of its inputs
changes: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts` (with the port-skew report),
`global-route`, `route`, `vt-eco`, `finish` (GDS, DEF, netlist, SPEF, abstract and layout picture)
and `views` (a Liberty model for each of SS, TT and FF, each in its own session). Finishing reads
the threshold-voltage repair's database by default. `make eco` runs the full repair on the routed
database (flow/eco.tcl), and `make finish FINISH_SOURCE=6_3_eco` finishes from it; that stage is
not in the default flow (see Open above).
