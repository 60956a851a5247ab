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
both modes at both corners. Its verdict is FAIL, and every failing item is listed below and in
signoff/pending. RTL freeze is declared at commit fc7b6b2 (doc/specification.rst, "RTL freeze").
The layout figures below come from run r09 (runs/r09_first_routed.rst), which built commit
fc7b6b2's RTL with the flow of commit 2357d55. The sign-off figures come from the recorded run on
that layout (runs/signoff.csv).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | WNS -45.4 ps, TNS -126.7 ps, 6 of 33,494 endpoints miss (SRAM write data) | sign-off, r09 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | met, +1.9 ps | sign-off, r09 |
| Scan shift at 100 MHz | timing met | met | sign-off (mode `shift`), r09 |
| Slew | at most 0.32 ns | 12 pins at 0.331 ns | sign-off, r09 |
| First corrected sample after the window closes | at most 128 cycles | 101 cycles | `test=latency` |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload` |
| Cells | about 48,000 (estimate), ceiling 96,000 in the limits | 86,111 synthesized; 103,176 routed (with the clock tree and repair buffers) | r09 |
| SLVT share of cells | at most 32% | 1.7% | `make check-slvt`, r09 |
| Starting utilization, width to height 1.3 | 53% | 52.9%, core 243.648 x 187.650 um, die 246.348 x 190.350 um | r09 floorplan |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | 4.17 mV worst (0.60%) at the workload's power of 88.1 mW with the SRAMs, the bumps as the only sources | sign-off, r09 |
| Idle standard-cell power over full load | at most 15% | 32.5% (7.09 mW idle, 21.84 mW under the workload), final netlist, extracted parasitics | `make idle-power`, r09 |
| Port-register skew against the mean arrival | 5% of the period or 30 ps | 30.4 ps (`s_axis`) and 25.1 ps (`m_axis`) at SS on the final views, 20.3 and 17.5 ps right after the clock tree; sign-off's clocks check, which counts the scan pin registers, reads 115.6 ps | `make check-port-skew`, sign-off, r09 |
| Line and branch coverage | at least 90% | 100% and 99.3% | sign-off, r09 |

## Closed and open

Closed:
- The specification with its derivations, the interface, the integration notes, the design review
  and the verification plan (doc/).
- The bit-exact reference model and case generator (model/), and the full RTL at CORR_SPAN 24,
  frozen at commit fc7b6b2.
- The self-checking testbench: all twelve runs pass on the RTL and, in sign-off's gate-level runs,
  on the synthesized and the final netlists from random starts. Coverage and both mutant sets pass.
- The flow from a clean checkout to GDS: scan replacement and 16 stitched chains, the clock tree
  with three root gates and port-skew check, global and detailed routing on M1 to M7 (no overflow,
  no router violation), fill and the GDS. `make signoff` is written to repeat the whole run,
  and has not yet been run as one command.
- Sign-off checks that pass on the routed design (run r09): design, bench, coverage, mutants,
  gate-level runs, equivalence, structure, crossings, placement, macros, power grid, routing,
  antennas (the kit has none), power, static IR drop, DRC, LVS, corners, parasitics, constraints,
  exceptions, size and the goals (latency, throughput and the die outline).
- The own checks and their failing twins (scripts/checks.mk), with the results listed under
  "Own checks" in doc/verification.rst.

Open (each with its figure in signoff/pending or doc/verification.rst):
- The recorded sign-off run ended SIGNOFF FAIL. Each group that failed did so only on a pending
  row under which nothing failed any more. Those rows are removed, and no run has been made with
  the new list.
- Setup at SS: -45.4 ps on 6 of 33,494 endpoints (TNS -126.7 ps), on the SRAM write-data bits
  that one register drives along the whole row. Hold passes.
- Slew: 12 pins at 0.331 ns against 0.32 ns, in both modes.
- Clocks: port skew of 115.6 ps at SS (limit 50 ps) on scan pin registers, which the tree does
  not balance with the stream pin registers; clock slew up to 72.7 ps at TT on 304 of 15,065
  clock pins (limit 60 ps).
- The RTL comparison (sign-off's rtl check): 932 flops of the final netlist lost their RTL names
  in synthesis, and the registers they feed then fail the proof. Equivalence with the synthesized
  netlist and the gate-level runs pass.
- Idle standard-cell power is 32.5% of the workload's, against 15%. On the clock tree's
  database, 3.7 mW of the 5.8 mW of idle clock power was in the tree's 3,477 balancing delay
  buffers, which toggle while the design is idle.
- The four-state simulation of the final netlist fails: each `scan_out` bit is the last flop of a
  chain, a datapath register without reset, and stays unknown in function mode. No other output
  is unknown.
- `make signoff` has not been run as one command from a clean checkout; r09 ran its steps one
  by one (runs/r09_first_routed.rst).
- The ECO stage (flow/eco.tcl) has not completed on this design. Its first attempt stopped in
  repair_design on global-route estimates (RSZ-0074); with placement estimates it inserted 366
  buffers and then stopped in repair_timing with GRT-0703 while incremental global routing was
  open. So the setup and slew misses above are not repaired yet.
- Port skew on the final views: the `s_axis` pin registers lie 30.4 ps from their mean at SS,
  against 30 ps (`make check-port-skew`); they were within 20.3 ps right after the tree.
- `scripts/port_skew.tcl` does not judge the scan pin registers, so it passed a tree that
  sign-off fails on them.
- The cell count is 86,111 after synthesis against the 48,000-cell estimate (runs/sizing.rst).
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
.ci/run. On a clean clone of commit f910ade it passed all five steps in 29 minutes here, beside
other runs.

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
this machine the flow of r09 took about three hours and forty minutes on eight threads (detailed
routing 2 h 24 min), and the sign-off run 52 minutes. `make signoff-checks` runs the own checks
alone on what build/flow holds. Run r09 built every stage from an empty build folder, but
stage by stage and with the finishing stage run twice (README of runs/ and r09's record);
`make signoff` has not yet been run as one command.

The flow's stages are make targets, and each restarts only when the content of its inputs
changes: `synth`, `floorplan`, `pdn`, `global-place`, `place`, `cts` (with the port-skew report),
`global-route`, `route`, `finish` (GDS, DEF, netlist, SPEF, abstract and layout picture) and
`views` (a Liberty model for each of SS, TT and FF, each in its own session). `make eco` repairs
the routed database on its extracted parasitics (flow/eco.tcl), and
`make finish FINISH_SOURCE=6_3_eco` finishes from it. The ECO stage is not part of the default
flow yet, because it has not completed on this design (see Open above).
