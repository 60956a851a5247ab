# lisboa-acq

lisboa-acq is the CPM burst acquisition slice of a multi-carrier satellite hub receiver. It takes
16 carriers of quaternary CPM bursts at up to 31 Msymbol/s from the channelizer on a 128-bit
AXI4-Stream, keeps every carrier's current burst in eight 256x128 SRAMs, finds each burst's
preamble with one shared datapath (derotator and NCO, matched filter on the principal Laurent
pulse, sliding correlator over both timing phases), estimates timing, frequency, phase and
amplitude, and sends the corrected matched-filter samples with a descriptor on a 64-bit
AXI4-Stream to the trellis detector. It is one flat ASAP7 block on a 1.0 GHz core clock.

![Placed layout](runs/placed.png)

**Status: not signed off.** The design is placed and meets setup at the slow corner with ideal
clocks; clock tree, routing, GDS and the full sign-off run are still open. RTL freeze has not been
declared. The figures below come from commit 40ce564 (run r06 in runs/ for the layout figures).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | WNS +4.8 ps, TNS 0, after detailed placement with ideal clocks and estimated wires | run r06 |
| Hold at FF, 8 ps uncertainty | slack at least 0 | not measured (no clock tree in the current database) | |
| Scan shift at 100 MHz | timing met | not measured | |
| First corrected sample after the window closes | at most 128 cycles | 101 cycles, each probe equal to the specification's exact figure | `test=latency` |
| Throughput, 16 carriers at 31 Msymbol/s | at least 496 Msymbol/s | 496 | `test=workload` |
| Cells | about 48,000 (estimate) | 86,140 synthesized, 87,383 placed, at CORR_SPAN 24, the lowest span | runs/sizing.rst |
| SLVT share of cells | at most 32% | 0.0% | run r06 |
| Starting utilization, width to height 1.3 | 53% | 52.9%, core 243.70 x 187.65 um, die 246.40 x 190.35 um | run r06 floorplan |
| Static IR drop at 1.25 x power-virus power | 3% (2.4% at the virus power) | not measured (no routed design); 6.72 mV of 16.8 mV in the resistive model | scripts/ir_budget.py |
| Idle standard-cell power over full load | at most 15% | 7.6%, placed netlist, estimated parasitics, no clock tree | runs/r06_idle_power.rst |
| Port-register skew against the mean arrival | 5% of the period or 30 ps | not measured on the current database | |

## Closed and open

Closed:
- The specification with its derivations, the interface, the integration notes, the design review
  and the verification plan (doc/).
- The bit-exact reference model and case generator (model/), and the full RTL at CORR_SPAN 24.
- The self-checking testbench: all twelve runs pass; sign-off coverage and mutants pass (30 of
  30 and 20 of 20 mutants caught).
- Constraints for the modes `func` and `shift`; the flow through detailed placement with scan
  replacement, 16 stitched chains, inferred clock gates and the power grid to M9; the early
  sign-off of the placed database passes its checks.
- The own checks: four-state simulation, scan shift through every chain, SLVT share, utilization,
  idle power, floorplan and settings, each shown to fail on a bad input.

Open:
- Clock tree, routing, GDS, hand-off views (LEF, Liberty, SPEF, netlist) and the full sign-off run
  in both modes at both corners. The clock tree and routing scripts exist only as trials and are
  not part of the build yet.
- RTL freeze and the fixed die outline.
- The cell count stays about 1.8 times the 48,000-cell estimate at the lowest span (runs/sizing.rst).
- Known weaknesses: a peak on the last candidate offset with the late timing phase makes the first
  sample wait for the word after the window (147 cycles measured in a trial, against 128; on-time
  to 16-symbol-late preambles peak at offset 26 at most); a 50 um bump array
  leaves up to 74 um to a bump of each net, not the planned 35 um.
- Every sign-off check that needs the final database is a row in signoff/pending.

## Tools

The project needs the machine's OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3, the ASAP7 platform in `$FLOW_HOME`, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS is signed off.

## Test command

    make ci

This runs `signoff run signoff/lisboa_acq.toml --only lock,design,bench,mutants`, the flow through
global placement with its constraint, macro and supply checks in both modes, `signoff run --early`
on the placed database, and the floorplan check with its failing counter-example. CI calls it from
.ci/run; on a clean clone it took about 23 minutes here.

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
only when the content of its inputs changes. The own checks are make targets in scripts/checks.mk
(`check-four-state`, `check-scan`, `check-slvt`, `check-utilization`, `idle-power`, each with a
`-bad` twin that must fail).
