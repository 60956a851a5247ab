Design review
=============

The plan was reviewed before design work against the requirements alone. Concrete cases were
worked through it in three reads, one for each kind of failure (ordinary operation; limits, errors
and mode changes; budgets), and one more read across all kinds. A second review followed once the
interface and arithmetic were detailed, G1 came to light when the power grid was checked against
the kit's DRC deck, and N1 while the reference model was built. Every fault below was shown with
its failing case, and the plan was changed as given. The fixes are stated in the specification and
the interface specification. The runs named are those of the testbench (``+test=NAME``), whose
content is listed in the verification plan, and the scripts are the project's own checks.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The kit's ``fakeram_256x128`` model ORs each write into the old word. Writing I = 0xC3 over
       an old 0x3C reads back 0xFF, so every reused word is corrupted, and a first read is unknown.
     - high
     - The testbench and gate-level runs use the project's own plain-write model, equal to the
       kit's otherwise.
     - smoke (carrier 0 writes 134 words, and its last burst rereads rewritten words), workload
       (two full-length bursts on every carrier)
   * - O2
     - The window counted from the first beat after the start tick, which lands anywhere in a
       4-symbol span. An on-time burst sat at offset -3 and a 16-symbol-late one at 19, and the
       filter's look-ahead for the last offsets was never read.
     - high
     - Pass one reads a window that covers the lead, the timing uncertainty and the beat phase, and
       closes with the beat that completes the last offset (extended again under R1).
     - window_edges (on time and 16 symbols late at each of the eight beat phases)
   * - O3
     - With 16 aligned bursts the estimator loaded the one NCO for carrier 14 while carrier 0's pass
       two ran, which then used carrier 14's phase, step and descriptor, and its pass-two
       correlation was overwritten before its trailer.
     - high
     - Each carrier has a context written by the estimator. Pass two loads the NCO from it at its
       start and at every resume, and pass one runs with the NCO at zero.
     - workload (every burst of two aligned slots checked bit-exact)
   * - O4
     - The throughput figure was counted from the first to the last input beat. A correct design
       read 488.8 Msymbol/s for one aligned slot, against a limit of 496.
     - medium
     - The figure counts the carriers offered bursts at 31 Msymbol/s each and the fraction of
       offered bursts delivered complete and bit-exact.
     - workload (``FIGURE throughput_msym_s``)
   * - O5
     - E\ :sup:`2` + O\ :sup:`2` summed over P symbols grows with P, so the amplitude read 170 for
       A = 30 at P = 32, and another value at each span.
     - medium
     - The amplitude divides the summed powers by P, and the specification states the signal and
       gain that it refers to, and why the phase is extrapolated by P/4.
     - freq_offset (amp against the ideal value for a known input level)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Back-to-back bursts 16 symbols late on one carrier share words. Either the second window was
       refused (half the bursts lost, 248 Msymbol/s) or its pass one overwrote the carrier's single
       context before the first pass two ended.
     - high
     - Overwrites are judged word by word against what pending passes still need, and a carrier's
       next pass one waits until its previous pass two has ended.
     - window_edges (three back-to-back late bursts whose windows share words), latency (a second
       window opened beside the first on carrier 5), backpressure (guard drops)
   * - L2
     - A coefficient load completed while carrier 5 was mid-burst. Symbols 0 to 79 used set A and
       the rest set B, without a flag, and with staggered slots no job boundary is safe.
     - high
     - Each burst is bound to the set active at its window open, a load goes to the set that no
       burst in flight uses, and a packet that finds it in use is refused and counted.
     - config_errors (a load refused with the inactive set in use, every burst bound to the right
       set), random (a load in mid-traffic)
   * - L3
     - The configuration tables sit behind the cfg gate. With its enable low during a 100-cycle
       reset the branch sees no edge, its synchronous reset never acts, and the first packet after
       release is misparsed. The dp and wr branches fail alike.
     - high
     - The internal reset is ORed into the enable of every clock gate, root and inferred.
     - reset (packets parsed after each release), ``scripts/four_state_sim.sh`` (no control output
       unknown after reset, with the kit's clock-gate model), and sign-off's gate-level runs from
       three random starts and from all ones on both netlists (runs r09, r10 and r11: passed)
   * - L4
     - With the counter at 0xFFFF_FF00, an entry for 0x0000_0010 fired 312 symbols early under an
       unsigned compare, and under equality alone a late entry waited 159 s.
     - high
     - Compares are signed modulo 2\ :sup:`32`, and late entries are refused or dropped and
       counted (see R4).
     - counter_wrap (entries on both sides of the wrap)
   * - L5
     - A reset of this slice alone at tick 10\ :sup:`9` restarted its counter at 0, so entries in
       network time fired 37 s late with no way to realign.
     - medium
     - A configuration packet loads the counter at the next ``ncr_ref`` step, and each descriptor
       carries the window-open tick.
     - reset (counter reload and a burst acquired after it)
   * - A1
     - The final chunk of a burst sat behind a wr gate enabled only by writes. With no more writes
       on the bank the last reads never completed.
     - high
     - The wr gate opens for a read as well as a write.
     - latency (isolated bursts read with no write on their bank), smoke
   * - A2
     - A reset inside a configuration packet left its tail, which was then parsed as a header.
     - medium
     - Every header carries a fixed marker and its length, and a beat that fails the header check
       is dropped with the rest of its packet up to ``s_axis_tlast``.
     - reset (a coefficient packet cut by the reset), config_errors
   * - A3
     - Output bursts of different carriers interleaved, told apart by TUSER alone, which AXI4-Stream
       allows only between streams.
     - medium
     - ``m_axis_tid`` carries the carrier, and each carrier's beats form their own stream.
     - workload, backpressure, random (beats compared stream by stream)
   * - A4
     - With a synchronous reset everywhere, ``s_axis_tready`` was still 1 at the first edge after
       ``rst_n`` fell, so the channelizer completed a transfer into logic in reset.
     - medium
     - ``s_axis_tready`` is a register fed by the reset pipeline. It falls when the internal reset
       becomes active, and the beats accepted up to then enter logic that is not yet in reset and
       are discarded by the reset (as settled under R2).
     - reset (beats offered at the two edges at which ``rst_n`` falls)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Bumps from (25, 25) gave three rows on a 163 um die, the top one 38 um below the SRAM row
       and 95 um from the nearest VDD bump. A sheet model gave 7.1 mV from the SRAM current alone,
       and the planned split of 5 + 4 + 8 mV exceeded the limit.
     - high
     - The array puts bump rows over the SRAM row, and the split is derived from a resistive
       model and sums to no more than the limit.
     - ``flow/pdn.tcl`` (fails without a bump row over the SRAM row), ``scripts/ir_budget.py`` on
       the built grid, and the IR check at sign-off with the bumps as the only sources (run r11:
       4.50 mV worst, 0.64%, passed; r10: 4.05 mV; r09: 4.17 mV)
   * - B2
     - 64-symbol bursts on all 16 carriers at 31 Msymbol/s cost 164 cycles each against 129
       available, a load of 127%, so the backlog grew every slot and bursts were dropped.
     - high
     - The estimator runs beside the next job, and the specification states the envelope of
       burst lengths served at full rate and that overload drops and counts windows, never
       corrupting them.
     - short_bursts (L = 96 on all 16 carriers), backpressure (drops counted and reported)
   * - B3
     - The throughput figure could not exceed its own limit for a correct design and could not see
       dropped short bursts.
     - medium
     - As O4.
     - workload
   * - B4
     - The ``s_axis`` pin registers (ungated branch) and the ``m_axis`` ones (dp branch) sat on
       separately built trees. 84 ps between them put the output group 55 ps from the mean
       arrival, past the 50 ps allowed.
     - medium
     - Every stream pin register hangs on the ungated branch, and port skew is checked right after
       the clock tree.
     - ``scripts/port_skew.tcl`` right after the tree (run r11: streams 17.3 ps and 7.5 ps and
       scan pin registers 21.4 ps at SS, all three corners passed; r10 failed on the scan pin
       registers at 78.8 ps) and the sign-off clocks check (run r11: passed, 25.5 ps at SS, 22.0 ps
       at TT, 26.3 ps at FF; r10 failed at 93.4 ps, r09 at 115.6 ps)
   * - B5
     - In R0 and its mirror the macros' clock pins sit at the north edge, 84 um from the logic, and
       the wire alone gives about 114 ps of clock slew against the 60 ps limit.
     - medium
     - The macros are placed in MX and R180, so that clock, address and control pins face the
       logic strip.
     - ``scripts/check_floorplan.tcl`` (orientation and clock pins south), and the sign-off clock
       slew (run r11: failed on 30 clock pins at up to 64.9 ps at TT, behind three ICGx2 leaf gates
       with ten registers each, listed as open; r10 passed at
       55.6 ps; r09 failed on 304 clock pins at up to 72.7 ps at TT, all behind ICGx2 leaf gates
       with 11 to 16 registers, which are ICGx3 since)
   * - G1
     - M8 and M9 straps 0.48 um wide at the LEF's 0.04 um spacing break the kit's DRC deck, which
       asks 1 um beside every M8 or M9 edge longer than 1 um (M8.S.8, M9.S.8). A stock block has
       no grid above M6, so the class of error is new.
     - high
     - The straps are 1.6 um wide at 1.0 um spacing, and the IR split is derived for that grid
       too.
     - DRC at sign-off (runs r09, r10 and r11 on the routed GDS with the 1.6 um straps: passed)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - For some phases of the slot tick against the carrier's beats, a preamble 16 symbols late
       fell beyond the last offset that the window of P + 24 symbols could test, and the burst was
       missed.
     - high
     - Pass one reads W = P + 28 symbols (offsets 4 to 28), and the window's first beat is the
       first beat of its carrier accepted six or more edges after the edge that samples the tick.
     - window_edges (several tick phases, beats at E0 + 5 and E0 + 6)
   * - R2
     - ``s_axis_tready`` was gated by the asynchronously asserted reset, so ``rst_n`` reached an
       output port through logic with no clock, an untimed path that could glitch the handshake.
     - medium
     - A two-flop reset pipeline follows the reset synchronizer, and ``s_axis_tready`` is a plain
       register. No output is gated asynchronously.
     - reset (``s_axis_tready`` checked at every edge around both resets), and the sign-off
       crossings check (runs r09, r10 and r11: passed)
   * - R3
     - With set A in use and set B active but idle, a coefficient packet wrote its taps into B,
       the set that no burst used, and was then truncated. It was dropped, but B stayed active
       with part of the new taps, so later windows used a corrupted set without a flag.
     - high
     - Taps go only into the inactive set, the refusal is decided at the header, and the set
       becomes active only when the whole packet has passed every check.
     - config_errors (a packet that fails after its taps were written leaves the active set
       unchanged, and the next burst is bit-exact with it)
   * - R4
     - A plan entry found one to three ticks late was not "more than a few ticks late", so it fired
       on a later step and opened its window one or more ticks (37 cycles each) after its burst had
       begun, without a flag.
     - medium
     - An entry fires only on equality. Any late entry is refused when stored, or dropped at the
       step that finds it late, and counted.
     - config_errors (an entry already late, entries made late by a load), counter_wrap (an entry
       jumped by a load)

Found while building the model
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - With ``N(L) = ceil((L + 28) / 4)`` a burst of L = 256 took 71 words. A peak at the last
       offset (28) on the late lane needs sample 2 (28 + 256), which lies in word 71, the 72nd,
       so pass two needed a word that was never written. Every L that is a multiple of 4 fell
       one word short.
     - high
     - ``N(L) = floor((OFFSET_MAX + L) / 4) + 1`` (72 at L = 256), so the latest candidate still
       has its last sample written.
     - The model's check that every burst's last sample lies in its words, in every run, and its
       test of N(256) = 72; window_edges (preambles 16 symbols late, peaks up to offset 25)

Changes after run r11
---------------------

Four changes made after run r11 were reviewed in the same way, by working cases through the
requirements, the specification and the RTL. They give each bank pair its own rising-edge and
falling-edge write-data registers, give the root clock gates' enables their own copy of the last
reset stage, leave lane 1 at offset W - P out of the peak search, and leave the constant or unused
bits of the correlator's carry-save rows out of their registers. The fixes in this table are
proposed and are not yet made in the RTL, the model or the other documents.

The trials ran ``signoff run signoff/lisboa_acq.toml --only design,bench`` on merge commit 24e20d4
(trial t15-review-a) or on a copy of it with one change:

* t15-review-b with the model's search changed as C1 proposes and the latency vectors regenerated.
* t15-review-c as b, with ``CORR_SPAN`` at 48 and the vectors generated at P = 48 (seed 4, the
  latency run with seed 2).
* t15-review-d as b, with ``CORR_SPAN`` at 32 and the vectors generated at P = 32 (seed 1, the
  latency run with seed 3).
* t15-review-e as b, with ``gate_rst`` tied low.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The RTL leaves lane 1 at offset W - P out of the search, but the reference model still
       takes it, and the latency vectors come from that model. The ``latency`` run fails on this
       branch (t15-review-a). For the probe that places carrier 2's preamble at that candidate,
       the RTL reports another peak, its descriptor reads delta 4582 where the vectors expect 1302,
       and the run ends with ``BENCH FAIL`` after 35 failures. The specification's figures of trial
       t14-rtl rest on a model change that is not in the repository, so the bench check of CI
       fails.
     - high
     - Search lane 0 alone at offset W - P in the model, let the generator accept a preamble
       placed at that candidate with another peak, and regenerate the vectors. Only the latency
       run's ``expect.hex`` and ``meta.hex`` change, and the other eleven runs regenerate
       unchanged. Add a model test of the skipped candidate. The verification plan's latency
       table then reads 100 cycles, exact, for probes 6 and 8, and its statement that the run
       fails goes.
     - latency, with the fix: all twelve runs pass at P = 24 with probes 6 and 8 at 100 cycles and
       ``FIGURE latency_cycles 102`` (t15-review-b), at P = 32 with 111 (t15-review-d) and at
       P = 48 with 126 (t15-review-c)
   * - C2
     - The wr gate's enable is the worst setup path of run r11 (+0.5 ps at SS, from
       ``u_ingest.beat_select_q[1]`` to the gate's ``ENA``), and the copies raise the registers
       below that gate from 592 to 1,360. A deeper tree below the gate moves its clock further
       ahead of the registers that launch its enable (about 450 ps now). The dp and cfg gates are
       delayed at their clock pins when the branches are balanced, so only the wr enable loses
       that time. The half-cycle hop from a rising-edge copy to its falling-edge copy stays
       inside the pair only if the placer puts both there, and no placement setting asks for it.
       The change has not been placed, clocked or timed. Run r11's single register met the path
       to bank 5 with 1.4 ps.
     - medium
     - Take the RTL through placement, the clock tree and routing before it is accepted, and
       compare the wr enable's slack and the four pairs' half-cycle paths with run r11's. If the
       enable loses its margin, load the rising-edge copies on ``write_now`` from the ungated
       clock, so that synthesis gives them leaf gates and the wr tree stays 512 registers smaller.
     - not covered
   * - C3
     - The specification's scan section still counts 208 falling-edge SRAM input registers with
       one 128-bit write-data register for all banks, and seven unscanned flops. This RTL has
       592 falling-edge registers (four 128-bit copies and 80 address and enable bits) and eight
       unscanned flops, which is what the flow's synthesis of this RTL lists as unscanned.
     - low
     - Correct the counts. The chains need no change, because the stitching script puts every
       falling-edge flop of a stripe at the head of its chain, whatever their number.
     - scan replacement's check of the unscanned list against the netlist. The scan shift
       simulation was not run on this RTL.
   * - C4
     - N(L) is justified in the specification by the late-lane peak at offset W - P, which the
       search can no longer report. The latest candidate left, lane 0 at W - P, needs word
       ``floor((2 (OFFSET_MAX + L) - 1) / 8)``, one word less than N(L) - 1 when L is a multiple
       of 4 (70 against 71 at L = 256).
     - low
     - None in the RTL. The extra word costs one write for each burst whose L is a multiple of 4,
       and the write guard then protects one word more than needed, which is safe, so N(L) can
       stay as it is. The specification and the comment on ``LAST_WORD_BIAS`` should say that
       the last word is kept as margin.
     - the model's check, in every run, that each burst's last needed sample lies in its words
   * - C5
     - The specification cites ``model/gen_cases.py --span 48 --seed 4`` for the P = 48 latency
       figures, but that latency run no longer generates. Carrier 5 gets a false peak at (8, 1)
       with its preamble at (22, 1), with the committed model and with the fix of C1 alike.
     - low
     - Cite seed 2 and its figures. With the fix of C1 its twelve probes expect and measure 124
       to 126 cycles, the worst with writes on a first read.
     - latency at P = 48 (t15-review-c)
   * - C6
     - With ``gate_rst`` tied low, so that no root gate opens for the reset, the four-state run
       on the RTL still passes. The likely reason is that an unknown enable passes unknown edges
       through the kit's gate model, and Icarus treats a change from 0 to unknown as a rising
       edge, so the reset still acts. The four-state run named under L3 therefore does not
       cover the root gates' reset term.
     - low
     - None in the design. The testbench covers the term: with ``gate_rst`` tied low, eleven of
       the twelve runs fail (t15-review-e). L3 should name those runs for the root gates.
     - testbench runs (t15-review-e), and sign-off's gate-level runs from random starts (not run
       on this RTL)

The other cases worked through the changes came out correct:

* A write to bank 5 followed by a read of bank 4 in the next cycles. The read needs no write data,
  ``rd_ready`` looks only at the read's own bank, and bank 4 ignores the pair's shared
  ``wd_in`` while its write enable is low. The ``workload`` run writes and reads every bank pair
  and checks every burst bit-exact.
* Write timing. A write in cycle n stores the word that ``view_data_q`` held in cycle n - 1
  through either pair's two copies, as with the single stages. The falling-edge launch gives the
  macro inputs about 440 ps of hold margin, and the hop from a rising-edge copy to its
  falling-edge copy has half a cycle of hold margin. The flow's synthesis of this RTL keeps all
  eight 128-bit copies apart.
* A write during reset assertion or release, or with ``scan_en`` high. Writes already decided
  complete, ``write_select_q`` is cleared at edge e2 of the specification's reset sequence, and
  the wr gate stays open through the reset on ``gate_rst``. No beat is accepted before edge f5.
  ``acq_sram`` holds ``ce_in`` low while ``scan_en`` is high, so shift writes nothing.
* The reset copy. Both flops load ``reset_stage_a`` on the ungated clock, so ``rst`` and
  ``gate_rst`` change at the same edges for asynchronous assertion, synchronous release and the
  ``test_mode`` bypass. They could differ for one cycle only if ``reset_stage_a`` resolved a
  metastable value at the next edge, which needs ``rst_n`` to change asynchronously while
  ``test_mode`` bypasses the synchronizer. Even then a gate opens one edge late during a reset
  of several cycles, or passes one edge after it with nothing valid, and the coefficient sets
  load only on a stored beat. Both flops stay off
  the chains in the flow's synthesis of this RTL, and the four-state run passes.
* A burst whose true preamble lies at the dropped candidate. Over random tick and beat phases the
  generator's timing places preambles from on time to 16 symbols late at (offset, lane) (5, 1) to
  (26, 0), so every burst in the acquisition range keeps its peak. A noisy slot, or a burst more
  than 16 symbols late, reports the best of the other candidates, as the specification states.
  W - P is 28 at every span.
* The correlator widths. The constant function follows the RTL's adder tree row by row and marks
  a bit known only when the adder's inputs fix it. The top bit of the sum row is always 1 at
  P = 24 and 32, where it is dropped, and varies at 36 to 48, where it is kept. At P = 28 it was
  1 in 20,000 random and extreme cases, but the function cannot prove it and keeps the register.
  Only a build at P = 28 would then show a register without a partner again. Over all 16,384
  inputs the square's carry row is 0 in bits 0 and 1 and the sum row there is 0 or 1, so two
  squares never carry into bit 2. The flow's synthesis of this RTL keeps exactly the correlator
  register bits that run r11's netlist kept, so none of the new RTL's registers is left without
  a partner there. The rtl and equivalence
  checks were not run on this RTL.
