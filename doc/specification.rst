lisboa-acq specification
========================

lisboa-acq is the burst acquisition slice of a multi-carrier satellite hub receiver. It takes
baseband samples of 16 return-link carriers of quaternary CPM bursts from the channelizer, keeps
each carrier's bursts in eight SRAMs, and finds every burst's preamble with one datapath that serves
all carriers. For each burst it estimates timing offset and phase, frequency, carrier phase and
amplitude, and then sends the burst's corrected matched-filter samples with a descriptor to the
trellis detector. The hub ASIC carries eight of these slices. The block is flat, in ASAP7, on one
core clock of 1.0 GHz, with about 48,000 standard cells and eight ``fakeram_256x128`` macros.

The ports, packet formats, output beats and counters are specified in the interface specification,
and the clock, reset, pin and power hand-off in the integration notes. The faults found in review of
this plan and their fixes are listed in the design review.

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
count travels in the carrier's next descriptor.

Rates and sizes
~~~~~~~~~~~~~~~

==========================  ===================================  ===============================
Quantity                    Value                                Derivation
==========================  ===================================  ===============================
Carriers, symbol rate       16, up to 31 Msymbol/s each
Aggregate sample rate       992 Msample/s                        16 x 31 Msymbol/s x 2
Input beats                 124 per us, one per 8.06 cycles      8 samples a beat
Burst length L              P to 256 symbols
Correlator span P           32 (``CORR_SPAN``), 24 to 48         a multiple of 4 in that range
Words per burst N(L)        ceil((L + 28) / 4), 71 at L = 256    a word is one 128-bit beat
Carrier region              128 words, two bursts                2,048 words / 16 carriers
Datapath rate               one symbol a cycle
Cycles per offered symbol   2.016 at full rate                   1,000 MHz / (16 x 31 MHz)
Slot of a 256-symbol burst  8,258 cycles                         256 / 31 MHz
Slot counter tick           37.04 cycles                         1,000 MHz / 27 MHz
==========================  ===================================  ===============================

Units and pipeline
------------------

Each unit is one module in its own file. The clock branch is the root clock gate that clocks the
unit's registers (``on`` is the ungated branch). Cell estimates are synthesized cells at P = 32 with
scan flops, before clock tree and hold buffers.

.. list-table::
   :header-rows: 1
   :widths: 16 60 10 10

   * - Unit
     - Function
     - Branch
     - Cells
   * - ``acq_ingest``
     - Stream slave and pin registers. It splits configuration beats from sample beats.
     - on
     - 1,000
   * - ``acq_config``
     - Configuration decoder (header marker, types, length and range checks, drop and count of bad
       packets) and the two coefficient sets.
     - on, cfg
     - 3,000
   * - ``acq_plan``
     - ``ncr_ref`` synchronizer, loadable 32-bit slot counter, plan queues of two entries for each
       carrier, modular compare.
     - on
     - 2,500
   * - ``acq_buffer``
     - Write counts, window records, close and abort events, write guard, bank arbitration,
       falling-edge SRAM input registers, eight ``acq_sram`` banks, 8:1 read mux and read register.
     - on, wr
     - 4,000
   * - ``acq_sched``
     - Pass-one queue, segment scheduling, per-carrier context (estimates, coefficient set, read
       position, pass-two correlation), floor and retire to the buffer.
     - on
     - 4,500
   * - ``acq_reader``
     - Word requests for the running segment, prefetch, unpacking to one sample pair a cycle, NCO
       phase of each pair, output credits.
     - dp
     - 1,500
   * - ``acq_nco``, ``acq_derotator``
     - 24-bit phase accumulator stepping twice a cycle, sine and cosine table, two complex
       multipliers.
     - dp
     - 4,000
   * - ``acq_mf``
     - Matched filter with 8 loaded taps, two outputs a cycle.
     - dp
     - 5,000
   * - ``acq_corr``
     - Sliding correlator over both timing phases with P reference taps, half-preamble sums S1 and
       S2, power sums E and O.
     - dp
     - 18,000
   * - ``acq_peak``
     - Metric and peak search over the window's offsets and phases.
     - dp
     - 1,500
   * - ``acq_estimator``
     - CORDIC angles, frequency, end-of-preamble phase, pass-two start phase and step, amplitude.
     - dp
     - 3,000
   * - ``acq_output``
     - Descriptor, sample, trailer and status beats, output FIFO and the ``m_axis`` pin registers.
     - dp, on
     - 2,500
   * - ``acq_sram``, ``acq_clock_gate``, ``acq_sync``, ``acq_reset_sync``
     - Wrappers of ``fakeram_256x128``, ``ICGx1_ASAP7_75t_R``, the three-flop synchronizer and the
       reset synchronizer.
     -
     -
   * - ``lisboa_acq``
     - Top level with the root clock gates, the reset pipeline and the scan ports.
     - on
     -

The datapath is pipelined for the clock as follows. Each stage boundary is a register.

======================================================  =========================================
Step                                                    Stages
======================================================  =========================================
Read grant to read register (falling-edge SRAM inputs)  2
Read mux and unpack                                     1
Each complex multiplier of the derotator                2
Each correlator adder tree                              2
Metric squares                                          2
CORDIC                                                  3 iterations a stage
======================================================  =========================================

Every delay line in the datapath shifts only on a valid pair, so bubbles can appear anywhere. The
fixed latency from a pair to its output symbol is ``DP_LATENCY`` in ``acq_pkg``, which the reader
uses for its output credits. The reader sends a pair only when the output FIFO has room for every
beat that the pairs in flight can still produce, plus a descriptor and a trailer, so
``m_axis_tready`` never stalls the pipeline.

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
word is not written and the newest window is dropped and counted. If its close event was already
sent, the buffer sends an abort event and the scheduler discards the queued pass-one job. The
scheduler's floor is the start word S until pass two starts, and then the word that holds the first
sample of the next resume. A burst never trips the guard with its own words, since it spans at most
71 words.

The kit's behavioural model of ``fakeram_256x128`` ORs each write into the old word. The testbench
and every gate-level run therefore use the project's plain-write model (``tb/fakeram_256x128.v``),
which otherwise behaves as the kit's. A write replaces the word, a read returns the old word at the
same edge, and the read word becomes unknown after an edge with ``ce_in`` low.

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
pair k then yields symbol ``n_next + k - 4``. A segment yields when its next word is not yet
written and resumes when the carrier's write count reaches the yield word plus 8, or the burst's
last needed word (the one holding sample ``2 (n0 + L - 1) + p + 1``) is written. A burst retires
when its trailer has been handed to the output unit.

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

Three root clock gates (``acq_clock_gate``, an ``ICGx1_ASAP7_75t_R`` with its ``SE`` on
``scan_en``) sit next to the clock root. Each gated branch gets its own tree below its gate. The
internal reset is ORed into the enable of every clock gate, root and inferred, because a
synchronous reset behind a closed gate never acts.

======  =================================================  =========================================
Gate    Registers                                          Enable
======  =================================================  =========================================
dp      reader, NCO, derotator, matched filter,            a segment active, pairs in flight,
        correlator, peak, estimator, output FIFO           estimator busy or output FIFO not empty
wr      falling-edge SRAM input registers, read register   a write or read in the next cycle,
                                                           computed one cycle early
cfg     the two coefficient sets                           a coefficient beat being stored
======  =================================================  =========================================

The ungated branch clocks ingest, plan, the configuration parser, buffer control, the scheduler,
every pin register and the reset pipeline. All stream pin registers sit on this one branch, so
both port groups see one clock arrival. The SRAM clock pins are moved to the register tree after
clock tree synthesis, and the macros' ``ce_in`` is low except on an access and while ``scan_en``
is high.

Idle means that the channelizer stream runs at full rate with noise-like samples and no plan entry
is active. Only the ungated branch then toggles, so idle standard-cell power is estimated at 5 to
7% of the workload's, against the specification's 15%. Both are taken at the typical corner, which
is also sign-off's power corner.

Datapath registers have no reset. Control state and every valid and ready bit have a synchronous
reset, because ASAP7 scan flops have no asynchronous reset. The reset pipeline is specified under
`Design rules settled by review`_, and what a reset clears in the interface specification.

Datapath arithmetic
-------------------

The reference model and the RTL agree bit for bit on the arithmetic below. ``>>>`` is an
arithmetic (floor) shift, ``>>`` a logical shift, "signed" means two's complement, and every phase
wraps modulo its width. The derived constants depend on P only.

==  ==  ===  ==========  =======  =====  =========
P   W   NW1  OFFSET_MAX  K_STEP   K_AMP  START_MUL
==  ==  ===  ==========  =======  =====  =========
24  52  13   28          699051   2731   40
32  60  15   28          524288   2048   52
48  76  19   28          349525   1365   76
==  ==  ===  ==========  =======  =====  =========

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

Metric and peak
~~~~~~~~~~~~~~~

In pass one, with ``s = S >>> 4`` per component (15-bit), the metric is
``M = s1i^2 + s1q^2 + s2i^2 + s2q^2`` (30-bit unsigned). The candidates are the offsets
``n0 = n_old`` from 4 to W - P in ascending order, lane 0 before lane 1 at each offset. The first
candidate is always taken, and a later one replaces the best only when its M is strictly greater.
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

Pass-two correlation
~~~~~~~~~~~~~~~~~~~~

The trailer carries ``C = S1' + S2'`` (20-bit signed components) of lane 0 over the pass-two
outputs ``y'[n0 .. n0 + P - 1]``, taken at pair k = P + 3 of the first pass-two segment. Lane 0
holds the on-time samples because pass-two pairs start at sample 2n + p.

Design rules settled by review
------------------------------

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
internal synchronous reset is ``rst = ~reset_stage_b``. ``s_axis_tready`` is a plain register
loaded with ``reset_stage_a & reset_stage_b``. No output is gated asynchronously, so no
asynchronous path reaches a port.

If ``rst_n`` falls between edges e0 - 1 and e0, ``s_axis_tready`` is still 1 up to and including
edge e1 and 0 after it. The beats accepted at e0 and e1 enter logic that is not yet in reset, and
the reset discards them. ``rst`` is active after e1, so every register with a reset is cleared at
e2. If ``rst_n`` rises between edges f0 - 1 and f0, the synchronizer output is 1 after f1,
``reset_stage_a`` after f2 and ``reset_stage_b`` after f3, when ``rst`` ends. ``s_axis_tready``
is 1 after f4, so the first beat can be accepted at edge f5. No port accepts a transfer while the
logic behind it is in reset.

Coefficient loads
~~~~~~~~~~~~~~~~~

Each burst is bound to the coefficient set that is active when its window opens, and keeps it
until it retires. A coefficient packet loads the inactive set. At its header the packet is refused
and counted if any burst in flight is bound to the inactive set. Otherwise its taps are written
into the inactive set as they arrive, and that set becomes active only when the packet has passed
every check. A packet that fails leaves the active set unchanged. The inactive set can then hold
partial taps, which no burst uses. The host waits one slot between coefficient loads.

Late plan entries
~~~~~~~~~~~~~~~~~

A plan entry is refused and counted when it is stored if ``(T - counter)``, read as a signed 32-bit
value, is 0 or less. At every counter step, including a load, each carrier's head entry is compared
with the new counter value as ``d = (T - counter)`` read as signed 32-bit. At d = 0 the entry fires
and is popped. At d < 0 it is late, popped and counted, however few ticks late it is, so it never
opens a misplaced window. The second entry becomes the head and is compared from the next step on.
The 32-bit counter wraps every 159 s, and the modular compare makes the wrap harmless.

Power grid and bump array
-------------------------

The specification's limit is a static drop of 3% at 1.25 times the power-virus power. Static drop
is linear in current, so the limit is 2.4% of 0.7 V (16.8 mV) at the power-virus power, on VDD
and on VSS alike.

Bumps on a 50 um array over the block are the only feeds. VDD and VSS alternate in both
directions, and each bump feeds the M9 straps under its 16 um pad. Measured from the core's
lower-left corner, the columns lie at x = 6, 56, 106, 156 and 206 um and the rows at y = 8, 58, 108
and 158 um. VDD takes the positions whose column and row indices add up to an even number. The
rows at 108 and 158 um lie over the SRAM row. Every point of the core lies within 35 um of a bump,
and within 57 um of a bump of each net.

===  ============================================  ============================================
Row  VDD bumps (x, y in um)                        VSS bumps (x, y in um)
===  ============================================  ============================================
0    (6, 8), (106, 8), (206, 8)                    (56, 8), (156, 8)
1    (56, 58), (156, 58)                           (6, 58), (106, 58), (206, 58)
2    (6, 108), (106, 108), (206, 108)              (56, 108), (156, 108)
3    (56, 158), (156, 158)                         (6, 158), (106, 158), (206, 158)
===  ============================================  ============================================

==========  ==========  ===============================  ====================================
Layer       Direction   Straps                           Connection to the layer below
==========  ==========  ===============================  ====================================
M9          vertical    1.6 um wide at 1.0 um spacing,   V8 at every crossing with M8 (the
                        VDD and VSS alternating          bumps feed M9 from above)
M8          horizontal  as M9                            V7 at every crossing with M7
M7          vertical    0.288 um, each net every         V6 at every crossing with M6
                        4.32 um (2.16 um over the
                        correlator)
M6          horizontal  0.288 um, each net every         V5 at every crossing with M5
                        4.32 um
M5          vertical    0.12 um, each net every 2.16 um  V4 to the macros' M4 pins, and
                        (1.08 um over the SRAM row and   stacks of V4 to V1 to the rails
                        the correlator)
M1, M2      horizontal  rails of the cell rows, 0.018    V1 between them
                        um
==========  ==========  ===============================  ====================================

M8 and M9 carry power alone. Their straps are 1.6 um wide at 1.0 um spacing, because the kit's DRC
deck asks 1 um of spacing beside every M8 or M9 edge longer than 1 um (rules M8.S.8 and M9.S.8),
whatever the width. Narrow straps at the technology LEF's 0.04 um spacing therefore fail the deck.
The M5 to M7 straps are denser over the SRAM row, where they reach the macros' M4 pins, and over
the correlator. Vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 one
of 0.114 um, to keep the deck's via spacing.

IR budget
~~~~~~~~~

The split of the 16.8 mV between the levels of the grid is derived from a resistive model of the
bump array and grid, ``scripts/ir_budget.py``. You run it with ``FLOW_HOME`` set to the installed
flow. It reads the wire and via resistances of M1 to M7 and V1 to V8 from the platform's
``setRC.tcl`` (the technology LEF states no ``RESISTANCE``), converts them to sheet resistance at
each layer's minimum width, and takes 0.4 ohm/sq for M8 and M9, as sign-off does. The platform
gives M8 and M9 no resistance, and the flow's own ``set_layer_rc`` of 8.4 and 8.9 ohm/um at
0.04 um (0.34 and 0.36 ohm/sq) would read lower.

The model rests on this power-virus estimate, at 0.7 V and 1 GHz:

* Standard cells draw 32.8 mW. The estimate assumes 48,000 cells of which 10,400 are flops. Each
  flop costs 2.0 fJ of clock energy a cycle (about 0.75 fJ of clock-pin energy in the typical
  Liberty of ``SDFHx1``, its 0.48 fF pin and its share of the tree), and every cell toggles 0.25
  times a cycle at 1.0 fJ a toggle. Across the logic strip the density follows the unit order
  west to east, with the control units at 0.7, the datapath at 1.0 and the correlator at 1.3
  times the mean.
* The eight SRAMs draw 6 mW each, 48 mW in all, spread over their footprints.
* The total is 80.8 mW, or 115.4 mA.

The script solves M8 and M9 together as a sheet on a 1 um mesh, with each net's share of the
layers (30.8%) giving 1.30 ohm/sq in each direction and the bump pads held at the bump's
potential, once for VDD and once for VSS. It checks the current balance of each solution. V8 adds
0.005 mV and is left out. M5 to M7 and the layers below are modelled locally in each region, as
strap segments loaded along their length between the crossings that feed them, plus the vias at
each crossing. Below M5 a cell's current runs along the M1 rail to a stack of one cut on each of V1
to V4, and a macro's current runs from its M4 pins through V4.

The run of ``python3 scripts/ir_budget.py`` gave:

==========================  =============  ===========  =============
Level                       Modelled drop  Where        Budget
==========================  =============  ===========  =============
M8 and M9                   5.07 mV        VDD at the   14.9 mV
                                           SRAM row's
                                           top edge
M5 to M7                    0.37 mV        SRAM row     1.0 mV
M4 and below (rails, V1     0.26 mV        datapath     0.7 mV
to V4, macro pins)                         strip
Sum                         5.70 mV                     16.6 mV
==========================  =============  ===========  =============

The worst single point, with the local drops of its own region added, reads 5.46 mV. The margin to
16.8 mV is divided in proportion to each level's modelled drop and rounded down to 0.1 mV, so the
budgets add up to 16.6 mV and each level keeps the same relative margin. The model is an
estimate. The IR check at sign-off, with the bumps as sources and the workload run's activity,
decides. The script is rerun when the die is fixed at RTL freeze, and the bump offsets then follow
the same rule (a row over the SRAM row, every bump centre inside the core).

Scan
----

The design uses full scan with mux-D flops in 16 chains of about 650 flops each, shifted at 100 MHz
in the shift mode. ``SDFH`` flops (whose QN output makes the chains invert) serve the rising edge,
and ``SDFL`` flops serve the 208 falling-edge SRAM input registers (one 128-bit write-data register
for all banks, and for each bank an 8-bit address, a write enable and a chip enable). The
falling-edge flops lead their chains, so no lockup latch is needed. The flops of ``acq_sync``,
``acq_reset_sync`` and the reset pipeline are not scanned, and no chain ends on a synchronizer's
first stage. Clock gates take ``scan_en`` on their test enable, and the SRAM enables are held low
while ``scan_en`` is high. The scan ports stand in the RTL with ``scan_out`` tied low, and the
chains are stitched by script after placement.

Floorplan
---------

The floorplan follows the data flow from the west edge to the east edge.

================  =================================================================================
Item              Plan
================  =================================================================================
Core              about 212 x 163 um (width to height 1.3), derived below, fixed at RTL freeze
SRAM row          Along the north edge, flush with the core's top and centred in x, 189.76 x 84 um.
                  Four facing pairs, the west macro of each pair in R180 and the east one in MX,
                  so that both pin edges face a 14 um channel and the clock, address and control
                  pins sit at the south end, next to the logic. The pairs abut back to back.
Macro x origins   11.12, 41.84, 58.56, 89.28, 106.00, 136.72, 153.44, 184.16 um (banks 0 to 7,
                  rounded to the placement grid by the floorplan script)
Logic strip       Below the row, about 212 x 79 um. From west to east it holds ingest,
                  configuration, plan and the write side, then the reader and read mux under the
                  channel mouths, the derotator and matched filter, the correlator in the centre
                  east, the estimator, and the output at the east edge.
Pins              ``s_axis_*`` (136) on the west edge beside the logic strip, ``m_axis_*`` (73) on
                  the east edge beside the logic strip, the other 37 on the south edge with ``clk``
                  at the centre
Routing           signals on M1 to M7 (M5 to M7 over the macros), power alone on M8 and M9
================  =================================================================================

Sizes and margins
-----------------

Cell budget
~~~~~~~~~~~

The unit estimates add up to 1,000 + 3,000 + 2,500 + 4,000 + 4,500 + 1,500 + 4,000 + 5,000 +
18,000 + 1,500 + 3,000 + 2,500 = 50,500 cells at P = 32, of which about 10,400 are flops (16 scan
chains of about 650). The correlator is the only unit that scales with P, at about
18,000 / 32 = 560 cells for each reference tap, so each step of 4 in P moves the total by about
2,250 cells. At the first synthesis ``CORR_SPAN`` is set, among the multiples of 4 from 24 to 48,
to the value whose cell count comes nearest 48,000 (P = 28 by this estimate). The specification's
ceiling is 96,000 cells.

Die size
~~~~~~~~

The cell area is a placeholder of about 7,000 um\ :sup:`2` until the first synthesis measures it,
and it will then be replaced by the measured area. The SRAM area is
8 x 16.72 x 84 = 11,236 um\ :sup:`2`. At 53% utilization the core area is
(7,000 + 11,236) / 0.53 = 34,407 um\ :sup:`2`. With a width to height ratio of 1.3 the height is
sqrt(34,407 / 1.3) = 162.7 um and the width 211.5 um, rounded up to 212 x 163 um. That core holds
the SRAM row (8 x 16.72 + 4 x 14 = 189.76 um wide, 84 um tall) and leaves a logic strip of
212 x 79 um. The utilization is then 18,236 / 34,556 = 52.8%.

Latency
~~~~~~~

Latency counts from the edge at which the window's closing beat (its NW1-th word) is accepted at
the pins to the first cycle in which the burst's first sample beat is valid on ``m_axis``, with no
other burst queued and ``m_axis_tready`` high. The specification's limit is 128 cycles.

===========================================================================  ======  ======
Step                                                                         P = 32  P = 48
===========================================================================  ======  ======
Close event to job start                                                     2       2
Pass-one read, one pair a cycle for W symbols                                60      76
SRAM, mux and unpack                                                         3       3
Derotator, matched filter, correlator, metric and peak                       13      13
Estimator                                                                    14      14
Pass-two start: context load, SRAM, unpack, 4 lead symbols, derotator and    15      15
matched filter
Descriptor beat and output register                                          2       2
Total                                                                        109     125
===========================================================================  ======  ======

A bank conflict on the first read adds one cycle, which still leaves 2 cycles of margin at
P = 48. These are planned figures, and ``test=latency`` measures the worst of its isolated
bursts (``FIGURE latency_cycles``).

Datapath load and the short-burst envelope
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A burst of L symbols costs the datapath W cycles of pass one, L + 4 cycles of pass two (4 lead
symbols), 4 cycles for each resume, and about 12 cycles for its two segment starts (scheduling, the
first read and unpack), that is ``L + P + 44 + 4r`` cycles when P is a multiple of 4. The
estimator runs beside the next job and costs nothing here. Pass two resumes at most
r = ceil((N(L) - NW1) / 8) times, which assumes that it starts as soon as pass one ends. With all
16 carriers at 31 Msymbol/s, each burst must be served within 2.016 L cycles.

==========================================================  ==============  ==============
Case                                                        P = 32          P = 48
==========================================================  ==============  ==============
Full-length burst (L = 256, r = 7)                          360 cycles      376 cycles
16 aligned full-length bursts in one 8,258-cycle slot       5,760 (70%)     6,016 (73%)
Shortest L served on every carrier at full rate             83 symbols      99 symbols
Load with L = 96 bursts on every carrier (r = 2)            180 of 193.5,   196 of 193.5,
                                                            93%             101%
==========================================================  ==============  ==============

At P = 32 the slice therefore keeps up with every carrier at full rate for bursts of 83 symbols or
more. Shorter bursts are served while the average load allows. Beyond it, windows are dropped and
counted, never corrupted. The ``short_bursts`` run (L = 96 on all 16 carriers) lies inside this
envelope for P up to 44.

``test=workload`` prints ``FIGURE throughput_msym_s``, which is 31 Msymbol/s times the number of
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

The port budgets, drivers, loads and the allowed port skew are listed in the integration notes. The
clock-pin slew is at most 60 ps at the typical corner. SLVT cells are at most 32% of all cells. RVT
comes first for flops and clock buffers, and LVT is unrestricted.
