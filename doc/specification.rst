lisboa-acq specification
========================

lisboa-acq is the burst acquisition slice of a multi-carrier satellite hub receiver. It takes
baseband samples of 16 return-link carriers of quaternary CPM bursts from the channelizer, keeps
each carrier's bursts in eight SRAMs, and finds every burst's preamble with one datapath that serves
all carriers. For each burst it estimates timing offset and phase, frequency, carrier phase and
amplitude, and then sends the burst's corrected matched-filter samples with a descriptor to the
trellis detector. The hub ASIC carries eight of these slices. The block is flat, in ASAP7, on one
core clock of 1.0 GHz, with eight ``fakeram_256x128`` macros.

The ports, packet formats, output beats and counters are specified in the interface specification,
and the clock, reset, pin and power hand-off in the integration notes. The design review lists the
faults found in the plan and their fixes, and the verification plan lists the runs and checks that
cover this specification.

Function
--------

The channelizer sends baseband at two samples per symbol on a 128-bit AXI4-Stream. Each beat
carries eight samples (four symbols) of one carrier, with the carrier index in ``s_axis_tuser``.
The slice never lowers ``s_axis_tready`` outside reset, so it never stalls the channelizer.

The host loads a burst time plan through configuration packets on the same stream. A plan entry
gives a carrier, a burst length L and a start tick of the slot counter, two symbols ahead of the
burst's earliest preamble. The slot counter steps on each rising edge of the 27 MHz network clock
reference ``ncr_ref``. When an entry fires, its carrier's window opens and the burst buffer writes
that carrier's beats into the carrier's own region. Carriers with no open window are never
written.

Once the buffer holds the burst's search window (the preamble, 16 symbols of timing uncertainty
and the lead needed by the filters), the window closes and the burst joins the pass-one queue.
The datapath takes one symbol (two samples) a cycle, twice the arrival rate of all 16
carriers together, and runs each burst twice:

1. Pass one reads the search window with the NCO at zero. A derotator, a matched filter on the
   principal Laurent pulse and a sliding preamble correlator over both timing phases find the
   correlation peak. As in "Programmable Digital Modem" (Poklemba, COMSAT), section "Burst-Mode
   Synchronization Techniques", the estimator takes the frequency from the phase difference of the
   two half-preamble sums, extrapolates the phase to the end of the preamble, and takes the
   amplitude from the summed sample powers. It writes the results into the carrier's context while
   the next job runs.
2. Pass two rereads the burst from the peak, derotates it with the estimated phase and frequency,
   filters it again, and sends a descriptor, one beat of two corrected samples for each of the L
   symbols, and a trailer with the pass-two preamble correlation on the 64-bit detector stream.

Pass two reads only words that are already written. When it reaches the carrier's write count it
yields the datapath and resumes when eight more words, or the burst's last word, are written.
Overload never corrupts a burst. A window that cannot be served is dropped and counted, and the
count travels in the carrier's next descriptor that goes out.

Rates and sizes
~~~~~~~~~~~~~~~

==========================  ===================================  ===============================
Quantity                    Value                                Derivation
==========================  ===================================  ===============================
Carriers, symbol rate       16, up to 31 Msymbol/s each
Aggregate sample rate       992 Msample/s                        16 x 31 Msymbol/s x 2
Input beats                 124 per us, one per 8.06 cycles      8 samples a beat
Burst length L              P to 256 symbols
Correlator span P           24 (``CORR_SPAN``), 24 to 48         a multiple of 4 in that range
Words per burst N(L)        floor((OFFSET_MAX + L) / 4) + 1,     a word is one 128-bit beat
                            72 at L = 256
Carrier region              128 words, one full burst and the    2,048 words / 16 carriers
                            start of the next
Datapath rate               one symbol a cycle
Cycles per offered symbol   2.016 at full rate                   1,000 MHz / (16 x 31 MHz)
Slot of a 256-symbol burst  8,258 cycles                         256 / 31 MHz
Slot counter tick           37.04 cycles                         1,000 MHz / 27 MHz
==========================  ===================================  ===============================

N(L) was sized for a peak at offset OFFSET_MAX on the late lane (p = 1), whose last symbol needs
sample ``2 (OFFSET_MAX + L)`` in word ``floor((OFFSET_MAX + L) / 4)`` of the burst. The peak search
leaves that candidate out (see Latency), so every candidate that can be reported needs at most
the word before it when L is a multiple of 4 (70 words instead of 71 at L = 256). The extra word
is kept as margin, so the buffer's word count and its last-word guard are unchanged.

Units and pipeline
------------------

Each unit is one module in its own file. The clock branch is the root clock gate that clocks the
unit's registers (``on`` is the ungated branch). The cell counts of each unit are given under
`Cell budget`_.

.. list-table::
   :header-rows: 1
   :widths: 20 66 14

   * - Unit
     - Function
     - Branch
   * - ``acq_ingest``
     - Stream slave and pin registers. It splits configuration beats from sample beats.
     - on
   * - ``acq_config``
     - Configuration decoder (header marker, types, length and range checks, drop and count of bad
       packets) and the two coefficient sets.
     - on, cfg
   * - ``acq_plan``
     - ``ncr_ref`` synchronizer, loadable 32-bit slot counter, plan queues of two entries for each
       carrier, modular compare.
     - on, ctl
   * - ``acq_buffer``
     - Write counts, window records, close and abort events, write guard, bank arbitration,
       falling-edge SRAM input registers, eight ``acq_sram`` banks, 8:1 read mux and read register.
     - on, ctl, wr
   * - ``acq_sched``
     - Pass-one queue, segment scheduling, per-carrier context (estimates, coefficient set, read
       position, pass-two correlation), floor and retire to the buffer.
     - ctl
   * - ``acq_reader``
     - Word requests for the running segment, prefetch, unpacking to one sample pair a cycle, NCO
       phase of each pair, output credits.
     - dp
   * - ``acq_nco``, ``acq_derotator``
     - 24-bit phase accumulator stepping twice a cycle, sine and cosine table, two complex
       multipliers.
     - dp
   * - ``acq_mf``
     - Matched filter with 8 loaded taps, two outputs a cycle.
     - dp
   * - ``acq_corr``
     - Sliding correlator over both timing phases with P reference taps, half-preamble sums S1 and
       S2, power sums E and O.
     - dp
   * - ``acq_peak``
     - Metric and peak search over the window's offsets and phases.
     - dp
   * - ``acq_estimator``
     - CORDIC angles, frequency, end-of-preamble phase, pass-two start phase and step, amplitude.
     - dp
   * - ``acq_output``
     - Descriptor, sample, trailer and status beats, output FIFO and the ``m_axis`` pin registers.
     - dp, on
   * - ``acq_sram``, ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``
     - Wrappers of ``fakeram_256x128``, ``ICGx1_ASAP7_75t_R``, the three-flop synchronizer and the
       reset synchronizer.
     -
   * - ``lisboa_acq``
     - Top level with the root clock gates, the reset pipeline and the scan ports.
     - on

The datapath is pipelined for the clock as follows. Each stage boundary is a register.

============================================================  =====================================
Step                                                          Stages
============================================================  =====================================
Read grant to read register (falling-edge SRAM inputs)        2
Read mux and unpack                                           1
NCO table look-up                                             1
Derotator (products, then sums)                               2
Matched filter (half sums in carry-save form, then the add)   2
Correlator (sum and difference line, group sums, final add)   3
Metric (squares, then sum) and best candidate                 3
CORDIC vectoring of S1 and S2 side by side                    one iteration a cycle
Square root of the power sum                                  two result bits a cycle
============================================================  =====================================

Every delay line in the datapath shifts only on a valid pair, so bubbles can appear anywhere. The
fixed latencies are localparams in ``acq_pkg``. ``DP_LATENCY`` (5 cycles) runs from a pair to its
output symbol, ``DP_TRL_LATENCY`` (9) from the trailer's correlation pair to the correlation, and
``DP_EST_LATENCY`` (26) from the last pass-one pair to the estimate. The output FIFO holds
``DP_LATENCY + 7`` beats. The reader sends a pair only when the output FIFO has room for every beat
that the pairs in flight can still produce, plus a descriptor and a trailer, so ``m_axis_tready``
never stalls the pipeline.

Burst buffer
------------

Bank b (``acq_sram`` instance b, counted west to east in the SRAM row) holds carriers 2b and
2b + 1, 128 words each. Carrier c keeps its word n at SRAM address ``{c[0], n[6:0]}`` of bank
``c >> 1``, so the region is written circularly and word n overwrites word n - 128. Write counts
are 8-bit values, compared modulo 256. A word holds one input beat unchanged, sample k in bits
16k + 15 to 16k.

=====  ==========  ================  ================
Bank   Carriers    Addresses 0-127   Addresses 128-255
=====  ==========  ================  ================
0      0, 1        carrier 0         carrier 1
1      2, 3        carrier 2         carrier 3
2      4, 5        carrier 4         carrier 5
3      6, 7        carrier 6         carrier 7
4      8, 9        carrier 8         carrier 9
5      10, 11      carrier 10        carrier 11
6      12, 13      carrier 12        carrier 13
7      14, 15      carrier 14        carrier 15
=====  ==========  ================  ================

A window open creates a burst record with its start word S (the carrier's write count at the first
written beat), L, coefficient set and tick. The carrier's beats are written while any of its windows
still needs words, that is while the write count is below S + N(L). A carrier has at most two bursts
in flight, from window open to retirement, and a third window is dropped and counted. The window
closes when its NW1-th word is written (NW1 is given under `Datapath arithmetic`_), and the buffer
then sends the close event to the scheduler.

A beat is written in the cycle after ingest hands it over. A read request is granted in its own
cycle unless its bank is written in that cycle. The write wins and the read waits. A granted read
returns its word in the read register two cycles later, and the prefetch hides the wait.

Before word n is written, the write guard checks the carrier's older burst in flight. If that
burst's pending passes still need word n - 128 (``floor <= n - 128 < end`` of the older burst), the
word is not written, the carrier's write count stays where it was, and the newest window is dropped
and counted. If its close event was already sent, the buffer sends an abort event and the
scheduler discards the queued pass-one job, and the drop count that the close event carried
returns to the carrier. Abort events can reach the scheduler in consecutive cycles, and each
searches the queue as the previous one leaves it. The scheduler's floor is the start word S until pass
two starts, and then the word that holds the first sample of the next resume. A burst never trips
the guard with its own words, since it spans at most 72 words.

The kit's behavioural model of ``fakeram_256x128`` ORs each write into the old word. The testbench
and every gate-level run therefore use the project's plain-write model (``tb/fakeram_256x128.v``),
which otherwise behaves as the kit's. A write replaces the word, a read returns the old word at the
same edge, and the read word becomes unknown after an edge with ``ce_in`` low.

Write data path
~~~~~~~~~~~~~~~

A written beat waits for the buffer's decision in ``view_data_q`` and then passes two more
registers on the wr branch. Each bank pair (banks 0-1, 2-3, 4-5 and 6-7) has its own copy of both:
a rising-edge register ``g_pair[k].write_data_q`` and a falling-edge register
``g_pair[k].sram_write_data_q``, which drives ``wd_in`` of the pair's two macros and nothing else.
The four copies of a stage always hold the same word. They exist so that each copy is placed at its
own pair's pins, because a single falling-edge register has to reach all eight macros across the
190 um SRAM row in half a cycle (run r10's worst data path went from it through two repair buffers
to bank 5 in 373 ps). With the copies, only the full-cycle path from ``view_data_q`` to the four
rising-edge copies crosses the row. The half-cycle path from a rising-edge copy to its falling-edge
copy, and the path from the falling-edge copy to its two macros, stay within one pair. Synthesis
would merge registers that load the same value, so the copies carry the keep attribute. They add
768 flops and leave the latency unchanged, since they replace the single stages one for one.

Each falling-edge copy launches its word at the falling edge of cycle n, and the macros capture it
at the rising edge that ends cycle n, 500 ps later (290 ps of that are left for wire and buffers,
as given under `Timing budget`_). The next word is launched at the following falling edge, half a
cycle after that capture edge, so the macros' 55 ps of derated hold time is met with about 440 ps
to spare and no hold buffers. A write in cycle n therefore stores the word that
``g_pair[k].write_data_q`` loaded at the rising edge that starts cycle n, which is the word that
``view_data_q`` held in cycle n - 1, as with the single stages before.

Jobs and segments
~~~~~~~~~~~~~~~~~

The pass-one queue holds up to 32 closed bursts in close order. Its head starts when the datapath
can take a new segment and the head's carrier has no pass two pending or running, because each
carrier has one context. While the head waits, ready pass-two segments run, and no other pass one
overtakes the head. Among carriers with ready pass-two segments the order is free.

Pass one reads words S to S + NW1 - 1 and feeds the W sample pairs of the window with the NCO at
phase 0 and step 0. Pass two outputs symbols n0 to n0 + L - 1, where n0 is the peak offset and p
the timing phase. Output symbol n is the pair ``(y[2n + p], y[2n + p + 1])`` of pass-two
matched-filter outputs. A segment whose next output symbol is n_next starts reading at sample
``2 n_next + p - 8``. Its first 4 pairs fill the 8-tap filter and their outputs are dropped, and
pair k then yields symbol ``n_next + k - 4``.

The first pass-two segment starts only once the word that holds sample ``2 (n0 + P) + p - 1`` is
written. That sample ends pair P + 3, at which the trailer correlation is taken, so the first
segment never yields before it. A segment yields when its next word is not yet written and resumes
when the carrier's write count reaches the yield word plus 8, or the burst's last needed word (the
one holding sample ``2 (n0 + L - 1) + p + 1``) is written. A burst retires when its trailer has
been handed to the output unit.

Clocks, resets and modes
------------------------

There is one clock domain, ``clk``. ``ncr_ref`` is sampled as data through the three-flop
synchronizer ``acq_sync``, and ``rst_n`` through ``acq_reset_sync``. Neither synchronizer is
scanned.

======  ======  ==========================================  ======================
Mode    clk     Case analysis                               Use
======  ======  ==========================================  ======================
func    1.0 ns  ``scan_en`` = 0, ``test_mode`` = 0          functional operation
shift   10 ns   ``scan_en`` = 1, ``test_mode`` = 1          scan shift at 100 MHz
======  ======  ==========================================  ======================

``ncr_ref`` and ``rst_n`` take ``set_max_delay 1.0`` with ``-ignore_clock_latency`` and
``set_false_path -hold``, because each reaches only the first stage of its synchronizer.

Four root clock gates (``acq_clock_gate``, an ``ICGx1_ASAP7_75t_R`` with its ``SE`` on
``scan_en``) sit next to the clock root. Each gated branch gets its own tree below its gate.
Synthesis infers 300 more clock gates inside the units. The internal reset is ORed into the enable
of every clock gate, root and inferred, because a synchronous reset behind a closed gate never
acts. The root gates take it from their own copy of the last reset stage, described under `Reset
pipeline`_.

======  =================================================  =========================================
Gate    Registers                                          Enable
======  =================================================  =========================================
dp      reader, NCO, derotator, matched filter,            a segment active, pairs in flight,
        correlator, peak, estimator, output FIFO           estimator busy or output FIFO not empty
wr      falling-edge SRAM input registers, read register   a write or read in the next cycle,
                                                           from registers alone (a read counts
                                                           as possible while a fetch is active
                                                           or a segment is offered)
cfg     the two coefficient sets                           a coefficient beat being stored
ctl     the scheduler, the plan's queues, check stage and  a new plan entry, work present in the
        refusal count, buffer control's carrier state,     cycle before (see below), or a counter
        window records, close, abort and drop events       clear (release 1.2)
======  =================================================  =========================================

A root gate is clocked near the clock root, about 450 ps at SS before the registers that launch
its enable, so each enable must come from registers through a few gates. The wr enable therefore
counts a read as possible from the reader's registers instead of using its request, which depends
on the output stage's back-pressure. The registers below the wr gate are pipeline stages that
carry nothing across a closed gate, so extra edges leave the function unchanged. All twelve
testbench runs pass with the wr gate held open.

The ctl gate holds the control state that stands still while no plan entry is queued or active.
Its enable is ``gate_rst | entry_valid | ctl_work_q``, and from release 1.2
``gate_rst | entry_valid | ctl_work_q | status_clear``. The register ``ctl_work_q``, on the
ungated branch, is loaded in every cycle with ``entry_valid`` and the work flags of the plan, the
buffer and the scheduler, together with the busy flags of the reader, the datapath and the output
unit. A unit's work flag is set while any of its gated state can change without a new input from
outside the branch:

=========  =====================================================================================
Unit       Work present
=========  =====================================================================================
plan       a queued head entry, an entry in the check stage, a pushed head, a pending refusal
           (``late_total_q``, ``entry_refused_q``), or a compare, open or late pulse in flight
buffer     a valid or newly opened window slot, a close, abort or drop event register set
scheduler  a queued pass-one job, a pending or applied abort, a segment or pick in the dispatch
           registers, a fresh estimate, a retire event, an active context or a burst record
=========  =====================================================================================

A plan entry leaves ``entry_valid`` high for one cycle, and that opens the gate for the check
stage at once. From the next cycle ``ctl_work_q`` holds it open, first for the check stage and
then for the queued entry, until the entry fires. The buffer's window slot, the close event, the
scheduler's queue and context and the datapath then keep it open until the burst retires. The
rule that makes the gate safe is that whatever loads a gated register at an edge was already
flagged as work two cycles before that edge, or is ``entry_valid`` in the cycle before it. A
one-cycle event register is set by work that was flagged, so the edge that clears it passes too,
and every event register is also in a work flag of its own. The gate removes only edges at which
no register below it would change, so the ports behave exactly as
with the control state on the ungated branch, and every figure under `Latency`_ holds. The gate
stays open one cycle longer than needed after the last work clears, because the flag is
registered.

The ungated branch clocks ingest, the configuration parser, the plan's synchronizer, slot counter,
pending load and compare stage, buffer control's select and decision stages, write request and
read pipeline, every pin register and the reset pipeline. These load on every sample beat or
slot tick. All stream pin registers sit on this one branch, so
both port groups see one clock arrival. The SRAM clock pins are moved to the register tree after
clock tree synthesis, and the macros' ``ce_in`` is low except on an access and while ``scan_en``
is high.

The port registers are the stream pin registers and the 32 scan pin registers (the flop behind
each ``scan_in`` and the flop ahead of each ``scan_out``). The clock tree gives each group a
branch of its own from the clock root, balanced to the other branches: ``west`` for the
``s_axis`` registers, ``east`` for the ``m_axis`` registers and ``scan`` for the chain ends. A
scan pin register behind clock gates (such as a falling-edge write-path register leading its
chain) is clocked on the ``scan`` branch through copies of its gates, which take the same enable
and test pins, so its gating is unchanged. The flow sizes the four root gates to ``ICGx4`` in
the SLVT flavor, which needs less setup time on a late enable than the RVT cell, and gives each
inferred gate with more than ten registers the ``ICGx3``, so that its registers' clock slew stays
within 60 ps at TT.

The clock tree stage delays every branch at its root to the latest branch, except the ctl branch.
Once the other branches have their delay buffers, that branch is delayed to the ungated branch's
mean arrival by buffers in front of the gate's clock pin, one at a time and each measured before
the next: a ``BUFx4`` while the gap exceeds 40 ps, then a ``BUFx2`` while it exceeds 10 ps. The
stage stops if the branch ends more than 10 ps early or 20 ps late. Its registers were on the ungated branch before the gate was
added, so the mean clock arrival of all registers, from which the port budgets count (`Port
register skew`_), stays where it was. A branch built to the latest branch instead moved that mean
by 6.3 ps in trial t15c and failed the ``s_axis`` skew budget.

Idle means that the channelizer stream runs at full rate with noise-like samples and no plan entry
is active. Only the ungated branch then toggles, together with the trunk up to the four root
gates. The specification's limit on idle standard-cell
power is 15% of the workload's, both taken at SS (0.63 V, 100 C), the target corner, where
leakage is about ten times that at TT. The verification plan gives the measured share.

Datapath registers have no reset. Control state and every valid and ready bit have a synchronous
reset, because ASAP7 scan flops have no asynchronous reset. The reset pipeline is specified under
`Timing and ordering rules`_, and what a reset clears in the interface specification.

Datapath arithmetic
-------------------

The reference model and the RTL agree bit for bit on the arithmetic below. ``>>>`` is an
arithmetic (floor) shift, ``>>`` a logical shift, "signed" means two's complement, and every phase
wraps modulo its width. The derived constants depend on P only. ``CORR_SPAN`` is 24 in
``acq_pkg``, the design point, and the code works for every multiple of 4 from 24 to 48.

==  ==  ===  ==========  =======  =====  =========  ======
P   W   NW1  OFFSET_MAX  K_STEP   K_AMP  START_MUL  N(256)
==  ==  ===  ==========  =======  =====  =========  ======
24  52  13   28          699051   2731   40         72
32  60  15   28          524288   2048   52         72
48  76  19   28          349525   1365   76         72
==  ==  ===  ==========  =======  =====  =========  ======

``W = 4 ceil((P + 28) / 4)``, ``NW1 = W / 4``, ``OFFSET_MIN = 4``, ``OFFSET_MAX = W - P``,
``K_STEP = round(2^24 / P)``, ``K_AMP = round(2^16 / P)`` and ``START_MUL = 3P/2 + 4``.

Derotator
~~~~~~~~~

The input sample x = (x_i, x_q) has 8-bit signed components. For sample j of a segment the NCO
phase is a 24-bit value. In pass one it is 0. In pass two it is
``phi_j = (start24 + step * (j - j_s)) mod 2^24`` with ``j_s = 2 (n0 - 4) + p``, for every sample
including reread ones, so a resume loads the phase of its first sample. Within a segment the NCO
steps twice a cycle. With ``k = phi_j[23:16]``::

    COS[k] = floor(127 cos(2 pi k / 256) + 0.5)      (8-bit signed, COS[0] = 127)
    SIN[k] = floor(127 sin(2 pi k / 256) + 0.5)      (8-bit signed, SIN[0] = 0)
    d_i = (x_i * COS[k] + x_q * SIN[k]) >>> 6        (10-bit signed)
    d_q = (x_q * COS[k] - x_i * SIN[k]) >>> 6

Matched filter
~~~~~~~~~~~~~~

With the taps h[0..7] of the burst's coefficient set, for I and Q alike::

    m[j] = sum over t = 0..7 of h[t] * d[j - t]
    y[j] = m[j] >>> 7                                (14-bit signed)

Only samples of the same segment enter the sum, so pairs k >= 4 of a segment have all eight
inputs.

Correlator
~~~~~~~~~~

Pair k of a segment gives lane 0 (its first sample) and lane 1 (its second). With the reference
r[k] = (r_i, r_q) in {+1, -1}^2 of the burst's set, each element is
``c = conj(r[k]) * y = (r_i y_i + r_q y_q, r_i y_q - r_q y_i)``. For the window whose newest pair
is k_new and oldest ``n_old = k_new - P + 1``, in each lane::

    S1 = sum over k = 0 .. P/2 - 1 of c(r[k], y_L[n_old + k])     (19-bit signed components)
    S2 = sum over k = P/2 .. P - 1 of c(r[k], y_L[n_old + k])
    q  = (y_i^2 + y_q^2) >> 8                                    (17-bit unsigned)
    E  = sum of q over the P pairs in lane 0, O the same in lane 1

Each half sum is registered in carry-save form (a sum row and a carry row) and added in the next
stage. The rows are 19 bits wide, and the correction row that undoes the inverted sign bits of the
terms is a constant above bit 5. At P = 24 and 32 the top bit of the sum row is therefore always 1,
so the sum-row register holds only bits 17 to 0 and the add puts the constant bit back. The squares
of q are also registered as a sum and a carry row, from bit 2 up. A square is 0 or 1 modulo 4 and
the carry row is zero in bits 0 and 1, so those bits never carry into bit 2, and q drops them. In
run r11 synthesis removed both kinds of register bit, and the rtl check found them without a
partner in the netlist.

Metric and peak
~~~~~~~~~~~~~~~

In pass one, with ``s = S >>> 4`` per component (15-bit), the metric is
``M = s1i^2 + s1q^2 + s2i^2 + s2q^2`` (30-bit unsigned). The candidates are the offsets
``n0 = n_old`` from 4 to W - P in ascending order, lane 0 before lane 1 at each offset, except
lane 1 at offset W - P, whose trailer correlation would need the first sample after the window (see
`Latency`_). The first candidate is always taken, and a later one replaces the best only when its
M is strictly greater.
The result is n0, p (the lane), S1 and S2 of that lane, and E and O of that offset.

Estimator
~~~~~~~~~

The CORDIC vectoring takes (a, b) = S1 to give theta1 and S2 to give theta2, as 16-bit binary
angles (2^16 is one turn)::

    x = a, y = b, z = 0 (22-bit signed); if a < 0 then x = -a, y = -b, z = 0x8000
    for i = 0..11:
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
    ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5   (z modulo 2^16)

    delta     = (theta2 - theta1) mod 2^16, read as signed 16-bit
    theta_end = (theta2 + (delta >>> 1)) mod 2^16
    step      = (delta * K_STEP) >>> 16                               (signed 24-bit, per sample)
    start24   = ((theta2 << 8) - step * START_MUL) mod 2^24
    amp       = isqrt(((E + O) * K_AMP) >> 18)                        (12-bit, isqrt rounds down)

The updates inside one CORDIC iteration are simultaneous. theta1 and theta2 are averages over the
two halves of the preamble, so each belongs to the centre of its half, and the centres are P/2
symbols apart. The frequency is therefore dw = delta / (P/2) per symbol, as in the reference, but
the end of the preamble lies only P/4 symbols after the centre of the second half. The phase is
extrapolated by dw P/4 (``delta >>> 1``) rather than by the reference's dw P/2, which would double
the extrapolation. ``step`` is dw/2 per sample in 24-bit units. ``START_MUL`` is the distance in
samples, rounded up, from j_s (the first sample that pass two reads) to the input sample that theta2
refers to, which is the centre of the second half less the matched filter's delay of 3.5 samples.

The amplitude divides the summed powers by P, so it does not change with the span. For a
constant-envelope input whose I and Q each have amplitude A, amp reads about A g / 16, where g is
the gain of the derotator and matched filter from an input component's amplitude to the
matched-filter output's. For an unmodulated input ``g = 127 |sum of h[t]| / 8192``. Truncation in
the shifts lowers the figure slightly, and the reference model gives the exact value.

The estimates are only as good as the preamble that the host loads as reference taps. The
matched filter leaves intersymbol interference between neighbouring symbols, which enters both
half sums, and a correlation sidelobe can win the peak search. You must therefore load a preamble
that meets two conditions:

* Its half-sum metric, computed with the pulse's interference between neighbouring symbols, stays
  at or below 0.22 of its peak at every lag of two symbols or more, up to 24 symbols either way.
* Its half-preamble phases are little moved by that interference, including the one from the data
  symbols that follow the preamble, so that delta reads the true frequency offset rather than a
  bias set by the symbol pattern.

A random reference meets neither condition reliably. The runs of the testbench take their
preambles from a fixed search over random references for both properties, as a designed preamble
would be chosen.

Pass-two correlation
~~~~~~~~~~~~~~~~~~~~

The trailer carries ``C = S1' + S2'`` (20-bit signed components) of lane 0 over the pass-two
outputs ``y'[n0 .. n0 + P - 1]``, taken at pair k = P + 3 of the first pass-two segment. Lane 0
holds the on-time samples because pass-two pairs start at sample 2n + p.

Timing and ordering rules
-------------------------

Window open tick
~~~~~~~~~~~~~~~~

Let E0 be the first clock edge at which ``ncr_ref`` is sampled 1 at the pin after being sampled 0
at the edge before. The slot counter holds its new value (the counter plus 1, or a pending load
value) from edge E0 + 3 on, and the plan compares in the cycle after that. The first beat written
for a window that opens at this step is the first sample beat of its carrier accepted at the pins
at edge E0 + 6 or later. A beat of that carrier accepted at edge E0 + 5 or earlier is not part of
the window.

Window length
~~~~~~~~~~~~~

Pass one reads W symbols (NW1 words, both given under `Datapath arithmetic`_) from the window's
first word. The first 4 symbols fill the matched filter. The candidate offsets 4 to W - P (4 to 28)
then cover the 2 symbols by which the start tick leads the earliest preamble, the 16 symbols of
timing uncertainty, and the position of the tick inside the carrier's beats, at every beat phase
and tick phase. The window closes when its NW1-th word is written.

Reset pipeline
~~~~~~~~~~~~~~

``acq_reset_sync`` holds two flops with asynchronous clear from ``rst_n`` and D tied to 1. Its
output is ``rst_n`` itself when ``test_mode`` is 1 and the second flop otherwise. Two plain flops on
the ungated clock, neither scanned, follow it (``reset_stage_a``, then ``reset_stage_b``), and the
internal synchronous reset is ``rst = ~reset_stage_b[0]``. ``s_axis_tready`` is a plain register
loaded with ``reset_stage_a & reset_stage_b[0]``. No output is gated asynchronously, so no
asynchronous path reaches a port.

The last stage has two flops with the same input and clock. ``reset_stage_b[0]`` gives ``rst`` to
the whole design, and ``reset_stage_b[1]`` gives ``gate_rst``, which drives only the reset terms of
the enables of the four root gates (``dp_enable`` and ``ctl_enable`` at the top level,
``wr_enable`` in the buffer and ``cfg_enable`` in the configuration decoder). The root gates are clocked about 500 ps before
the registers that launch their enables. In run r11 the reset reached them through four levels of
buffers of the design-wide reset net and missed setup there by 44.8 to 67.5 ps after the clock
tree, and a layout trial that gave the enables a copy of the last stage met them. Neither flop is
scanned, and both carry the keep attribute, because synthesis would otherwise merge them. They
change at the same edges, so every edge count below holds for either.

If ``rst_n`` falls between edges e0 - 1 and e0, ``s_axis_tready`` is still 1 up to and including
edge e1 and 0 after it. The beats accepted at e0 and e1 enter logic that is not yet in reset, and
the reset discards them. ``rst`` is active after e1, so every register with a reset is cleared at
e2. If ``rst_n`` rises between edges f0 - 1 and f0, the synchronizer output is 1 after f1,
``reset_stage_a`` after f2 and ``reset_stage_b`` after f3, when ``rst`` ends. ``s_axis_tready``
is 1 after f4, so the first beat can be accepted at edge f5. No port accepts a transfer while the
logic behind it is in reset.

With ``test_mode`` at 1 the synchronizer is bypassed, and the release is two edges shorter.
``reset_stage_a`` is 1 after f0, ``reset_stage_b`` after f1 and ``s_axis_tready`` after f2, so the
first beat can be accepted at edge f3. The fall is the same in both modes. ``test_mode`` must not
change within four cycles of an edge of ``rst_n``, because the bypass could then pulse the internal
reset.

Coefficient loads
~~~~~~~~~~~~~~~~~

Each burst is bound to the coefficient set that is active when its window opens, and keeps it
until it retires. A coefficient packet loads the inactive set. At its header the packet is refused
and counted if any burst in flight is bound to the inactive set. Otherwise its taps are written
into the inactive set as they arrive, and that set becomes active only when the packet has passed
every check. A packet that fails leaves the active set unchanged. The inactive set can then hold
partial taps, which no burst uses. A window that opens in the same cycle as the active set switches
may bind to either set. The host waits one slot between coefficient loads, and completes a
coefficient packet at least one tick away from any start tick.

A burst stays in flight until its trailer has been handed to the output unit. Let r be the edge
that loads the trailer into the output register. With ``m_axis_tready`` high and no other beat
queued, a COEF header accepted at edge r or earlier finds the set in use, and one accepted at
r + 1 or later does not. When ``m_axis_tready`` holds the trailer back, the burst retires earlier,
once its trailer is queued, so a header at r + 1 or later never finds the set in use.

Late plan entries
~~~~~~~~~~~~~~~~~

A plan entry is refused and counted when it is stored if ``(T - counter)``, read as a signed 32-bit
value, is 0 or less. At every counter step, including a load, each carrier's head entry is compared
with the new counter value as ``d = (T - counter)`` read as signed 32-bit. At d = 0 the entry fires
and is popped. At d < 0 it is late, popped and counted, however few ticks late it is, so it never
opens a misplaced window. The second entry becomes the head and is compared from the next step on.
The 32-bit counter wraps every 159 s, and the modular compare makes the wrap harmless.

The storing cycle is exact. A PLAN header accepted at the pins at edge a is judged against the
counter as it stands just before edge a + 2, and the entry joins its carrier's queue at edge
a + 3. A step whose new counter value is taken at edge c compares the heads that stand after
edge c. The counter takes a step's value at edge e + 3, where e is the first edge that samples
``ncr_ref`` high, so a header accepted at edge e or earlier is compared at that step. A header
accepted at e + 1 is stored (the counter still reads T - 1) but misses that compare and is popped
late at the next step. A header accepted at e + 2 or later meets the new value and is refused
when stored. A head that fires or is popped late leaves its queue at edge e + 6 of its step, so
a header accepted at e + 3 or earlier is judged with that head still queued, and one accepted at
e + 4 or later without it. The ``idle_wake_step`` run of the idle-wake bench holds an entry at
edge e after a long idle, with the control gate closed until its header arrives.

Counter clear
~~~~~~~~~~~~~

Release 1.2 adds the counter clear (interface specification, "Counter clear"). The output unit
keeps one flag per waiting request (``status_flag_q``, 16 flags, 1 for STATUS_CLEAR) beside the
request count ``status_pending_q``. A send in cycle r - 1 loads the beat at edge r with
``m_axis_tid`` set to the head flag, and sets two registers at edge r: ``status_sent_q`` (a copy
of the send) and ``clear_q`` (the send of a clearing beat). These are the only new loads of
``send_status``, which lies on the ``m_axis_tready`` path to the pin registers.

The flags shift one place at the edge after a send, so while ``status_sent_q`` is set the head is
flag 1 and the waiting requests are flags 1 to ``status_pending_q``. Otherwise the head is flag 0.
A new request is written at the place that it takes after the shift, which is
``status_pending_q`` and never above 15. With 15 waiting and no send, the request is lost and its
flag lands past the waiting ones, where the next accepted request overwrites it before it is read.
``send_status`` is low while ``clear_q`` is set, so no status beat is loaded at edge r + 1, when
the counters still hold the old interval.

Each counter has a step register on the ungated clock, loaded in every cycle with the counter's
increment of that cycle, taken before saturation:

=========================  ==================  ====  =========================  ==============
Counter                    Step register       Bits  Increment                  Counter clock
=========================  ==================  ====  =========================  ==============
``count_bad``              ``bad_step_q``      1     a bad packet               clk
``count_refused_coef``     ``coef_step_q``     1     a refused COEF header      clk
``count_refused_plan``     ``refused_step_q``  5     late pops (up to 16) and   ctl
                                                     a refused entry
``count_dropped``          ``dropped_step_q``  5     open drops (up to 16) and  ctl
                                                     a guard drop
=========================  ==================  ====  =========================  ==============

At edge r + 1, while ``clear_q`` is set, each counter loads its step register (the increment of
cycle r - 1) plus its increment of cycle r, in place of its saturating sum. The clearing beat
carried the counter as it stood in cycle r - 1, which holds every increment up to cycle r - 2,
so the two intervals meet without a gap or an overlap, also at 4,095. The plan's and the
buffer's step registers are on the ungated clock, because a register behind ``ctl`` would keep a
stale increment while the gate is closed and start a later idle clear from it. The increments
that feed them come from the refusal and drop event registers, which are in the work flags and
are zero whenever ``ctl`` is closed. ``clear_q`` is in the ``ctl`` enable, so the two gated
counters get the clearing edge while the slice is idle, which is when software polls.

The clear adds 31 flops, all with a synchronous reset and all scanned: 16 flags,
``status_sent_q``, ``clear_q``, ``status_clear_request`` in the configuration decoder and 12 step
bits.

Power grid and bump array
-------------------------

The specification's limit is a static drop of 3% at 1.25 times the power-virus power. Static drop
is linear in current, so the limit is 2.4% of 0.7 V (16.8 mV) at the power-virus power, on VDD
and on VSS alike.

Bumps on a 50 um array over the block are the only feeds. VDD and VSS alternate in both
directions, and each bump feeds the M9 straps under its 16 um pad. The grid script
(``flow/pdn.tcl``) centres the array on the die and keeps the column and row counts whose pads all
lie on the die, that put a bump row over the SRAM row, and that leave the smallest distance to a
bump of each net. On the current die that is five columns and four rows. Measured from the die's
lower-left corner, the columns lie at x = 23.336, 73.336, 123.336, 173.336 and 223.336 um and the
rows at y = 20.175, 70.175, 120.175 and 170.175 um. VDD takes the positions whose column and row
indices add up to an even number. The rows at 120.175 and 170.175 um lie over the SRAM row. Every
point of the die lies within 35.1 um of a bump, and within 74.0 um of a bump of each net.

===  ===========================================  ===========================================
Row  VDD bumps (x, y in um)                       VSS bumps (x, y in um)
===  ===========================================  ===========================================
0    (23.336, 20.175), (123.336, 20.175),         (73.336, 20.175), (173.336, 20.175)
     (223.336, 20.175)
1    (73.336, 70.175), (173.336, 70.175)          (23.336, 70.175), (123.336, 70.175),
                                                  (223.336, 70.175)
2    (23.336, 120.175), (123.336, 120.175),       (73.336, 120.175), (173.336, 120.175)
     (223.336, 120.175)
3    (73.336, 170.175), (173.336, 170.175)        (23.336, 170.175), (123.336, 170.175),
                                                  (223.336, 170.175)
===  ===========================================  ===========================================

The grid script writes the feed points of each bump, on the M9 straps under its pad, for the IR
check at sign-off. ``make bumps`` copies them into the sign-off configuration, and
``make bumps-check`` compares the two after the die changes.

The flow builds this grid. The strap width is given with the spacing between a VDD strap and the
VSS strap beside it, and the pitch between two straps of one net.

==========  ==========  ========================================  ==================================
Layer       Direction   Straps                                    Connection to the layer below
==========  ==========  ========================================  ==================================
M9          vertical    1.6 um wide at 1.0 um spacing, each       V8 at every crossing with M8, cut
                        net every 5.2 um                          pitch 0.114 um (the bumps feed M9
                                                                  from above)
M8          horizontal  as M9                                     V7 at every crossing with M7, cut
                                                                  pitch 0.078 um
M7          vertical    0.288 um at 0.096 um spacing, each net    V6 at every crossing with M6, cut
                        every 4.32 um (2.16 um over the           pitch 0.078 um
                        correlator)
M6          horizontal  0.288 um at 0.096 um spacing, each net    V5 at every crossing with M5
                        every 4.32 um
M5          vertical    0.12 um at 0.072 um spacing, each net     V4 to the macros' M4 pins, and
                        every 2.16 um (1.08 um over the SRAMs     stacks of V4 to V1 to the rails
                        and the correlator)
M1, M2      horizontal  rails of the cell rows, 0.018 um
==========  ==========  ========================================  ==================================

The denser M5 and M7 straps cover the span from 50% to 85% of the core's width, which the
floorplan gives the correlator. M8 and M9 carry power alone.

The M8 and M9 straps keep 1.0 um between them, because rules M8.S.8 and M9.S.8 of the kit's DRC
deck ask 1 um of spacing beside every M8 or M9 edge longer than 1 um, whatever the width.

IR budget
~~~~~~~~~

The split of the 16.8 mV between the levels of the grid is derived from a resistive model of the
bump array and grid, ``scripts/ir_budget.py``. You run it from the project's root with
``FLOW_HOME`` set to the installed flow, after the flow has built the power grid. It reads the floorplan's log, the cell counts of
each unit from synthesis, the bump feed points and the strap settings of the flow, and with
``--upper-strap WIDTH SPACING`` it models other M8 and M9 straps. It reads the wire and via
resistances of M1 to M7 and V1 to V8 from the platform's ``setRC.tcl`` (the technology LEF states
no ``RESISTANCE``), converts them to sheet resistance at each layer's minimum width, and takes
0.4 ohm/sq for M8 and M9, as sign-off does. The platform gives M8 and M9 no resistance, and the
flow's own ``set_layer_rc`` of 8.4 and 8.9 ohm/um at 0.04 um (0.34 and 0.36 ohm/sq) would read
lower.

The model rests on this power-virus estimate, at 0.7 V and 1 GHz:

* Standard cells draw 54.0 mW. The estimate takes the 89,584 synthesized cells, of which 15,814
  are flops. Each flop costs 2.0 fJ of clock energy a cycle (about 0.75 fJ of clock-pin energy in
  the typical Liberty of ``SDFHx1``, its 0.48 fF pin and its share of the tree), and every cell
  toggles 0.25 times a cycle at 1.0 fJ a toggle. Across the logic strip the density follows the
  unit order west to east, with the control units at 0.7, the datapath at 1.0 and the correlator
  at 1.3 times the mean.
* The eight SRAMs draw 6 mW each, 48 mW in all, spread over their footprints, as sign-off counts
  them.
* The total is 102.0 mW, or 145.7 mA.

The script solves M8 and M9 together as a sheet on a 1 um mesh, with each net's share of the
layers (30.8% for the built straps) giving 1.300 ohm/sq in each direction and the bump pads held
at the bump's potential, once for VDD and once for VSS. It checks the current balance of each
solution. V8 adds less than 0.01 mV and is left out. M5 to M7 and the layers below are modelled
locally in each region, as strap segments loaded along their length between the crossings that
feed them, plus the vias at each crossing. Below M5 a cell's current runs along the M1 rail to a
stack of one cut on each of V1 to V4, and a macro's current runs from its M4 pins through V4.

The run ``python3 scripts/ir_budget.py`` on the floorplan and grid of run r24 gave:

==========================  =============  =================  =============
Level                       Modelled drop  Where              Budget
==========================  =============  =================  =============
M8 and M9                   6.31 mV        VSS at the core's  15.1 mV
                                           south-east corner
M5 to M7                    0.37 mV        SRAM row           0.8 mV
M4 and below (rails, V1     0.31 mV        datapath strip     0.7 mV
to V4, macro pins)
Sum                         6.99 mV                           16.6 mV
==========================  =============  =================  =============

The worst single point, with the local drops of its own region added, reads 6.87 mV. The margin to
16.8 mV is divided in proportion to each level's modelled drop and rounded down to 0.1 mV, so each
level keeps the same relative margin. The model is an estimate. The IR check at sign-off, with the bumps as sources and
the workload run's activity, decides. The script is rerun when the die is fixed at RTL freeze.

Scan
----

The design uses full scan with mux-D flops, shifted at 100 MHz in the shift mode. The flow
replaces 15,742 flops with scan flops and stitches them into 16 chains of 983 or 984 flops
(trial t23; trial t18 and runs r13 to r17, before the chains that give falling-edge flops away
took rising-edge flops back: 951 to 1,023; run r11: 14,973 flops in chains of 935 or 936).
``SDFH`` flops (whose QN output makes the chains invert) serve the rising edge, and ``SDFL`` flops
serve the 592 falling-edge SRAM input registers (a 128-bit write-data register for each bank
pair, and for each bank an 8-bit address, a write enable and a chip enable). The falling-edge flops
lead their chains, so no lockup latch is needed. The eight flops of ``acq_sync``,
``acq_reset_sync`` and the reset pipeline (with the root gates' copy of its last stage) are not
scanned, and no chain ends on a synchronizer's first stage. Clock gates
take ``scan_en`` on their test enable, and the SRAM enables are held low while ``scan_en`` is high.
The scan ports stand in the RTL with ``scan_out`` tied low, and the chains are stitched by script
after global placement. Where its stripe of the die has one, a chain starts on a flop that the
clock port drives without a gate; a chain led by falling-edge flops starts on the first of those.
A chain led by falling-edge flops starts on a register of the ``wr`` gate's branch, whose gate
stands at the centre of that branch inside the SRAM row, and the tree reaches the registers beyond
the row's ends last: on run r12 the head of chain 14, beyond the row's east end, arrived 75 ps
after the register mean at sign-off, over the 50 ps that sign-off allows a port register. So a
chain whose ``scan_in`` pin lies beyond the row's ends (chains 0, 1 and 14 on this floorplan)
gives its falling-edge flops to the nearest chain within the row's span that starts on a
falling-edge flop within that span, after them, and starts on a rising-edge flop. So does a chain
whose falling-edge flops all lie beyond the row's ends (chain 13 in trial t23, whose 17
write-data flops lay east of the row's end and whose head arrived 61.6 ps after the register
mean at SS). A chain with falling-edge flops both within and beyond the span starts on the first
within it. In trial t18, from the netlist and floorplan of run r12, the hand-over moved the
latest leaf of the ``wr`` gate's scan sub-branch from 624.2 ps to 553.3 ps at SS after the tree,
against a balancing target of 542.3 ps. The giving chain then takes as many rising-edge flops
back from the receiving one, those nearest its ``scan_in`` pin, ahead of its last flop, so every
chain keeps its stripe's length. The floorplan check holds the chains within 5% of each other.
Every chain ends on the register with a synchronous reset that lies nearest its ``scan_out`` pin.
The clock tree then puts the 32 scan pin registers on a balanced branch (see `Clocks, resets and
modes`_).

In function mode ``scan_out`` carries no data, and nothing outside the block may read it. Each
pin shows the inverted state of its chain's last register, which the reset clears, so the pin is
known from the first clock edge with ``scan_en`` low while the internal reset is asserted, and it
stays known after the release. The stitching script finds the registers with reset on the placed
netlist: with the internal reset (the ``QN`` output of ``reset_stage_b[0]_reg``) asserted and
``scan_en`` and ``test_mode`` low, their data input is a constant. In trial t13-scan, which
restitched run r11's placement, 1,073 of the 14,973 scan flops qualified, and the chain ends lay
29 to 72 um from their pins.

``scan_en`` drives the SE pin of every scan flop and clock gate (15,344 pins). Placement builds a
buffered tree for it, so that the net does not depend on repair after routing. LVT ``BUFx4f``
leaves each drive at most 24 loads within 30 um, LVT ``BUFx8`` buffers drive up to eight nodes on
each level above (those of the first level within 40 um), and a root beside the pin drives the top
buffer. A clock gate counts as one load for every 12 registers that it clocks, because the clock
tree stage copies each gate once for each group of its registers and the copies join the gate's
SE net. A gate with more than 24 or 48 such loads gets a ``BUFx8`` or ``BUFx12f`` leaf of its own.
A tree buffer whose loads see more than 224 ps (70% of the 320 ps slew limit) at SS on estimated
wires is sized up. Once the clock tree stage has made its copies and moved the root gates to
their branches, it joins every gate's SE pin to the nearest leaf, at most eight gates to a leaf
(design review C8).

The worst slew on the ``scan_en`` net at SS was as follows. Trial t13-scan ran placement, the
clock tree stage and global routing on run r11's restitched placement, with leaves of 24 loads
and no span limit. Trial t16-scan ran placement alone with the present tree and then a global
route for the estimate.

=============================================  ===========  ==========================
Stage                                          Run r11      Trial
=============================================  ===========  ==========================
Placement, estimated wires                     52.6 ps      116.9 ps (t16)
Placement, global routes                                    116.3 ps (t16)
Clock tree, copies on their gates' SE nets     297.6 ps     262.3 ps (t13)
Clock tree, gates joined to the nearest leaf                173.1 ps (t13)
Global routing and its repair                  246.6 ps     240.4 ps (t13)
=============================================  ===========  ==========================

Run r11's tree came from repair_design. Its sign-off, on the routed and extracted design, found
2 SE pins of copied gates at 321.9 ps. The tree of trial t16-scan has not been through the clock
tree stage, and no trial has been routed in detail.

Floorplan
---------

The floorplan follows the data flow from the west edge to the east edge. Coordinates are measured
from the die's lower-left corner. The figures are the floorplan's for the current netlist.

================  =================================================================================
Item              Floorplan
================  =================================================================================
Die               246.348 x 190.350 um, core inset by 1.35 um on every side, derived under
                  `Die size`_
SRAM row          Along the north edge, flush with the core's top and centred in x, 189.76 x 84 um
                  from y = 105.000 um. Four facing pairs, the west macro of each pair in R180 and
                  the east one in MX, so that both pin edges face a 14 um channel and the clock,
                  address and control pins sit at the south end, next to the logic. The pairs abut
                  back to back.
Macro x origins   28.242, 58.962, 75.682, 106.402, 123.122, 153.842, 170.562, 201.282 um (banks 0
                  to 7)
Logic strip       Below the row, 243.65 x 103.65 um. From west to east it holds ingest,
                  configuration, plan and the write side, then the reader and read mux under the
                  channel mouths, the derotator and matched filter, the correlator in the centre
                  east, the estimator, and the output at the east edge.
Pins              ``s_axis_*`` (136) on M4 on the west edge beside the logic strip, ``m_axis_*``
                  (73) on M4 on the east edge beside the logic strip, the other 37 on M5 on the
                  south edge with ``clk`` at the centre
Routing           signals on M2 to M7 (M5 to M7 over the macros), clocks on M4 to M7, power alone
                  on M8 and M9
================  =================================================================================

Counter clear as an ECO
-----------------------

Release 1.2 reaches the layout as a functional ECO on release 1.1's routed database, as a late
change reaches a block that is already laid out. Release 1.1's RTL, testbench, constraints and
flow scripts stay as they are, so ``make`` rebuilds its final database in ``build/flow`` as the
start. ``make eco-signoff`` then compares that start with run r21's final database by the
checksum of its DEF, applies the ECO in ``build/eco`` and signs it off with
``signoff/lisboa_acq_eco.toml``.

The ECO stages are these:

==============  ===================================================================================
Stage           Work
==============  ===================================================================================
sources         copy the project's sources, scripts and tests to ``build/eco/src`` and apply
                ``eco/*.patch`` (RTL, model, cases, testbench)
synthesis       synthesize the patched RTL with the release's script; this netlist is the ECO's
                ``files.synth``
netlist patch   ``flow/eco_netlist.py`` compares the release's and the patched netlists endpoint by
                endpoint and writes the cells and connections of the patch
patch           ``flow/eco_patch.tcl`` patches the start database, places the new cells, hangs the
                new registers on the clock, splices them into the chains, repairs the new cells and
                routes the changed nets globally
route           ``flow/eco_route.tcl`` routes the unwired nets in detail
repair          extraction and the release's threshold-voltage repair (``flow/vt_eco.tcl``)
finish          the release's final stage: DEF, netlist, SPEF, GDS and picture
==============  ===================================================================================

Flat synthesis restructures logic far from a change, so the two netlists are compared by function
and not by structure. Both are simulated on the same random values of every register output and
input port, 8,192 patterns with bit probabilities from 1/64 to 63/64 so that wide conjunctions
such as a saturated counter are exercised. A register input whose values differ is a changed
endpoint. Registers that synthesis merged under another name are matched by their next state, a
group at a time where a register reads itself. Only literal constants and tie cells are
constants.

Before any cone is copied, the routed database's own netlist is searched for rectification
points. A candidate is a net in the fan-in of changed endpoints, tried in the order of the
changed endpoints that it reaches. It is simulated forced to 0 and to 1; every endpoint behind it
that must keep its value, and each changed endpoint that it can mend, then gives the values that
a replacement must have where it matters. The cheapest net of the patched netlist with those
values is built, and every load of the candidate moves onto it. A rectification is kept where it
saves at least eight cells against copies of the cones that it mends. The changed endpoints left
get copies of their patched cones. A net of a patched cone whose values, or whose complement's,
a net of the routed database carries comes from the database, and the rest is copied.

For the counter clear on run r21's database (trial t25), the first rectification point is the
output unit's "no status request waiting" net: given the clear, it turns ``send_status`` and
``pop`` into their patched forms for all 78 output-unit endpoints with five cells, where copies
of those cones would take 2,026 (trial t24 copied them, 754 cells of them the output queue's
read multiplexer). A second one mends four endpoints with one cell against 41. The counters,
the request flags and the gate enables get copies: 300 new logic cells and 31 registers in all.

The patch is then applied to the routed database's netlist in memory and simulated on the same
patterns: every changed endpoint must read its patched value, every other input of a register,
clock gate, SRAM or output port its old one, and no combinational loop may form, or the script
fails. With ``ECO_NETLIST_FAULT=drop-load`` it puts one moved load back, and failed on 78
endpoints when run on the synthesized start netlist in place of the database's. This simulation is not a proof: a register whose next state changes only under a
condition that random values rarely meet can be taken as unchanged. Sign-off's equivalence check
against the patched netlist is what proves the ECO database; on trial t24, whose comparison took
a rarely-set net for a constant, it did not pass (runs/t24_counter_clear_eco.rst), and on trial
t25 it found the bad-packet count changed (a type-5 header is no longer bad, which needs the
16-bit marker as well). ``flow/eco_forced.txt`` lists such registers, copied from that check's
report; their next-state cones and gate enables are copied cell for cell down to registers and
ports. Registers that synthesis of the patched RTL merged under another name of their group take
the patched netlist's name at the end of the patch stage, so that the check pairs them. With both,
the check passed on trial t26's patch-stage database (runs/t25_counter_clear_eco.rst).

The patch stage works on the start database as follows:

* The new cells are created, the loads of each rectified net and the changed register inputs
  left are moved onto their new nets, and a gate group whose enable changed gets the new enable on the gate and on every copy of it. A
  register that leaves its gate group (the plan's and the buffer's counters, whose enable gains
  the clear) gets a new leaf gate beside each gate that clocks it. Cells that then drive nothing
  are removed.
* Each new cell is placed at the centre of the cells that it connects to, and legalized with
  every start cell locked, so no start cell moves.
* Each input of a new cell is taken from the nearest net of its signal's buffer tree.
* A new register hangs on the leaf clock driver of the nearest start register with the same
  clock and enable, as the release's tree would have placed it.
* New registers are spliced into the scan chains in pairs ahead of the nearest rising-edge flop
  that is neither the first nor the last of its chain, so a chain keeps its ends and its number
  of inversions modulo two, and ``build/eco/4_1_global_place.chains`` lists the new chains.
* The new logic cells take the SLVT flavor. Setup is repaired with every start cell
  dont_touch, and hold by one hold cell in front of a new or spliced register's pin, where its
  hold slack at FF or at SS is under 8 ps.
* The wires of every net whose pins changed are destroyed, and the incremental global router
  routes them.

The ECO's sign-off configuration includes the locked limits. Its ``[frozen]`` table keeps the
ports, pins, pin order, outline and placement of the start, and names the start cells that the
patch removes. The clock tree cannot be kept, because the new registers are new sinks of its leaf
drivers.

Sizes and margins
-----------------

Cell budget
~~~~~~~~~~~

The plan estimated each unit at P = 32, for 50,500 cells against the requirements' estimate of
48,000. The measured counts are those of the flow's synthesis at P = 24, with the hierarchy kept,
before scan replacement, clock tree and hold buffers, as ``flow/synth.tcl`` writes them in its
table of cells by unit. Since run r10 that table comes from a run of its own: the netlist that the
flow lays out is synthesized flat, and it holds 85,591 standard cells and 14,980 flops (run r11,
with register arrays mapped word by word before coarse synthesis; r10 83,805 and 14,972),
against 85,647 and 15,065 for the hierarchical netlist of run r09.

==============================================  ===============  ===============
Unit                                            Planned, P = 32  Measured, P = 24
==============================================  ===============  ===============
``acq_ingest``                                  1,000            329
``acq_config``                                  3,000            895
``acq_plan``                                    2,500            6,458
``acq_buffer``                                  4,000            9,749
``acq_sched``                                   4,500            14,390
``acq_reader``                                  1,500            3,844
``acq_nco``, ``acq_derotator``                  4,000            3,970
``acq_mf``                                      5,000            13,118
``acq_corr``                                    18,000           18,746
``acq_peak``                                    1,500            7,848
``acq_estimator``                               3,000            4,214
``acq_output``                                  2,500            2,881
Wrappers and top level                                           37
Total                                           50,500           86,479
==============================================  ===============  ===============

``CORR_SPAN`` was set from measured counts, to the span whose count comes nearest the estimate. At
P = 32 the first synthesis gave 96,482 cells, about twice the estimate, and the datapath
synthesized alone gave 53,848. The correlator is the only unit that scales with P, by about 600 cells for each symbol
of span, so each step of 4 in P moves the total by about 2,400 cells. The estimate cannot be
reached within the span's range. At P = 24, the lowest span, the synthesis that set the
span gave 87,999 cells, and the units other than the correlator alone hold 67,733 cells of the
current netlist. P = 24 is therefore the span nearest the estimate and the design point. The table
gives the current netlist, after the datapath's adder trees were restructured for timing. The
specification's ceiling is 96,000 cells.

Die size
~~~~~~~~

The floorplan script sizes the core from the synthesized netlist after scan replacement. It
measures 12,962.4 um\ :sup:`2` of standard cells and 8 x 16.72 x 84 = 11,235.8 um\ :sup:`2` of
SRAM. At 53% utilization the core area is (12,962.4 + 11,235.8) / 0.53 = 45,657.0 um\ :sup:`2`.
With a width to height ratio of 1.3 the height is sqrt(45,657.0 / 1.3) = 187.41 um and the width
243.63 um. The width is rounded to the 0.054 um site and the height to 695 rows of 0.27 um, the row
count nearest the target at which the SRAM pins fall on M4 tracks. The core is then
243.648 x 187.650 um (45,720.5 um\ :sup:`2`) at 52.9% utilization, and with the 1.35 um margin
the die is 246.348 x 190.350 um (46,892.3 um\ :sup:`2`). That core holds the SRAM row
(8 x 16.72 + 4 x 14 = 189.76 um wide, 84 um tall) and leaves the logic strip below it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fc7b6b2, and the outline above is fixed with it. Its figures are those
of the flow's floorplan of that RTL (run r09):

==========================  =====================================
Figure                      Value
==========================  =====================================
Standard-cell area          12,962.4 um\ :sup:`2`, after scan replacement
Macro area                  11,235.8 um\ :sup:`2`, eight ``fakeram_256x128``
Core                        243.648 x 187.650 um
Die                         246.348 x 190.350 um, 46,892.3 um\ :sup:`2`
Starting utilization        52.9%, width to height 1.3
==========================  =====================================

The sign-off configuration holds the die width and height as goals, so a netlist that would grow
the outline fails sign-off. The flow keeps this core fixed whatever the cell area: from run r10
on, the netlist is synthesized flat; in run r11 its 13,085.3 um\ :sup:`2` of standard cells after
scan replacement fill 53.2% of the core (r10: 12,839.1 um\ :sup:`2`, 52.7%). A later change to the RTL needs a reason from a report, a review
finding or a failing test.

Latency
~~~~~~~

Latency counts from the edge at which the window's closing beat (its NW1-th word) is accepted at
the pins to the first cycle in which the burst's first sample beat is valid on ``m_axis``, with no
other burst queued and ``m_axis_tready`` high. The specification's limit is 128 cycles.

===========================================================================  ======  ======
Step                                                                         P = 24  P = 48
===========================================================================  ======  ======
Closing beat through the pin register, the buffer's decision and the write   4       4
to the close event
Close event to pass-one job start                                            1       1
Read grant, SRAM read and unpack to the first pass-one pair                  3       3
Remaining pass-one pairs, one a cycle (W - 1)                                51      75
Last pass-one pair to the estimate (``DP_EST_LATENCY``)                      26      26
Estimate to pass-two job start                                               2       2
Read grant, SRAM read and unpack to the first pass-two pair                  3       3
Four lead pairs                                                              4       4
First kept pair to its output symbol (``DP_LATENCY``)                        5       5
Symbol to ``m_axis_tvalid`` through the output register                      1       1
Total                                                                        100     124
===========================================================================  ======  ======

Two cases add a cycle each. When the first pass-two sample lies in the last three samples of its
word (``(2 n0 + p) mod 8`` of 5 or more), the first pair waits for the next word. A first read
that meets a write to its bank waits one cycle for each such write. With one write on each first
read the worst case is 103 cycles at P = 24 and 127 at P = 48. With no other burst queued,
``m_axis_tready`` high and no write on the bank of either first read, the latency is exactly the
total of the table, plus one cycle when the first pass-two sample lies in the last three samples of
its word. The ``latency`` run checks every probe at P = 24 against the limit, and against the exact
figure wherever this section gives one. A ``latency`` run generated at P = 48
(``model/gen_cases.py --span 48 --seed 2``) and simulated with ``CORR_SPAN`` set to 48 measured 124
to 126 cycles (design review C5: seed 4 no longer builds a latency run at P = 48, since one of its
carriers gets a false peak).

Preambles from on time to 16 symbols late give peaks at offsets up to 26. Offset W - P on the late
lane lies beyond that range, and the peak search leaves it out. Its trailer correlation pair ends
at sample 2W, the first sample after the window, so its pass two could start only once the
carrier's next beat is written, which can be a whole beat period of the carrier (129 cycles at
full rate) after the close. Before this candidate was left out, the ``latency`` run of trial
t13-tb placed two peaks there at P = 24 and measured 147 cycles for both, over the limit. In trial
t14-rtl the same run, regenerated with the reference model's search changed to match, measured 100
cycles for both, and all twelve runs passed. Every
candidate that the search can report has its trailer pair inside the window, so the figures of
the table and the worst cases above hold for every peak. The cost falls on a burst more than 16
symbols late, outside the acquisition range, whose true peak lies at that candidate, and on a
false peak there. The search then reports the best of the remaining candidates instead. The
figures of the table do not change.

Datapath load and the short-burst envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst of L symbols costs the datapath W cycles of pass one, L + 4 cycles for its first
pass-two segment and 4 lead cycles for each resume, that is ``L + P + 32 + 4r`` cycles when P is a
multiple of 4. Segment starts cost nothing while the datapath is busy, because the reader fetches a
segment's first words while the previous segment's last pairs are unpacked. The estimator runs
beside the next job and costs nothing here either. Pass two resumes at most
``r = ceil((N(L) - NW1) / 8)`` times, which assumes that it starts as soon as NW1 words are
written. With all 16 carriers at 31 Msymbol/s, each burst must be served within 2.016 L cycles.

==========================================================  ==============  ==============
Case                                                        P = 24          P = 48
==========================================================  ==============  ==============
Full-length burst (L = 256)                                 344 cycles,     364 cycles,
                                                            r = 8           r = 7
16 aligned full-length bursts in one 8,258-cycle slot       5,504 (67%)     5,824 (71%)
Shortest L served on every carrier at full rate             63 symbols      87 symbols
Load with L = 96 bursts on every carrier                    164 of 193.5,   184 of 193.5,
                                                            85%, r = 3      95%, r = 2
==========================================================  ==============  ==============

At P = 24 the slice therefore keeps up with every carrier at full rate for bursts of 63 symbols or
more. Shorter bursts are served while the average load allows. Beyond it, windows are dropped and
counted, never corrupted. The ``short_bursts`` run (L = 96 on all 16 carriers) lies inside this
envelope for every span from 24 to 48.

The ``workload`` run prints ``FIGURE throughput_msym_s``, which is 31 Msymbol/s times the number of
carriers offered bursts, times the fraction of offered bursts delivered complete and bit-exact. The
specification's floor is 496 Msymbol/s, all 16 carriers at full rate.

Timing budget
~~~~~~~~~~~~~

The slow corner is SS at 0.63 V and 100 C with 5% OCV, 30 ps of setup uncertainty and 8 ps of hold
uncertainty. Hold is also checked at FF. The SRAM views are typical only and take a 10% derate.
Flop figures are those of the RVT ``SDFHx1`` in the SS Liberty at about 3 fF.

For a full-cycle path between rising-edge flops:

=====================================================================  ========
Item                                                                   ps
=====================================================================  ========
Clock period                                                           1,000
Setup uncertainty                                                      -30
Clock OCV, 5% of about 200 ps of launch and capture tree below the     -10
common trunk
Flop setup                                                             -35
Data-path OCV, 5% of the remaining 880 ps                              -44
Flop clock to output                                                   -95
Logic and wire, as the SS Liberty states them                          about 785
=====================================================================  ========

The SRAM read takes one full cycle from the macro's clock edge to the read register. The read
path needs about 475 ps (218 ps of clock to ``rd_out`` derated to 240 ps, about 90 ps for the 8:1
mux, about 60 ps of wire from the macro pins, 35 ps of setup, and the uncertainty and OCV),
against the 1,000 ps cycle. The 128-cycle latency bound keeps the read path and the correlator's
adder trees from being pipelined deeper, so their stage boundaries are fixed as given under
`Units and pipeline`_. The NCO phase accumulator is one 24-bit add closed every cycle.

The SRAM inputs are launched from falling-edge registers. The macros need 50 ps of hold (55 ps
derated) at every corner, and a rising-edge launch would give only about 43 ps of clock to output
at FF, so hold buffers would be needed on all 1,104 macro inputs. Launched at the falling edge,
half a cycle before the macro's clock edge, the inputs have about 440 ps of hold margin
(500 + 43 - 55 - 8, less about 40 ps of skew). The cost is two half-cycle paths:

===================================================  ======================================  ======
Path                                                 Budget                                  Left
===================================================  ======================================  ======
Rising-edge logic to a falling-edge input register   (500 - 30 - 5 - 35) / 1.05 - 95         315 ps
                                                     for the bank arbiter's mux and wire
Falling-edge input register to an SRAM pin           (500 - 30 - 5 - 55) / 1.05 - 100        290 ps
                                                     for wire and buffers
===================================================  ======================================  ======

Only the bank arbiter's mux sits before the falling-edge registers, and they are placed at the
channel mouths next to the macros' pins.

Hold is repaired after the tree and again after global routing, at FF with both test pins free so
that shift paths are repaired too, to 15 ps above the 8 ps of hold uncertainty. A scan-input path
(one scan flop's ``QN`` to the next flop's ``SI``) has no logic, so its hold slack is the skew
between the two registers, and where they hang on different branches that skew moved by 18.5 ps
at FF from the global-route estimates to the extracted wires on run r12 (three paths from the
``west`` port branch to the ``cfg`` branch missed by 3.9 ps at sign-off). Those paths have a whole
period for setup in function mode and the 10 ns shift period, so after the hold repair at global
routing each ``SI`` pin, and each ``D`` pin that keeps the setup slack for it, within 35 ps of
hold at FF whose path rests on 25 ps of clock skew or more gets one hold cell in front of it
(``flow/scan_hold_pad.tcl``), the smallest of ``HB1xp67`` to ``HB4xp67`` (about 12 to 35 ps at
FF) that covers the pin's deficit; the repair itself does not use these cells. The skew is read
from the timing path: its data required time less the capture register's hold time, less the
launch register's early clock arrival. Paths between registers of one branch rest on 18 to 23 ps
by this measure (the derates and the 8 ps hold uncertainty), the ``west`` to ``cfg`` paths on 46
to 51 ps. A ``D`` pin takes a cell only where its setup slack at SS keeps 30 ps after three times
the cell's delay. Run r13's filter read each clock pin's arrival from the pin's own property,
which for a register behind the ``cfg`` gate left out the gate's branch (254.9 ps for 299.1 ps
at FF), so the paths that it was written for were not padded and missed hold by 5.6 ps at
sign-off. On r13's tree database the present filter padded 4,187 pins in its first round and 39
in its second, all six of r13's misses among them (trial t19).

Global routing's repair also splits every signal net of more than 40 loads, a limit set in that
session alone. On run r13 a placement repair buffer's net to 54 loads passed the repair on its
global-route estimates and reached 0.352 ns of slew at its far pins on the extracted wires, and
on the one path that missed setup the 56-load select of the 64-bit output register's mux brought
the AO21x1 at its far end to 123.4 ps at SS, for a 4.2 fF load (read at SS alone on r13's routed
database with its extracted wires). In trial t19 the repair put 244 buffers on 172 nets (102 on 51 in
r13), and no net of more than 40 loads was left of the 121 before. Run r14 showed that the repair chose
BUFx2 cells for the split, and four of them, each on 40 loads, brought their far pins to 0.384 ns
at SS on the extracted wires. Every buffer on a net of more than 24 loads is therefore made at
least a BUFx6f right after that repair (0.198 ns on the same wires). Runs r15 and r16 sized 519
buffers so, and their sign-off found no pin over the slew limit.

After detailed routing, the threshold-voltage repair (``flow/vt_eco.tcl``) swaps flavors on the
extracted wires, which leaves every wire in place: data cells on paths that miss setup at SS go
one flavor faster a round, and cells on paths that miss hold at FF one flavor slower where setup
keeps 4 ps. Where a path still misses setup at SS read alone, as sign-off reads it, its capture
register goes SLVT, or LVT, if every path that the register launches or captures keeps 2 ps of
hold at FF read alone with the test pins free. The SLVT ``SDFHx1`` needs about 15 ps less setup
time at SS than the RVT one, the LVT one about 8 ps less, and each gives a faster clock to output
at FF. This is the one place where a flop leaves RVT. Its sessions read the extracted wires
before the constraints, since the port budgets count from the registers' mean clock arrival as
it stands when the constraints are read.

The leakage recovery (``flow/leakage_eco.tcl``) then gives LVT logic the RVT flavor where setup
at SS has slack to spare, again with every wire in place. Idle power is judged at SS, where LVT
logic gives nine tenths of the standard-cell leakage and an RVT cell leaks about a tenth of its
LVT twin. The stage swaps the cells whose output has at least 150, then 90, then 50 ps of slack
at SS, and gives LVT back to every swapped cell on a path that ends below 15 ps, and to every
swapped cell whose output slew passes 250 ps or whose load breaks a limit. Clock cells, flops and
clock gates keep their flavor. On run r24 it gave 57,783 of 72,991 LVT logic cells RVT and took
the standard-cell leakage at SS from 869.5 to 442.7 uW (report_power with default activity).

The port budgets, drivers and loads are listed in the integration notes. The clock-pin slew is at
most 60 ps at the typical corner. SLVT cells are at most 32% of all cells. RVT
comes first for flops and clock buffers, and LVT is unrestricted.

Port register skew
~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers. A pin register whose clock
arrives late by some amount gives that much of its input paths' time to the outside and takes it
from its output paths, and an early one does the reverse. Each group of pin registers therefore
has a skew budget taken from the port budgets of the mode in which its ports carry data, as a
share of the time that those budgets leave inside the block (the period less the outside share).
The stream groups keep 30 ps, which is 5% of the 600 ps that the ``s_axis`` budgets leave and 6% of
the 500 ps that the ``m_axis`` budgets leave. The scan ports carry data only in the shift mode,
where the tester takes 4.0 ns of the 10 ns period on each side, and 5% of the remaining 6.0 ns
gives 300 ps.

======  ===================  ======  ==============  ============  ===========
Group   Ports carry data in  Period  Port budget     Inside share  Skew budget
======  ===================  ======  ==============  ============  ===========
s_axis  func                 1.0 ns  400 ps          600 ps        30 ps
m_axis  func                 1.0 ns  500 ps          500 ps        30 ps
scan    shift                10 ns   4.0 ns          6.0 ns        300 ps
======  ===================  ======  ==============  ============  ===========

``make check-port-skew`` holds each group to its budget at SS, TT and FF, from the mean arrival
of all registers and from the mean of the pin registers whose ports carry data in the same mode.
In function mode ``scan_in`` is not read and ``scan_out`` shows a register with reset (see
`Scan`_), so the function-mode budgets of the scan ports only bound the timing of those paths,
which sign-off checks. Note that sign-off's clock check applies its own limit to every port
register besides these budgets.
