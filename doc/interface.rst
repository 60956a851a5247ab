lisboa-acq interface
====================

``lisboa_acq`` receives samples and configuration packets from the channelizer on one 128-bit
AXI4-Stream and sends each burst's descriptor, corrected samples and trailer, and any status beat,
to the trellis detector on one 64-bit AXI4-Stream. The host configures the slice and reads its
counters only through these two streams. The function behind the ports, the timing of window
opens, the window length, the coefficient load rule and the datapath arithmetic are in the
specification.

Every port is on ``clk``. Cycle c is the c-th rising edge of ``clk``, and a beat is accepted at
cycle c when ``tvalid`` and ``tready`` are both sampled high at that edge. Bits are numbered from 0
at the least significant end, "signed" means two's complement, and a tick is one step of the slot
counter.

Ports
-----

=================  ===  =====  =====  ==========================================================
Port               Dir  Width  Edge   Function
=================  ===  =====  =====  ==========================================================
``clk``            in   1      south  core clock, 1.0 GHz; 100 MHz in scan shift
``rst_n``          in   1      south  asynchronous reset, active low
``ncr_ref``        in   1      south  27 MHz network clock reference, sampled as data
``s_axis_tvalid``  in   1      west   channelizer stream, beat valid
``s_axis_tready``  out  1      west   channelizer stream, ready; 0 only around a reset
``s_axis_tdata``   in   128    west   eight samples, or a configuration beat
``s_axis_tuser``   in   5      west   [3:0] carrier, [4] 1 for a configuration beat
``s_axis_tlast``   in   1      west   last beat of a configuration packet; ignored on sample beats
``m_axis_tvalid``  out  1      east   detector stream, beat valid
``m_axis_tready``  in   1      east   detector stream, ready
``m_axis_tdata``   out  64     east   descriptor, two corrected samples, trailer or status
``m_axis_tid``     out  4      east   carrier of the beat; on a status beat 0, or 1 if it clears
                                      the counters (release 1.2)
``m_axis_tuser``   out  2      east   beat kind: 0 descriptor, 1 samples, 2 trailer, 3 status
``m_axis_tlast``   out  1      east   1 on a trailer and on a status beat
``scan_en``        in   1      south  scan shift enable
``test_mode``      in   1      south  test mode; bypasses the reset synchronizer
``scan_in``        in   16     south  scan chain inputs, stitched after placement
``scan_out``       out  16     south  scan chain outputs, tied low in the RTL
=================  ===  =====  =====  ==========================================================

Every ``s_axis`` data input and every ``m_axis`` output is registered at the pin. The handshakes
are not: ``s_axis_tvalid`` reaches the ingest registers through a few gates of beat decoding, and
``m_axis_tready`` reaches the output queue's registers through its pop logic, both within the
port budgets of the specification. Both streams follow
AXI4-Stream. Once ``m_axis_tvalid`` is high, the beat and its sidebands stay unchanged until
``m_axis_tready`` is high, except when a reset clears the stream.

Input stream
------------

Sample beats
~~~~~~~~~~~~

A beat with ``s_axis_tuser[4]`` = 0 carries eight samples of carrier ``s_axis_tuser[3:0]``, which
are four symbols at two samples a symbol. Sample 0 is the oldest.

============================  ===================================================
Bits of ``s_axis_tdata``      Field
============================  ===================================================
[16k + 7 : 16k]               I of sample k (k = 0 to 7), 8-bit signed
[16k + 15 : 16k + 8]          Q of sample k, 8-bit signed
============================  ===================================================

A sample beat is written to the burst buffer only while one of its carrier's windows needs words.
Other sample beats are accepted and discarded. A carrier's beats must keep coming at its symbol
rate while one of its windows needs words. A carrier that stops holds every carrier's pass one
until it resumes.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Beats with ``s_axis_tuser[4]`` = 1 form configuration packets, each ended by a beat with
``s_axis_tlast`` = 1. ``s_axis_tuser[3:0]`` of a configuration beat is ignored. Sample beats may
come between the beats of one packet and do not disturb it. The first configuration beat after a
reset, or after a configuration beat with ``s_axis_tlast``, is a header.

=====================  ==========  ==============================================================
Header bits            Field       Value
=====================  ==========  ==============================================================
[15:0]                 marker      must be 0xA5C3
[23:16]                type        1 PLAN, 2 COEF, 3 COUNTER_LOAD, 4 STATUS, 5 STATUS_CLEAR
[31:24]                length      beats after the header: 1 for COEF, 0 for every other type
=====================  ==========  ==============================================================

=============  =========================  ==================================================
Type           Bits                       Field
=============  =========================  ==================================================
PLAN           header [35:32]             carrier
PLAN           header [44:36]             burst length L in symbols, valid from P to 256
PLAN           header [95:64]             start tick T (a slot-counter value)
COEF           header [32 + 8t + 7 :      matched-filter tap h[t] (t = 0 to 7), 8-bit signed
               32 + 8t]
COEF           payload [2k]               1 means r_i[k] = -1, else +1 (k = 0 to P - 1)
COEF           payload [2k + 1]           1 means r_q[k] = -1, else +1
COUNTER_LOAD   header [63:32]             value loaded into the slot counter at the next tick
STATUS                                    no fields
STATUS_CLEAR                              no fields
=============  =========================  ==================================================

Type 5 (STATUS_CLEAR) exists from release 1.2; release 1.1 counts it as a bad packet. Type 0 and
types 6 to 255 are bad.

Every other bit is ignored. The COEF payload is the preamble, whose properties are required under
"Estimator" in the specification.

A header is checked in this order: the marker, the type, the length, a PLAN's L (P to 256), and
the position of ``s_axis_tlast`` (a COEF header must not carry it, every other header must). A
packet is bad when one of these checks fails, when ``s_axis_tlast`` comes before the expected last
beat (truncated), or when the expected last beat has no ``s_axis_tlast`` (too long). A bad packet
is discarded up to and including the beat with ``s_axis_tlast``, is counted once in
``count_bad``, and nothing that it carried takes effect. After a reset inside a packet, the first
configuration beat is taken as a header, so the leftover tail fails the header check and is
counted once.

A good packet takes effect when its last beat has passed the checks:

* PLAN stores an entry (carrier, T, L) in the carrier's plan queue, which holds two entries in time
  order. The entry is refused and counted in ``count_refused_plan`` if it is already late when it
  is stored, if the queue is full, or if the queue holds one entry and ``(T - head T)`` read as
  signed 32-bit is 0 or less. When an entry is late, and when it fires, is specified under "Late
  plan entries" in the specification.
* COEF loads the inactive coefficient set and then makes it the active one, under the rule given
  under "Coefficient loads" in the specification. A COEF header that passes every header check but
  finds a burst in flight bound to the inactive set is refused. The packet is then dropped up to
  its ``s_axis_tlast`` and is counted once, in ``count_refused_coef``. A COEF header that fails a
  check is bad, and counts in ``count_bad`` even while the inactive set is in use.
* COUNTER_LOAD sets a pending load. At the next tick the slot counter takes the value instead of
  counting up. A header accepted at edge e or earlier, where e is the first edge that samples
  ``ncr_ref`` high, is taken at that step. A header accepted later waits for the next step.
* STATUS requests one status beat on ``m_axis``. Up to 15 requests can wait for the output
  register, and a request beyond them is lost.
* STATUS_CLEAR requests one status beat as STATUS does, and the four 12-bit counters restart
  from zero once that beat is loaded into the output register (see "Counter clear"). The beat
  carries ``m_axis_tid`` = 1. STATUS and STATUS_CLEAR requests wait in the same queue of 15, in
  the order in which their headers were accepted, and each is answered with its own beat.

Output stream
-------------

Each burst leaves as one descriptor, L sample beats (one for each symbol, n0 to n0 + L - 1) and one
trailer, in that order, all with ``m_axis_tid`` set to the carrier. A status beat goes out as soon
as the output register is free, ahead of beats already queued, so it can fall between any two
beats, also inside a burst. You tell it from a burst beat of carrier 0 by ``m_axis_tuser`` = 3.
It carries the counters as they stand in the cycle in which it is loaded into the output register.

==========  ================  ==============  ================
Beat        ``m_axis_tuser``  ``m_axis_tid``  ``m_axis_tlast``
==========  ================  ==============  ================
Descriptor  0                 carrier         0
Samples     1                 carrier         0
Trailer     2                 carrier         1
Status      3                 0               1
Clearing    3                 1               1
==========  ================  ==============  ================

A clearing beat has the fields of a status beat. Since a lost request leaves no beat, the
``m_axis_tid`` of each status beat tells you which counts were cleared.

===========  =========  =======================================================================
Beat         Bits       Field
===========  =========  =======================================================================
Descriptor   [15:0]     window-open tick T, bits 15:0
Descriptor   [31:16]    theta_end, end-of-preamble phase (2\ :sup:`16` is one turn)
Descriptor   [47:32]    delta = theta2 - theta1, signed
Descriptor   [59:48]    amp
Descriptor   [63:60]    windows of this carrier dropped since the close event of its previous
                        burst that went out, saturating at 15
Samples      [15:0]     I of y'[2n + p], the 14-bit value sign-extended to 16 bits
Samples      [31:16]    Q of y'[2n + p]
Samples      [47:32]    I of y'[2n + p + 1]
Samples      [63:48]    Q of y'[2n + p + 1]
Trailer      [19:0]     C_i, pass-two preamble correlation, signed
Trailer      [39:20]    C_q, signed
Trailer      [47:40]    n0, the peak offset
Trailer      [48]       p, the timing phase
Trailer      [49]       coefficient set of the burst
Trailer      [57:50]    L - 1
Trailer      [63:58]    0
Status       [11:0]     ``count_bad``
Status       [23:12]    ``count_refused_plan``
Status       [35:24]    ``count_refused_coef``
Status       [47:36]    ``count_dropped``
Status       [63:48]    slot counter bits 15:0 when the status beat is sent
===========  =========  =======================================================================

Counters
--------

=======================  =====  ===============================================================
Counter                  Width  Counts
=======================  =====  ===============================================================
``count_bad``            12     bad configuration packets
``count_refused_plan``   12     PLAN entries refused when stored, and entries popped late at a
                                tick
``count_refused_coef``   12     well-formed COEF headers refused because a burst in flight
                                was bound to the inactive set
``count_dropped``        12     windows dropped, because the carrier already had two bursts in
                                flight or because the write guard stopped a write
Drop count               4      the same drops for one carrier, reported in its next descriptor
Slot counter             32     ticks of ``ncr_ref``, or the value of a COUNTER_LOAD
=======================  =====  ===============================================================

The four 12-bit counters saturate at 4,095. A reset clears them, and a STATUS_CLEAR packet
restarts them. Every event is counted, also when several fall in the same cycle (for example late
entries of several carriers at one tick). Each carrier's drop count saturates at 15 and is not
touched by STATUS_CLEAR. A close event carries the count gathered since that
carrier's previous close event and then clears it, and the descriptor of that burst reports it.
When the write guard drops that burst after its close event, the count that the event carried
returns to the carrier, with the dropped burst added, so every drop reaches the next descriptor
that goes out. The slot counter wraps modulo 2\ :sup:`32`.

Counter clear
~~~~~~~~~~~~~

A clearing beat splits each counter's events into two intervals without losing or repeating one,
also when the counter is saturated. Let r be the edge at which the clearing beat is loaded into
the output register (``m_axis_tvalid`` is high with the beat after edge r).

=========================================  ==================================================
Event                                      Counted in
=========================================  ==================================================
reaches its counter at edge r - 1 or       the clearing beat, as a status beat loaded at
earlier                                    edge r would carry it
reaches its counter at edge r or later     the new interval, which starts from zero
=========================================  ==================================================

After edge r + 1 each counter holds exactly the events that reached it at edges r and r + 1,
however many there were and whatever the counter held before. No status beat is loaded at edge
r + 1. The next status beat, of either type, can be loaded at edge r + 2 and carries the new
interval's counts.

With the output register free and no request waiting, a STATUS or STATUS_CLEAR header accepted at
edge a loads its beat at edge a + 3, so for a clear r = a + 3. Each event reaches its counter at
these edges:

=========================================  =========================  ==========================
Event                                      Counter                    Edge
=========================================  =========================  ==========================
bad packet                                 ``count_bad``              b + 1, where b accepts the
                                                                      beat that fails its check
PLAN entry refused when stored             ``count_refused_plan``     a + 4
entry popped late                          ``count_refused_plan``     E0 + 7 of its step
refused COEF header                        ``count_refused_coef``     a + 1
window dropped at its open                 ``count_dropped``          E0 + 7
window dropped by the write guard          ``count_dropped``          b + 3, where b accepts the
                                                                      refused beat
=========================================  =========================  ==========================

Here a is the edge that accepts the header's last beat and E0 the first edge that samples
``ncr_ref`` high for the step. Two clearing requests in a row give
beats at edges r and r + 2, and two STATUS requests in a row still give beats at consecutive
edges.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Resource
     - Requests that meet
     - Outcome
   * - SRAM bank
     - a write and a read in one cycle
     - The write is done and the read waits. A read and a write never reach one bank in the same
       cycle.
   * - SRAM slot of a carrier
     - a write of word n while an older burst of the carrier still needs word n - 128
     - The word is not written and the carrier's write count does not advance. The newest window is
       dropped and counted. If its close event was sent, its pass-one job is discarded before it
       starts.
   * - Carrier region
     - a read of a word not yet written
     - Never requested. The segment yields and resumes when the write count reaches the yield word
       plus 8 or the burst's last needed word is written.
   * - Bursts of a carrier
     - a window open while two bursts of the carrier are in flight
     - The new window is dropped and counted. Let r be the edge that loads the older burst's
       trailer into the output register. With ``m_axis_tready`` high and no other beat queued, a
       third window whose compare edge (E0 + 4) is r - 1 or later is served, and one at r - 2 or
       earlier is dropped. When ``m_axis_tready`` holds the trailer back, the burst retires
       earlier, once its trailer is queued for the output register, so a window at r - 1 or later
       is always served.
   * - Words of a carrier
     - two open windows of one carrier (back-to-back late bursts)
     - Both take the same beats, each from its own start word.
   * - Plan queue of a carrier
     - a third entry, or an entry not later than the one queued
     - The entry is refused and counted.
   * - Plan queues at one tick
     - the heads of several carriers due
     - Every one fires, or is dropped as late, at the same tick.
   * - Plan queue and a tick
     - a PLAN packet stored near a tick
     - A header accepted at edge a is judged against the counter just before edge a + 2 and
       joins the queue at edge a + 3. The queue's fill and head are read as they stand after edge
       a + 2, so a head that leaves at edge a + 3 still counts. A head that fires or is popped
       late leaves at edge E0 + 6 of its step. The entry is compared at a step if the counter
       takes the step's value at edge a + 3 or later ("Late plan entries" in the specification).
   * - Slot counter
     - a COUNTER_LOAD pending at a tick
     - The counter takes the loaded value, and the plan compares against it.
   * - Slot counter
     - two COUNTER_LOAD packets before one tick
     - The later value replaces the earlier.
   * - Coefficient sets
     - a COEF header while a burst in flight is bound to the inactive set
     - A header that passes every check is refused and counted in ``count_refused_coef``. A header
       that fails a check is bad and counted in ``count_bad``.
   * - Coefficient sets
     - a window open while a COEF packet loads
     - The window binds to the active set, which the packet does not touch.
   * - Coefficient sets
     - a window open in the same cycle as the active set switches
     - The window may bind to either set. The host keeps COEF packets clear of start ticks, as
       given under "Coefficient loads" in the specification.
   * - Datapath
     - the head of the pass-one queue and ready pass-two segments
     - The head runs first if its carrier has no pass two pending or running. Otherwise pass-two
       segments run, and no other pass one overtakes the head.
   * - Datapath
     - ready pass-two segments of several carriers
     - The order is free.
   * - Context of a carrier
     - the carrier's next pass one and its previous pass two
     - The pass one waits until the pass two has ended.
   * - ``m_axis``
     - beats of several carriers
     - They may interleave, and the order between carriers is free. One carrier's bursts never
       interleave, and each burst's beats stay in order.
   * - ``m_axis``
     - a status beat and burst beats
     - The status beat goes out when the output register is free, ahead of queued burst beats.
       Its order against burst beats is free.
   * - Status request queue
     - STATUS and STATUS_CLEAR requests
     - They are answered in the order in which their headers were accepted, each with its own
       type. A request that finds 15 waiting is lost.
   * - Status request queue
     - a request and a sent beat in the same cycle, with 15 waiting
     - The beat leaves the queue and the request takes its place, so no request is lost. A header
       accepted at edge a requests in the cycle before edge a + 2. With 15 waiting, it is kept when
       a beat is loaded at edge a + 2 or earlier, and lost otherwise.
   * - Counters
     - an event and a STATUS_CLEAR
     - The event is in exactly one interval, given by the edge at which it reaches its counter
       (see "Counter clear").
   * - ``m_axis``
     - a status request waiting when a clearing beat is loaded
     - Its beat is loaded two edges after the clearing beat, not one.
   * - ``m_axis``
     - ``m_axis_tready`` low
     - The reader stops issuing pairs. No beat is lost, and the datapath never stalls inside.
   * - ``s_axis``
     - sample beats between the beats of a configuration packet
     - Both are taken, and the packet goes on with its next configuration beat.

Reset
-----

``rst_n`` resets the whole slice, which has one clock domain. The edges at which
``s_axis_tready`` falls and rises around a reset, in function and with ``test_mode`` high, and the
beats that a reset discards, are given under "Reset pipeline" in the specification. A step of
the slot counter counts if the counter would take its value at edge f4 or later (f2 with
``test_mode`` high), also when ``ncr_ref`` was first sampled high while the internal reset was
still asserted. An earlier step is lost.

A reset clears:

* the plan entries, the slot counter (to 0) and any pending counter load,
* both coefficient sets (to all zeros) and the active set (to set 0),
* every window, burst, job and context, and the output FIFO,
* ``m_axis_tvalid``,
* the configuration parser, so that the next configuration beat is taken as a header,
* every counter, and every waiting STATUS and STATUS_CLEAR request, which then gets no beat.

After a reset you reload the slot counter with a COUNTER_LOAD packet, then the coefficients and
the plan. The descriptor's window-open tick lets you check that the slice follows network time
again.
