# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Placed layout](runs/placed.png)

**Status: not signed off.** The design is placed; clock tree, routing and full sign-off are open
(see "Closed and open" below). Figures below come from commit FIGURES_COMMIT.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 1.0 ns | placed WNS PLACED_WNS ps, no clock tree yet | runs/ table, PLACED_RUN |
| Hold at FF, 8 ps uncertainty | 0 ps | not measured yet (no clock tree) | |
| First corrected sample after the window closes | at most 128 cycles | 100 cycles | `test=latency` |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload` |
| Cells | about 48,000 (estimate); 96,000 sign-off ceiling | 87,999 synthesized at CORR_SPAN 24 | runs/sizing.rst |
| SLVT share of cells | at most 32% | PLACED_SLVT | placed design |
| Starting utilization at 1.3:1 | 53% | 53.0%, core 243.97 x 187.65 um | floorplan |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | not measured yet (no routed design) | |
| Idle standard-cell power over full load | at most 15% | not measured yet | |
| Port-register skew against the mean arrival | 5% of the period or 30 ps | not measured yet (no clock tree) | |

## Closed and open

Closed: the specification (doc/), the bit-exact reference model (model/), the full RTL (rtl/), the
self-checking testbench with twelve runs that all pass, coverage and mutants in sign-off, the
constraints for both modes, and the flow through detailed placement with scan chains, clock
gates and the power grid to M9.

Open: placed setup slack still short of the -50 ps goal in the datapath; clock tree, routing,
GDS and the hand-off views; full sign-off in both modes at both corners; RTL freeze; the own
checks on the final netlist (scan shift, four-state, idle power). Each open sign-off item is a row
in signoff/pending with its reason.

## Tools

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS is signed off.

## Test command

    make ci

This runs `signoff run signoff/lisboa_acq.toml --only lock,design,bench,mutants`, the flow through
global placement with its constraint, macro and supply checks in both modes, `signoff run --early`
on the placed database, and the floorplan check with its failing counter-example. CI calls it from
.ci/run.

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

`make place` builds the placed database in build/flow from a clean checkout; each stage restarts
only when the content of its inputs changes.
