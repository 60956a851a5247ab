lisboa-acq verification plan
============================

The slice is verified against a reference model. The Python model (``model/acq_model.py``)
computes the datapath arithmetic of the specification bit for bit, and runs the control path cycle
by cycle with two corners of scheduler and datapath timing, a fast and a slow one. An outcome that
differs between the corners (a drop, a refusal, a status count, the beats a reset cuts) is an error
of the stimulus, so every expected result holds for any timing that the specification allows. The
case generator (``model/gen_cases.py``) builds the twelve runs of the testbench from the model and
writes their stimulus and expected beats into ``tests/cases/<run>/``. The testbench
``lisboa_acq_tb`` replays a run, compares every output beat with the expected one in order within
its stream (one stream for each carrier, one for the status beats), and requires every expected
beat and no other.

You regenerate the cases with ``python3 model/gen_cases.py``, which takes P from ``acq_pkg`` and
prints each run's own check as it builds it. You run the testbench through sign-off with
``signoff run signoff/lisboa_acq.toml --only design,bench``, or with ``make ci``, which adds the
lock and mutant checks, the flow through global placement with its checks in both modes, the early
sign-off of the placed database and the floorplan check. ``python3 model/test_model.py``
runs the model's own tests.

Model checks
------------

Besides comparing its two timing corners, the model refuses stimulus that would make the result
depend on what the specification leaves free. A configuration packet, a reset or a release must lie
clear of a counter step, and a sample beat must lie clear of a window boundary unless the run
probes that boundary on purpose. When a window closes, the model checks that the burst's last
needed sample lies inside its N(L) words, for the peak that it found. Its 19 tests cover the
derived constants (N(256) = 72 among them), the sine and cosine tables, the CORDIC in every
quadrant, the wrap of delta, the square root, a zero input, a clean burst's peak, a known answer,
the last candidates of the peak search at P = 24, 32 and 48 (a preamble on the late lane at
W - P is reported on the early lane), the other spans, the vector formats, the detection of a
corrupted beat by the comparison, the reset and test-mode release edges, a reset that cuts an
output burst, the window-open boundary and the configuration errors, and the latency table of the
specification ("Latency"), including which word positions add a cycle and that the candidate left
out of the search has no figure, and a burst dropped by the write guard after its close event,
whose carried drop count must reach the carrier's next close event. All 19 pass, and the last one
fails on the model before that count was returned. With the late lane at W - P put back into the search,
the last-candidate and latency-table tests fail.

Testbench runs
--------------

Each run is one ``+test=NAME`` of the testbench, at P = 24. Every run checks the AXI4-Stream rules
on both streams (``m_axis`` held while stalled, no unknown bit while valid, ``s_axis_tready`` low
exactly while a reset is active) besides the beats themselves.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it covers
     - What it prints or checks
   * - ``smoke``
     - Counter load, coefficient load, bursts of L = 64 on carriers 0 and 1, then bursts of 256
       and 160 symbols on carrier 0, whose region wraps, so the last burst rereads rewritten
       words. One status request.
     - Carrier 0 writes 134 words, and its last burst uses words 86 to 5 of its region.
   * - ``latency``
     - Fourteen probes, each closed only after the previous one has left the datapath. Four
       isolated bursts (carriers 0, 6 and 11 with L = P, carrier 15 with L = 64). A second window
       on carrier 5 opens while its first burst is in flight, takes the carrier's other record and
       is read alone. Preambles at the last candidate of each lane, offset W - P on the early lane
       (carrier 9) and W - P - 1 on the late lane (carriers 10 and 14), and two at the late lane
       of W - P, which the search leaves out (carriers 2 and 12). Three probes whose first reads
       meet writes of a window opened on the other carrier of their bank: one write on the
       pass-one read (carrier 4), one on the pass-two read (carrier 7) and two on the pass-one
       read (carrier 8).
     - Every probe against its exact figure and the limit of 128 cycles (see below). Each probe
       prints its figure and bounds, and ``FIGURE latency_cycles`` is the worst of them.
   * - ``workload``
     - The power virus. All 16 carriers with full-length bursts aligned to one tick, noise-like
       samples, then a second aligned slot, both passes back to back. Its activity feeds the
       power and IR figures.
     - Bursts offered and delivered complete and bit-exact (32 of 32 on 16 carriers) and
       ``FIGURE throughput_msym_s`` (496).
   * - ``idle``
     - The stream at full rate with noise and no plan entry, about 6,000 cycles, one status beat.
     - No burst beat, and a status beat whose four counters are 0.
   * - ``reset``
     - A reset while a window is written and a coefficient packet is open, with beats offered at
       the two edges at which ``rst_n`` falls and a beat held through the reset. The packet's
       leftover payload is dropped as bad. A counter reload and a burst acquired after it. Then a
       burst held behind ``m_axis_tready``, three beats let out one at a time, cut by a reset
       released with ``test_mode`` high.
     - The beats at the falling edges are discarded, the held beat is accepted at f5 after the
       normal release and at f3 after the test-mode release, and three beats of the cut burst
       leave.
   * - ``config_errors``
     - Wrong marker, unknown type, wrong length, a truncated COEF header, a STATUS packet too long,
       L of P - 1 and of 257. A PLAN entry already late, a full queue, an entry out of order,
       entries made late by a counter load. A COEF packet refused with the inactive set in use, a
       malformed COEF header counted as bad while the inactive set is in use, and a COEF packet
       too long after its taps were written, which leaves the active set unchanged. An entry for
       the current tick refused, then two good entries.
     - Five status beats with the counts (bad, refused plan, refused coefficients, dropped)
       (7, 0, 0, 0), (7, 3, 0, 0), (8, 3, 1, 0), (9, 6, 1, 0) and (9, 7, 1, 0), and every burst
       bound to the set that was active at its window open.
   * - ``backpressure``
     - ``m_axis_tready`` held low for about 18,000 cycles while bursts arrive, then random. A third
       window on carrier 0 dropped because two bursts are in flight, a window dropped by the write
       guard after its close, a guard drop with the carrier's oldest burst in its second record,
       and the refused beat followed by the carrier's next beat in the next cycle.
     - The descriptor after the drops reports 2 drops, and every beat is held unchanged while
       stalled.
   * - ``short_bursts``
     - All 16 carriers at full rate, staggered by three ticks, three bursts of L = 96 each with
       random lateness, amplitude and frequency offset.
     - All 48 bursts delivered bit-exact.
   * - ``window_edges``
     - Preambles on time and 16 symbols late at each of the eight beat phases, in two rounds at
       different tick phases. Three back-to-back bursts 16 symbols late on carrier 0, whose
       windows share words. Beats of carriers 1 and 2 at E0 + 5 and E0 + 6 of a window-open tick.
     - All 16 phase and lateness pairs covered, peaks from offset 5 to 25, and the boundary beats
       in or out of their windows as specified.
   * - ``freq_offset``
     - Eight frequency offsets (delta from -12,000 to 11,000) on eight carriers with a known
       amplitude and low noise, using a preamble chosen for low sidelobes and little
       intersymbol-interference bias.
     - Delta within 211 of the floating-point estimator (limit 231 at P = 24) and within 962 of
       the true P f 65536 (limit 40,000 / P plus 15% of the offset), amp within 3.2% of the ideal
       value (limit 6%).
   * - ``counter_wrap``
     - The counter loaded just below 2\ :sup:`32`, with entries on both sides of the wrap, then a
       load that jumps the counter past a queued entry, and a burst after it.
     - Windows at ticks 0xFFFFFFFA, 0x4 and 0xC, and the jumped entry refused as late.
   * - ``random``
     - 24 bursts on random carriers with lengths from P to 256, random lateness, amplitude and
       frequency, a coefficient change in mid-traffic, and random back-pressure.
     - All bursts delivered bit-exact.

All twelve runs pass at P = 24, in about 2.2 s of simulation in all (trial t15-tb, below).

Idle-wake bench
~~~~~~~~~~~~~~~

The ``ctl`` root gate stops the scheduler, the plan's queues and buffer control while no work is
present, and its faults show only when the slice leaves a long idle. The testbench is locked, so
a second bench of the same top, ``lisboa_acq_idle_wake_tb`` (``tests/idle_wake_tb.sv``), covers
this. It replays stimulus and checks every output beat exactly as the testbench does, from cases
that the same generator writes into ``tests/cases/idle_wake_*``. It also checks each idle span it
is given: at least 3,000 cycles, sample beats from all 16 carriers at full rate, no output beat
and no PLAN header inside it. Sign-off runs it as an extra bench in the coverage and mutant
checks, not in the gate-level runs. It repeats much of the testbench's code, since the locked
testbench cannot be split into shared parts.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it covers
     - What it prints or checks
   * - ``idle_wake_long``
     - 3,627 idle cycles, then PLAN packets on carrier 4 (a probe three ticks ahead, a second
       entry in the next cycle, a third refused with the queue full) and five full-length bursts
       aligned on one tick.
     - The probe's first sample 100 cycles after its close, status counts (0, 1, 0, 0).
   * - ``idle_wake_reset``
     - A bad packet, a late entry and a dropped window, then a reset asserted and released in the
       middle of a 3,789-cycle idle, with the gate closed, then a counter load, coefficients, a
       status and a plan. A beat is accepted in the first cycle after the release.
     - Status all zero after the reset, and carrier 3's descriptor with no drops.
   * - ``idle_wake_twice``
     - A first wave that drops a window on carrier 3, a second idle of 3,645 cycles, an entry
       refused as late when stored and one that a counter load jumps past, then a second wave.
     - Status counts (0, 2, 0, 1), and the held drop in carrier 3's next descriptor.
   * - ``idle_wake_coef``
     - A coefficient packet that reloads set 1 in the middle of a 3,639-cycle idle, after the
       bursts bound to it have retired, then a wave bound to set 1.
     - ``refused_coef`` stays 0, and the wave's beats use the new set.
   * - ``idle_wake_step``
     - After a 3,620-cycle idle, the only PLAN header accepted at edge e, the first edge that
       samples ``ncr_ref`` high for the tick that equals its start tick, so the entry joins its
       queue at the very edge at which the counter takes that value ("Late plan entries" in the
       specification). Entries at e - 4 and at e + 3 pin the rule from both sides.
     - The boundary entry fires and its burst is exact, the later one is refused, status counts
       (0, 1, 0, 0).

The five runs take under 1 s of simulation together. Each fails on a broken copy of the RTL that
is not kept: a copy whose enable lacks ``entry_valid`` fails all of the first four (for example
``idle_wake_long`` with ``stream carrier 4, beat 0: expected ... (tick 101 ...), got ... (tick 169
...)``), a copy without ``gate_rst`` in the enable fails ``idle_wake_reset`` alone, and the mutant
that inverts ``entry_valid`` in the work flag fails ``idle_wake_step`` (``refused_plan 1``
expected, 2 seen). The locked testbench's ``reset`` run never resets with the gate closed, and
on the copy without ``gate_rst`` it still passed. The bench cannot see the gate itself, since no
bench reaches inside the top. That the gate closes in idle is shown by ``make idle-power`` and by
an RTL simulation outside the repository that counted its open cycles: 24 of 6,050 in ``idle``
(the reset), 18,279 of 19,961 in ``workload``.

Control runs
~~~~~~~~~~~~

Three runs cover the abort search of the scheduler, the plan check and the drop count carried by
an aborted burst. Sign-off runs them on the idle-wake bench's harness as a second extra bench, so
the testbench keeps its twelve runs. Each run therefore opens with an idle span of about 3,600
cycles before its first PLAN header. The locked testbench ignores the span and runs the same cases.

``abort_burst`` and ``abort_drops`` hold the datapath in the same way. A full-length burst on
carrier 1 stalls in pass two behind ``m_axis_tready`` low, and a second window of carrier 1, which
rereads its preamble, waits at the head of the pass-one queue. No other pass one can start, so the
floor of every queued burst stays at its start word S, and the write guard refuses the newer
window's word S + 128, which is beat 128 of the older window.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What it covers
     - What it prints or checks
   * - ``abort_burst``
     - All carriers send their beats in one group, one cycle apart. Each aborting carrier has an
       older full-length window and a newer one that opens on the beat after the older burst's
       last word and closes before the guard refuses it. Round 1 aborts carriers 8, 13, 7, 12 and
       2 in cycles t, t + 1, t + 3, t + 4 and t + 5, in the order of their queued jobs. Round 2
       aborts the 15 carriers other than carrier 1 in 15 consecutive cycles, with each pair of
       neighbours in the queue aborted in swapped order. Then one fresh burst on every carrier.
     - The refused beat and cycle of each abort, each newer burst closed before it, the older
       bursts still queued at the last abort and delivered exact, status counts (0, 0, 0, 5) and
       (0, 0, 0, 20), and all 16 fresh bursts, with 1 drop in each descriptor of a carrier
       aborted in round 2.
   * - ``plan_edge``
     - Carrier 0 holds entries T and T + 100, and a PLAN header with T + 50 is accepted at
       E0 + 4 of the step that fires T. Then carriers 1 to 7 at one step, with their T + 50
       headers at E0 + 1 to E0 + 7. Each carrier gets T + 200 two ticks after its step.
     - Every T + 50 refused at once, with status counts (0, 1, 0, 0) and (0, 8, 0, 0) taken
       before T + 200 is sent. Each T window opens at its step, and the bursts of T, T + 100 and
       T + 200 are delivered on all eight carriers.
   * - ``abort_drops``
     - Burst A on carrier 6 queued behind the held datapath, burst B from the beat after A's last
       word, and a third window between B's open and its close, dropped with two bursts in
       flight. The guard drops B after its close. Then burst C (L = 100) on carrier 6 and a burst
       on carrier 11.
     - B's close event carries 1 drop and precedes its abort, A is still queued at the abort,
       C's descriptor reports 2 drops, A's and carrier 11's report 0, status counts
       (0, 0, 0, 2).

The model judges a PLAN header in the cycle that accepts it, while the RTL reads the queue two
edges later. In ``plan_edge`` both readings refuse T + 50 (the queue is full before the pop, and
T + 50 is not later than T + 100 after it), so the generator lifts the model's margin report for
those headers alone.

Each run fails on the RTL before the mends of the abort search, the plan check and the carried
drop count, and passes with them. The results below come from the locked testbench, run through
sign-off's bench check on scratch checkouts whose design.json lists the three runs, and from the
idle-wake harness built with the same Verilator options. Both benches gave the same first failure.
Sign-off's RTL checks with the three runs (``--only lock,design,bench,mutants,coverage`` on the
sources of commit 7f2a56b with these cases) passed: coverage 100.0% of lines and 99.8% of
branches, mutants 28 of 30 (all, two more proved equivalent) and 20 of 20 (control). The patched
copy of the counter clear gave the same.

=================  ===========================================================  ==========
Run                Before the mends (first failure)                             With them
=================  ===========================================================  ==========
``abort_burst``    carrier 13's second descriptor is its aborted newer burst     pass
                   of round 1 (tick 402, 0 drops) instead of its round 2 burst
                   (tick 821, 1 drop), 38 failures in all
``plan_edge``      first status beat ``refused_plan 0``, 1 expected, and the     pass
                   T + 200 bursts of carriers 0 and 4 never come
``abort_drops``    C's descriptor reports 1 drop, 2 expected                     pass
=================  ===========================================================  ==========

Round 2 of ``abort_burst`` was also built alone into a scratch folder. It fails before the mends
(carrier 2's second descriptor is an aborted burst) and passes with them. With its 15 aborts in
the order of their queued jobs instead, it passes before the mends as well, because each kill
that lands one place too far removes the next aborted job and the last one removes the tail of
the queue. Round 2 swaps neighbours for that reason.

Latency probes
~~~~~~~~~~~~~~

The generator derives each probe's exact figure from the specification's latency table, adds a
cycle when the first pass-two sample lies late in its word, and adds one cycle for each write that
meets a first read. A beat accepted at edge a is written to its bank in cycle a + 3. The pass-one
first read is requested 5 cycles after the closing beat is accepted and the pass-two first read 82
cycles after that (at P = 24), each one cycle later for each write it met. Every peak that the
search can report has its trailer pair inside the window, so every probe has an exact figure, and
the testbench refuses a probe without one. The generator refuses a probe with another burst in
flight, ``m_axis_tready`` low, or a write on its bank other than its closing beat and the writes
placed on its first reads. It also requires the designed peak of each last-candidate probe. A
preamble on the late lane at W - P must be reported on the early lane at W - P, half a symbol
early.

The results below are those of trial t15-tb
(``signoff run signoff/lisboa_acq.toml --only design,bench,mutants,coverage``, run folder
``build/so-tb2-2``). A design and bench run of the same sources before it (``build/so-tb2-1``)
gave the same figures.

======  =======  ====================================================  ========  ========
Probe   Carrier  Case                                                  Expected  Measured
======  =======  ====================================================  ========  ========
0-3     0, 6,    isolated                                              100       100
        11, 15
4, 5    5        both records in use, first sample late in word        101       101
6       2        preamble at W - P, late lane, L = P, peak at W - P    100       100
                 early lane
7       10       last candidate of the late lane, W - P - 1, L = P,    101       101
                 late word
8       9        last candidate of the early lane, W - P, L = 64       100       100
9       12       preamble at W - P, late lane, L = 64, peak at W - P   100       100
                 early lane
10      14       last candidate of the late lane, W - P - 1, L = 64,   101       101
                 late word
11      4        one write on the pass-one first read                  101       101
12      7        one write on the pass-two first read                  101       101
13      8        two writes on the pass-one first read, late word      103       103
======  =======  ====================================================  ========  ========

The run prints ``FIGURE latency_cycles 103``, and sign-off reports ``bench_latency_cycles`` 103.
The run simulates 23,062 cycles in 0.31 s. Before the search left out the late lane at W - P, trial
t13-tb placed the same preambles on carriers 2 and 12 and measured 147 cycles for both, over the
limit.

The checks were seen to fail on bad inputs. With probe 9's expected figure raised to 101 in a copy
of the vectors, the run reported ``latency probe 9 (carrier 12): first sample beat after 100
cycles, expected exactly 101``, and with it set to 0, ``latency probe 9 has no valid expected
latency``. With the late lane at W - P put back into the model's search, the generator stopped
with ``latency: carrier 2 preamble at (28, 1), peak at (28, 1), expected at (28, 0)``.

Mutants and coverage
--------------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and
requires 26 and 14 of them to be caught. In trial t15-tb the testbench caught 29 of 30 and 20 of
20, two more of the first draw were proved equivalent (``u_output.tvalid_q`` held at 1 and a bit
of a write to a matched-filter register array), and the check passed in 908 s. The mutant that
holds ``first_request`` in ``acq_reader`` at 0 requests the first read of every segment one cycle
later, through the fetch path, so an isolated burst's first sample comes two cycles late with
every beat still exact. The exact latency check of the ``latency`` run catches it (102 and 103
cycles against 100 and 101).

With the control gate in the RTL, the draw took one mutant of the new logic, mutant 9, which
inverts ``entry_valid`` in the input of ``ctl_work_q``. It survived the testbench and the first
four idle-wake runs, because it delays a queue push by one edge only when the entry is the last
of its packet and no other work is present. ``idle_wake_step`` catches it, and the check then
caught 29 of 30 and 20 of 20, with two replaced as proved equivalent.

Mutant 29 of the general draw (numbered 30 before the control gate) survives. It holds ``u_buffer.write_request_q`` at 0 in the enable
of the wr gate (``wr_enable``). No input sequence in function mode (``scan_en`` at 0) can show it
at the ports, for the following reasons.

1. The macros take ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` only from falling-edge
   registers on the wr branch (``bank_enable_q``, ``bank_write_q``, ``bank_address_q`` and
   ``g_pair[k].sram_write_data_q``), since the SRAM wrapper passes ``chip_enable`` unchanged
   while ``scan_en`` is 0.
2. The root gate is a latch-based ICG whose latch only changes while ``clk`` is low, so the wr
   branch falls only half a cycle after it has risen. Every falling edge belongs to the rising
   edge just before it.
3. A write decided in cycle v has its inputs loaded at the falling edge in cycle v + 1, and the
   macros store it at the rising edge that ends cycle v + 1. ``write_request_q`` is 1 in cycle
   v + 1, and the mutant removes that edge only when every other term of the enable is 0 then:
   no sample beat of a carrier with a window filling in the two ingest stages, no read pending
   or in its read stage, and no burst whose close went out.
4. With that edge removed, the macro inputs stay as they were until the next rising edge of the
   branch, because no falling edge comes first (item 2). The macros store the same word at the
   same address at that edge, one or more cycles late.
5. Every later read or write has its inputs loaded at a falling edge after that rising edge, so
   the late write is made before any access that follows it, and every read returns the word that
   it returns without the mutant.
6. The other registers on the wr branch carry the difference nowhere. ``view_data_q`` misses a
   load, but a written beat's data is loaded into it at the edge that the sample-stage term
   opens, and reaches the write data stages at the next edge, which the view-stage term opens.
   The mutant removes neither edge. ``read_data_q``, and the macros' read word behind it, differ
   only while ``rd_data_valid`` is low, and the reader takes ``rd_data`` only while it is high.
7. Nothing on the ungated or dp branches takes a value from the wr branch except ``rd_data``, so
   the control, the enable and the ports run the same with and without the mutant.

Raising ``scan_en`` between the removed edge and the next one would lose the late write, because
``scan_en`` holds the macros idle. That is scan shift, outside function mode, and sign-off holds
``scan_en`` at 0 in its proofs. The mutant check's own proof leaves instances such as the macros
out, and it left this mutant undecided.

Mutant 20 of the general draw also survives. It inverts bit 2 of ``queue_carrier_q[31]`` where the
abort search reads the queue as a concurrent kill leaves it, that is in ``search_carrier[30]``.
That value decides a match only when entry 30 is valid under a kill, so only with 32 jobs queued
in the cycle of a kill. By the following reasoning over the RTL, the queue never holds 32 jobs,
and no test can show the mutant. It is not proved, and the mutant check's own proof left it
undecided.

1. A queued job is a burst in flight, and a carrier has at most two bursts in flight, so 32 jobs
   need two queued on every carrier.
2. A burst in pass one, or with pass two pending or running, is in flight outside the queue, so
   while the datapath is busy or any context is active, its carrier has at most one job queued
   and the queue holds 31 at most.
3. With the datapath free and no context active, pass one starts from the head in the next cycle,
   except in the two cycles that each abort event holds the head. Every abort removes a job, so
   aborts cannot hold the head while the queue fills to 32.

The argument was checked by simulation in trial t15-tb. Every run was simulated with the term
removed in a copy of the RTL and with the RTL as it is, through a copy of the testbench that prints
the output ports and ``s_axis_tready`` whenever they change, and the two traces were compared.
Neither copy is kept in the repository. The copy removed 1,322 write edges over the twelve runs
(from 47 to 370 in each run except ``idle``, which writes nothing), and the port traces were
identical. The same comparison found a difference at cycle 2,196 of ``smoke``, and the testbench
failed, for a copy without the view-stage term of the enable.

Sign-off's coverage check passes. In trial t15-tb it counts 1,212 of 1,212 lines and 443 of 444
branches. The missed branch is the early-slot arm of ``forward_free`` in the buffer's write
decision, a guard drop of the newest window in the carrier's first record followed by the
carrier's next beat in the next cycle.

Known weaknesses
~~~~~~~~~~~~~~~~

* A write that meets the second pass-two read of a probe whose first pass-two sample lies late in
  its word is not covered. The specification names only the first reads, and the generator keeps
  such writes away from every probe.
* The bank-write probes cover L = P only.

Counter clear
-------------

Release 1.2 verifies the counter clear on the patched copy of the sources that ``make
eco-sources`` writes into ``build/eco/src``, with the model, the cases and the testbench changed by
``eco/model.patch``, ``eco/cases.patch`` and ``eco/tb.patch``. The testbench in ``tb/`` stays as
locked. The patched testbench only takes its case folder from ``+cases=``, since sign-off runs it
from the project's root, and the ECO's design description adds ``+cases=build/eco/src/tests/cases/``
to every run. You run these checks with ``signoff run signoff/lisboa_acq_eco.toml --only
design,bench,mutants,coverage`` after ``make eco-sources``.

The model runs the status request queue and the output pin register cycle by cycle, with each
counter event at the edge at which the RTL's counter moves, and predicts the clearing beats, their
``m_axis_tid``, the restart from the step registers and the held beat after a clear. Its new test
``test_status_clear`` passes with the other 18. The generator names type 5 ``READ_CLEAR``, since
its ``STATUS_CLEAR`` is an idle-span margin of 100 cycles. The clearing requests are added to five
of the twelve runs, which stay twelve. Every other run, and the five runs of the idle-wake bench,
keep their expected output byte for byte.

=============  ==============================================================================
Run            Clearing requests and what they cover
=============  ==============================================================================
config_errors  type 5 with length 1, type 5 without ``s_axis_tlast`` and type 6, each bad and
               counted once; then clear, status, bad, clear, clear, bad, status, bad, bad,
               status, bad in consecutive cycles with ``m_axis_tready`` high (E1, back-to-back
               clears)
counter_wrap   ``count_bad`` at 4,095 and ``count_refused_plan`` at 4,090, a COUNTER_LOAD that
               passes two queued entries on each of carriers 0 to 11 and drops on carriers 14
               and 15; one clear loads in the cycle in which 12 late entries, a drop and a bad
               packet land, and one a cycle before the next such cycle (E2, E6)
backpressure   a clear while idle, then a status beat held by about 370 cycles of
               ``m_axis_tready`` low with 16 mixed requests behind it, so 15 wait and the 16th is
               lost, and bad packets around the release (E1, E5)
reset          a clear, a status and a clear waiting behind a burst beat, dropped by the test-mode
               reset, then a status and a clear after the release
idle           a bad packet and a refused entry, then a clear at cycle 5,417 with ``ctl`` closed,
               then a status (E2's idle case)
=============  ==============================================================================

The ECO configuration has a fault entry that decodes the clear as type 9, which no case sends as
a clear. The ``idle`` run must then fail, because its clearing packet becomes a bad packet, which
shows that the cases' type-5 packets reach the RTL's decoder. Note that the release's
``config_errors`` run sends type 9 as its unknown type, so it also fails under that fault.

Sign-off's checks of the patched RTL passed on the patched copy (``--only
lock,design,bench,mutants,coverage``): bench 15 of 15 items, coverage with 100.0% of lines and
99.8% of branches, and mutants at 29 of 30 (all) and 20 of 20 (control). The one survivor is the
release's ``u_buffer.write_request_q`` mutant, described under "Mutants and coverage". One drawn
mutant fell in the new logic (a bit of the flag write index, caught by ``backpressure``). The
twelve runs took 1.8 s of simulation in sign-off's bench.

Hand-made mutants of the new logic were run on the five changed runs. Eighteen were caught: the
E1 term, the tid bit inverted or held at 0, the head flag without ``status_sent_q``, no flag
shift, no full-queue check, each step register of each counter left out, each counter left
uncleared, the clear request without the header check, a clear on every status send, and
``status_clear`` left out of the ``ctl`` enable. Two survived, and both are equivalent as far as
the RTL shows: the flags without a reset, since every flag is written before it is read, and the
plan's and the buffer's step registers moved behind ``ctl``, since the registered work flag keeps
the gate open one edge after any increment, so those registers return to 0 before it closes.
Neither the hand-made mutants nor their script are kept in the repository.

``make eco-frozen-check`` compares the ``[frozen]`` except list of the ECO configuration with the
start cells that the patch stage removed, resized or moved. It failed as it should on a copy of
the configuration with one of the names taken out ("1 missing").

Known weaknesses
~~~~~~~~~~~~~~~~

* The E5 cycle (15 waiting, ``status_sent_q`` set, a send and a request in the same cycle) is
  not shown to occur in a committed run. A directed testbench outside the repository hit it 25
  times and found no wrong beat.
* A request that arrives with 15 waiting in the cycle held after a clear is lost, as any request
  that finds the queue full. No case checks that cycle on its own.
* The ECO's netlist comparison (``flow/eco_netlist.py``) decides by random simulation which
  registers changed. It has no formal confirmation, and on trial t24 sign-off's equivalence check
  found 62 registers whose next states differ (runs/t24_counter_clear_eco.rst).

Own checks
----------

These scripts cover the targets that sign-off does not measure. Each takes its inputs from make
variables, by default the final views of the flow (``build/flow/6_final.odb``, ``6_final.v`` and
``6_final.spef``). Each fails on a missing tool, file or report line, and each has a bad input on
which it must fail (``make CHECK-bad``).

The last results are those of run r24, whose last ``make signoff`` ran at commit 357e393 on the
database that the same clone had built (see the run record of r24). Its summary listed 25 steps
passed and 0 failed, idle power at 12.6% at SS among them, and every bad twin failed as it
should. Before that, run r21 (commit 8a80cdb) listed 25 passed and 0 failed, with idle power at
8.4% at TT. The table below still gives the figures of run r16 (release 1.0) where neither r24's
nor r21's are quoted in their run records. Run r16's summary
listed 24 steps passed and 1 failed, idle power (17.6%). The results of r12, whose summary listed 22 steps passed and
3 failed (idle power, the sign-off run and the hand-off check's broken-input twin, which stopped
on copying the IR subfolder and was corrected), stand below where r16's figures are the same.

.. list-table::
   :header-rows: 1
   :widths: 24 44 14 18

   * - Script
     - What it checks
     - Bad input
     - Last result
   * - ``scripts/four_state_sim.sh``
     - Icarus run of the RTL, or of a netlist with cells modelled from Liberty, with every input
       unknown but clock and reset during the reset. No control output is unknown from the fifth
       cycle of the reset on, through the ``smoke`` stimulus. ``scan_out`` counts as a control
       output. Every chain ends on a register with a synchronous reset, so each bit must be known
       in function mode after layout too.
     - ``tests/cases/four_state_sim_bad``
     - r16: RTL pass and final netlist pass, 19,493 cycles judged, no control output unknown (r12 the
       same;
       r11: 8 of the 16 ``scan_out`` bits unknown on the final netlist, on chains that still
       ended on registers without reset)
   * - ``scripts/scan_shift_sim.sh``
     - Shifts patterns through all 16 chains of the netlist, with cell models taken from Liberty.
       Each chain must show its length and inversion.
     - ``tests/cases/scan_shift_sim_bad``
     - r16: pass, 16 chains of 951 to 1,023 flops on the final netlist, as r13 and r14 (r12: 983 or 984;
       r11: 935 or 936)
   * - ``scripts/check_floorplan.tcl``
     - Utilization (53% within 1%) and aspect ratio (1.3 within 0.05), eight SRAMs in R180 and MX
       pairs flush with the core's top, clock pins south and pin edges facing a 14 um channel, the
       halo and channel blockages, pin edges and layers, top routing layer M7, and 16 chains that
       cover every scan flop, balanced within 8% (5% before run r13), with the falling-edge flops
       first.
     - ``tests/cases/floorplan_bad``
     - r16: pass (r13 and r14: 71 items on the placed design; r12: 54 at the floorplan and 71 placed)
   * - ``scripts/utilization.tcl``
     - Starting utilization of cells and macros between 52% and 55% (52% to 54% up to run r21; the
       outline is fixed at RTL freeze, and later RTL mends add cells inside it), aspect ratio, and
       the die and core of the final database equal to the floorplan's.
     - ``tests/cases/utilization_bad``
     - r24: pass, 54.23% at the floorplan in the core fixed at RTL freeze, die 246.348 x 190.350 um
       unchanged, 58.41% on the final database (r16: 53.90%; r11: 53.20%)
   * - ``scripts/slvt_share.tcl``
     - SLVT cells at most 32% of the standard cells.
     - ``tests/cases/slvt_share_bad`` (every RVT and LVT cell that may change made SLVT)
     - r24: pass, 2.2% of 108,136 cells (r16: 1.1%; r12: 1.3%; r11: 2.0%)
   * - ``scripts/idle_power.tcl``
     - Idle standard-cell power at most 15% of the workload's, at SS (``POWER_CORNER`` gives
       another corner's figure), with the activity of the ``idle`` and ``workload`` runs on the
       netlist and its extracted parasitics.
     - ``tests/cases/idle_power_bad`` (root gates held open) and ``idle_power_breakdown_bad`` (a
       root gate renamed)
     - r24: pass, 12.6% at SS (1.763 mW idle against 14.024 mW, of which 0.690 mW idle leakage;
       15.8% at SS on r24's clock-tree database before the leakage recovery). At TT: r21 8.4%,
       r16 17.6%
   * - ``scripts/port_skew.tcl``
     - Clock arrival at the port registers (stream pin registers and scan chain ends) at SS, TT
       and FF, a falling-edge register on its falling edge. Each group is held to the budget that
       the specification derives under "Port register skew" (``s_axis`` and ``m_axis`` 30 ps, scan
       pin registers 300 ps), from the mean of the pin registers of its mode and from the mean of
       all registers.
     - six buffers in front of an ``s_axis`` pin register and 30 in front of a scan pin register
     - r12 right after the tree, with parasitics estimated from placement: pass at all three
       corners. The worst offsets from either mean were 17.8 ps (``s_axis``), 12.4 ps
       (``m_axis``) and 77.4 ps (scan) at SS, 10.8, 9.8 and 41.5 ps at TT, and 13.4, 13.2 and
       29.0 ps at FF. The latest scan pin register is
       ``u_buffer.g_pair[3].sram_write_data_q[31]_reg`` (584.9 ps at SS, against a mean of
       507.5 ps). On the final views: pass at all three corners, at SS ``s_axis`` 27.5 ps, ``m_axis``
       25.2 ps and scan pin registers 75.1 ps from the register mean (r11 held every group to 30 ps
       and failed at SS on the scan pin registers, 30.7 ps). r16: pass right after the tree (SS
       ``s_axis`` 18.9, ``m_axis`` 13.2 and scan 20.5 ps from the register mean) and on the final
       views at all three corners (SS 28.9, 18.2 and 27.8 ps)
   * - ``scripts/ir_report.sh``
     - Collects the power and IR figures of a whole sign-off run for the hand-off, with the
       activity of its ``test=workload`` run, and fails on a run without them.
     - ``tests/cases/ir_report_bad``
     - r16: pass, activity of 365,784 pins; worst drop 4.01 mV on VSS at the SRAM row, 5.02 mV at
       1.25 times (runs/r16_ir_report.rst; r12: 4.02 mV)
   * - ``scripts/ir_budget.py``
     - Derives the split of the IR-drop limit from the built floorplan and grid, and fails when
       the modelled drop exceeds the limit.
     - a missing or unparsed input
     - Pass, figures in the specification

Known weaknesses of the checks
------------------------------

- Up to run r09, ``scripts/port_skew.tcl`` left the 32 scan pin registers unjudged, while
  sign-off's clocks check counts them among the port registers and failed on them (115.6 ps at
  SS), so the script passed a tree that sign-off failed. It judges them since run r10.
- The script now holds the scan pin registers to the 300 ps of their shift budget, while
  sign-off's clocks check holds every port register to 50 ps from the mean. After r12's tree
  the scan pin registers lay 77.4 ps from the mean of all registers at SS, so the script can pass
  a tree that sign-off's check fails, and it did on r12 (75.1 ps at SS in function mode).
- ``scripts/four_state_sim.sh`` judges ``scan_out`` as a control output. Up to run r11 eight of the
  bits showed chain ends without reset and stayed unknown in function mode. The chains end
  on registers with reset since run r12, whose final netlist passed.
- The idle-power twin holds the four root gates open. It has been seen to fail only on databases
  where the good check also fails, so it does not show that the check can tell the two apart.

Sign-off of the routed design
-----------------------------

The gate-level runs of the testbench, equivalence, clock-domain crossings, timing with extracted
parasitics at all three corners, clock checks, power, static IR drop, DRC and LVS ran in the full
sign-off runs of r09, r10 and r11. The results of r11 are in the README and in the run record of
r11, and every failing item is a row in ``signoff/pending``. Against r10, r11 closed port skew and
the rtl check's clocks and SRAM inputs, left 8 registers' next states open in the rtl check
instead of 7,555, and failed clock slew at TT and slew on two pins, which r10 had passed (see the
README).

Run r12's sign-off run ended SIGNOFF FAIL with 25 checks passed, among them the gate-level runs
(24 of 24 items), equivalence, crossings, the rtl check (7 of 7 items, r11 failed it on 8
registers), electrical, power, IR, DRC, LVS, routing and the goals. Slack failed on setup at SS
by 0.6 ps on one port path and on hold at FF by 3.9 ps on three scan-input paths in both modes,
and clocks was open on the port skew of one scan pin register (75.1 ps against 50 ps). Each miss
is a row in ``signoff/pending``, and the run record of r12 gives their causes.

Runs r13 and r14 closed port skew, setup and hold; r14 missed slew at SS on four nets. Run r15
(commit 954d720) had no slew miss, and its sign-off failed only on the pending list's slew row,
under which nothing failed. Run r16, ``make signoff`` from a clean clone of commit 2d9532f, ended
SIGNOFF PASS with 27 checks passed: slack 42 of 42 items (setup +11.1 ps at SS, hold +2.9 ps at
FF), electrical 13 of 13, clocks 10 of 10, rtl 7 of 7, the gate-level runs 24 of 24, coverage,
mutants, equivalence, crossings, LVS, DRC, routing, grid, IR and power (run record of r16).
