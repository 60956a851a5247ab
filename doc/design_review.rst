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
     - run r12 (clean clone of 0d9629d), final views read at SS alone: the wr enable +63.2 ps
       (dp +57.0 ps, cfg +128.8 ps), the worst ``wd_in`` path +21.8 ps, the pairs' half-cycle
       paths at least +257.7 ps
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

The clock tree change that followed was reviewed in the same way, on commit 3e6b45e. It moves the
three root clock gates from the clock pin to the centre of their branches, fed by a trunk of
``BUFx8`` buffers, sizes leaf gates and leaf buffers from an estimated load, balances the branches
at their roots and keeps leaf delay chains only in front of port-register leaves, joins every
clock gate's test enable to the nearest leaf of the scan enable tree, and ends every scan chain on
a register with a synchronous reset. The figures below were read on the databases of trial
t13-clock with parasitics estimated from placement, one corner a session: t13c's tree database at
SS and FF, and t13b's global-route database for the routes of leaf nets. Note that those trials
ran the clock tree stage without the join step, on a placement that has no scan enable tree, with
chains stitched by the earlier stitching script, and from a netlist that has neither the bank
pairs' write-data copies nor the present names of the reset stages.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C7
     - The stitching script asserts the internal reset at ``reset_stage_b_reg/QN``. With the last
       reset stage as a two-bit register, the flow's synthesis of this RTL names its flops
       ``reset_stage_b[0]_reg`` and ``reset_stage_b[1]_reg``, so stitching stops with "the
       internal reset is missing" right after global placement, and neither CI's flow nor a full
       run gets past that step on this branch.
     - high
     - Assert ``reset_stage_b[0]_reg/QN``, the flop that gives ``rst``. The root gates' copy
       must not be used, because it resets nothing but their enables. Commit 9f82cfa on main
       makes exactly this change, and it is not on this branch.
     - the flow through global placement in CI, not run on this branch
   * - C8
     - The tree stage joins each gate's test enable to the nearest scan enable leaf before it
       moves the root gates, so each root gate takes the leaf nearest its placed position and is
       then moved away from it. On t13c's placement the wr gate moves 133 um, from (168.4, 43.5)
       to (100.9, 109.3), the dp gate 52 um and the cfg gate 39 um, while the leaves are built for
       loads within 30 um. As run, without the join, t13c left the wr gate's SE pin 136 um from
       its driver at 155.6 ps of slew at SS. The committed stage has not been run at all, since
       the join step stops on a placement without the scan enable tree.
     - low
     - Join the test enables after the trunk is built, once the root gates stand at their
       branches. Then run the stage on a placement made by the present placement script and read
       the worst slew on the scan enable tree. The specification's scan section, which says that
       the tree stage does not run the join yet, should be brought up to date.
     - run r12: the join ran after the trunk, and the final views' worst SE pin slew is 103.6 ps
       at SS (``u_mf.partial[3][49]_reg/SE``)
   * - C9
     - The trial record gives the scan pin registers as failing at SS by 2 to 10 ps against
       30 ps, and blames ``u_plan.next_tick_q[4][26]_reg`` as one of five scan pin registers left
       on their own branch. On t13c's tree database that register is on the scan branch, behind
       ``clock_scan_gate_3``, a copied leaf gate with this register alone, and it is the latest
       of its group (573.3 ps late arrival at SS, against the balancing target of 532.9 ps and a
       mean of 544.6 ps for the scan branch's registers behind buffers). The leaf balancing put a
       delay buffer (``clock_delay_4_0``) in front of that gate in its first round, when the
       leaf was early, and then upsized the gate to ``ICGx5`` because the leaf was late, which
       cannot take back the buffer's delay. The five left behind are stream pin registers that
       also end chains (the tail of chain 0 on the west branch, and both ends of chains 14 and
       15 on the east branch), so moving them would not change the figure. The FAIL lines come
       from an earlier port skew script that held every group to 30 ps. Against the
       specification's budgets, which the committed script applies, t13c passes at SS, TT and
       FF, with the scan group 40.1 ps from the mean of all registers at SS against 300 ps.
       Sign-off's clocks check holds registers on port paths to 50 ps in function mode, and
       that same figure grew from 21.4 to 30.7 ps between the tree and the final views in run
       r11. The committed stitching also moves the chain ends to registers with reset, such as
       those of ``u_config``, ``u_plan`` and ``u_sched``, and each of them that sits behind an
       inferred gate gets a copy like ``clock_scan_gate_3``. t13c had three.
     - medium
     - Pad a leaf only when it is early by at least one delay buffer's measured delay, and when
       a padded leaf ends late, take a buffer out instead of upsizing its driver. Correct the
       record's cause and limit. Read port skew at all three corners with the committed
       stitching before the change is accepted.
     - ``scripts/port_skew.tcl`` at SS, TT and FF on t13c (passed the specification's
       budgets). Sign-off's clocks check was not run on any trial, nor was a tree built on
       chains from the committed stitching.
   * - C10
     - With every root gate closed, t13c still clocks the root buffer, the four branch drivers,
       the 8 trunk buffers, the clock pins of the 3 root gates, 4 delay buffers in front of the
       cfg gate's clock pin, 1 delay buffer at the ungated root, 144 tree and wire buffers of
       the ungated, west, east and scan branches, 9 delay buffers at the roots of the port
       branches, 98 delay buffers in front of port leaves, 45 leaf buffers, the clock pins of
       737 leaf gates, and 255 registers without a gate. The registers behind those leaf gates
       toggle whenever their enables are high. By the record's own estimate, idle clock power
       falls from 6.65 mW to 3.70 mW (t13b) or 3.75 mW (t13c), which would put the idle share at
       about 18% if run r11's simulated figure scaled alike. That is still above the
       specification's 15%, and it was not simulated.
     - medium
     - None in the tree. The trunk and root gates draw about 0.1 mW in the record's estimate,
       and the cfg gate's delay buffers must stay above the gate, where they give its enable
       setup time. The rest is the ungated branch (7,063 registers and 737 leaf gates in t13c),
       which only the RTL's gating can reduce. Measure the share with ``make idle-power`` on the
       first routed run with this tree. Any RTL change that follows needs its own review.
     - run r12's tree with parasitics from placement: 16.5% (trial t15-idle, runs/t15_idle_power.rst);
       ``make idle-power`` on run r12's final netlist with extracted parasitics: 17.6%, still
       over the limit (runs/r12_idle_power.rst)
   * - C11
     - The tree stage's enable check compares, for each scan pin register that it moves to the
       scan branch, the enable nets of the gates above its clock pin before and after the move.
       That proves only that those 27 registers (t13c) keep their gating. It does not look at
       the 992 copies of inferred gates, the stream pin registers moved to the west and east
       branches, the SRAM clock pins hung after the tree, the buffer taken out below the wr gate,
       or the test enables that the join step rewires. It runs before repair, and it has no
       failing twin, so "passed in every trial" says nothing about the rest of the tree.
     - low
     - Record the enable nets above every register and SRAM clock pin before the first edit,
       compare them at the end of the stage, and check that every SE pin reaches ``scan_en``
       through buffers alone. Give the check a failing twin, such as a copy whose ``ENA`` is
       moved to another net. Until then the rtl check at sign-off, which compares the clock
       gating with the RTL, is the only proof.
     - the tree stage's stop on a lost enable (t13a to t13c). The rtl check was not run on any
       trial.

The other cases worked through the clock tree change came out correct:

* A root gate's enable launched at a leaf register and captured at the moved gate. In t13c the
  gates' clocks arrive at 192.9 ps (wr), 147.7 ps (dp) and 340.5 ps (cfg) at SS, and the enables
  have +47.1, +42.9 and +97.2 ps of setup slack there. Hold at FF has +253.3, +271.1 and
  +151.7 ps, since the launching leaves are clocked hundreds of ps after the gates. The gate reset
  copy, placed beside the last reset stage at (109.7, 37.0) um, reaches the three enables with
  +91.5, +42.9 and +430.3 ps of setup slack at SS and +369.8, +382.6 and +186.6 ps of hold slack
  at FF. It gives the dp gate's worst path.
* A register on the ungated branch talking to a register behind the wr gate. One ``BUFx4`` at
  the ungated root balances the two branches' mean arrivals to 530.8 and 533.1 ps at SS, and
  they stay within 2 ps at FF (278.2 and 280.1 ps). The leaves inside a branch are no longer
  padded, so the registers of the ungated branch are clocked from 495.0 to 590.8 ps at SS and
  those of the wr branch from 450.0 to 620.7 ps. The tree stage's own report gives the leaf
  groups from 449.6 to 621.6 ps, against 537.3 to 649.5 ps in run r11. Hold repair takes up
  that spread. The tree's repair left +13.2 ps of hold at FF and added 8,256 cells, against
  8,182 in run r11. The setup lost on leaf gate enables is given in the record, and global
  routing's repair closed it in t13a.
* An SRAM clock pin hung on the register tree. Each macro gets a leaf buffer of its own on the
  wr tree net that feeds the nearest wr leaf driver, 3.5 to 13.1 um away. In t13c the macros'
  clocks arrive at 539.4 to 571.4 ps at SS, where the wr registers' mean is 533.1 ps, and at
  283.9 to 307.8 ps at FF. The read path from ``rd_out`` keeps +353.1 ps of setup slack at SS and
  +183.0 ps of hold slack at FF. The falling-edge input registers still launch half a cycle
  ahead of these clocks.
* A falling-edge write-data register at the head of a scan chain. In t13c, 13 of the 16 chains
  start with falling-edge flops, and no chain has a rising-edge flop ahead of a falling-edge
  one. The only change of edge is therefore from falling to rising, which the rising-edge flop
  captures half a shift period later, so no lockup latch is needed. The stitching puts every
  falling-edge flop of a stripe first, so this holds for the bank pairs' copies too.
* Shift mode at 10 ns with ``scan_en`` and ``test_mode`` held at 1. All 1,358 clock gates of
  t13c (root gates, inferred gates and their copies) read 1 on ``SE``, so every gate is open. The
  join step only moves an ``SE`` pin from one buffer of ``scan_en`` to another. The gates are
  latch-based and ``scan_en`` is static while the chains shift, so the gated clocks cannot
  glitch.
* A leaf gate copy whose registers span two SRAM channels. No leaf net of t13c joins two
  channels. The facing edges of neighbouring channels lie 33.4 um apart, within the 40 um that a
  leaf group may span, so such a group can occur. The nearest case in t13c is eight of the 1,428
  leaf nets with two or more registers, which have registers on both sides of bank 0's macro
  (x from 28.2 to 45.0 um), in the strip west of it and in the first pair's channel. In t13b's
  global routes those nets cross the macro on M5 and M6, above its M1 to M4 obstructions, with
  43.9 to 83.8 um of route guides, and their worst sink slew is 50.2 ps at SS. A group across
  two channels would cross two abutting macros in the same way.
* The chain ends in function mode. A chain's last register is cleared by the reset, and every
  gate above it is open during reset because the reset is ORed into every enable, copies
  included. So ``scan_out`` is known from the first edge with the reset asserted. This was
  checked on the scripts alone, because the trials' chains come from the earlier stitching.

Control clock gate
------------------

Release 1.0 left the scheduler, the plan and buffer control on the ungated branch, and its idle
standard-cell power was 17.6% of the workload's against the limit of 15%. The change puts their
control state behind a fourth root gate, ``ctl``, whose enable is work present (specification,
"Clocks, resets and modes"). Before the RTL was written, the direction was read against release
1.0's RTL, which gave P1 to P4. The change was then reviewed by working cases through the
requirements, the specification and the RTL of commit d6dc041, with the tree of trial t23 for
the timing cases, which gave Q1 to Q6. The review ran the new RTL and release 1.0 side by side in
one simulation on the same stimulus, compared every port and about 900 registers (the gated
state of the three units and their compare and event stages) in every cycle, and checked that no
one-cycle event register is set while the enable is low. It did so over the twelve runs of the
testbench, the same generator at seeds 2 to 5 (23 runs), 19 cases of its own that open and close
the gate many times, and the four first runs of the idle-wake bench. All 58 runs gave no
mismatch. Neither the side-by-side simulation nor its cases are kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An enable of "a plan entry active" closes the gate in the cycle before the first PLAN
       entry's queue push, since ``entry_valid`` has already fallen. The push is lost and the
       slice never leaves idle. After the last entry fires, ``slot_start_q`` never loads and the
       burst never closes.
     - high
     - The enable is work present: ``entry_valid`` at once, then a registered flag of entries
       and checks in flight, queued entries, valid and new window slots, pending events, active
       contexts and records, and the datapath's busy flags, with the gate reset ORed in.
     - latency, config_errors and workload on the RTL and both netlists; idle_wake_long (a plan
       after 3,627 idle cycles), which fails on a copy whose enable lacks ``entry_valid``
   * - P2
     - One-cycle event registers without an enable (``late_total_q``, ``retire_valid_q``,
       ``kill_valid_q``, ``close_valid_q``, ``entry_refused_q``) miss the edge that clears them.
       A STATUS beat then reports one refusal too few, and with two gates a stale retire frees a
       carrier's next slot, so its bursts vanish uncounted.
     - high
     - Every event register is in a work flag, and one gate serves the three units, so no event
       crosses between two gates.
     - config_errors, workload; idle_wake_twice (late and refused entries, a held drop count)
   * - P3
     - A new branch balanced at its root to the latest branch does not hold the mean arrival of
       all registers. Trial t15c moved it by 6.3 ps, and ``s_axis`` already stood 28.9 ps from it
       in run r16, against 30 ps.
     - high
     - The tree stage delays the ``ctl`` branch to the ungated branch's mean arrival, where its
       registers were, one measured buffer at a time, and stops when the branch ends more than
       10 ps early or 20 ps late. Port skew is reported right after the tree.
     - ``make port-skew`` after the tree, ``make check-port-skew`` on the final views, sign-off's
       slack and clocks checks (trial t23 and t23b, run r18)
   * - P4
     - The saving is not shown. The unit figures of the idle-power report (1.844 mW for the
       three units) are shares of the whole ungated clock, not of the tree alone, and buffer
       control and the plan keep stages that load on every beat or tick.
     - medium
     - Measure the saving on a clock-tree trial with ``make idle-power`` before the RTL is final.
     - trial t23 (the run record of the control gate): 7.6% against 16.5% on release 1.0's tree
   * - Q1
     - The balancing only adds delay in front of the ``ctl`` gate and nothing checked the result.
       A branch that comes out later than the ungated one stays late, and its 6,000 registers
       (38% of all) move the register mean. In t23 it ended 6.0 ps late (544.9 against 538.9 ps).
     - medium
     - Delay the branch one measured buffer at a time after the other branches have theirs, and
       stop the stage on a gap outside -20 to +10 ps.
     - trial t23b (540.5 against 538.9 ps), run r18's tree log
   * - Q2
     - Chain 13 started on a falling-edge write-data register placed 2 um beyond the SRAM row's
       east end, which arrived 61.6 ps after the register mean at SS in t23, against sign-off's
       50 ps for a port register (20.5 ps on release 1.0's tree). Its placement, not the gate,
       put it there.
     - high
     - A chain whose falling-edge flops all lie beyond the row's ends gives them to a chain that
       starts within the row's span.
     - port skew after the tree and sign-off's clocks check (run r18)
   * - Q3
     - The specification and the integration notes still described three root gates, and the
       specification the rounded-down balancing of d6dc041.
     - low
     - Both documents describe the four gates and the balancing as built.
     - reading the documents against the RTL and the tree stage
   * - Q4
     - The specification gave the wrong reason for the gate's safety. An event register set at
       edge j clears at edge j + 1 only if the enable is high in cycle j, and that enable holds
       the work of cycle j - 1, that is, the event's cause, not the event. Removing any one of the
       event registers from the work flags changed no register in 15 runs.
     - low
     - The specification states the rule: whatever loads a gated register at an edge was
       flagged two cycles before that edge, or is ``entry_valid`` in the cycle before it.
     - the side-by-side simulation of the review
   * - Q5
     - The testbench cannot see a wrong work flag or a gate that never closes. Of 28 single
       terms removed, 2 fail the locked testbench, a gate held open passes every run, and its
       reset run never resets with the gate closed.
     - medium
     - Keep a reset with the gate closed in the idle-wake bench. A gate that never closes shows in
       ``make idle-power``, which fails above 15% (16.5% on the same tree with the control state
       ungated), and its twin holds all four root gates open. An entry pushed at its step's edge
       catches the one term whose loss moves a push.
     - idle_wake_reset, idle_wake_step, ``make idle-power`` and its twin
   * - Q6
     - The plan's work flag keeps the branch clocked while any entry is queued, even many ticks
       ahead, though ``compare_valid_q`` comes a cycle before every open, late pop and record.
     - low
     - None in this release. The specification's idle has no entry scheduled, so the figure is
       met. Dropping the term would open the gate for about three edges a tick while entries wait,
       and is left for a later change with its own review.
     - the side-by-side simulation (no register differed without the term in 15 runs)

The other cases worked through came out correct:

* A configuration packet while the gate is closed. A PLAN's ``entry_valid`` opens the gate for
  the check stage at once, and the registered flag holds it for the push. COEF, COUNTER_LOAD and
  STATUS change only ungated or ``cfg`` registers, and they read the gated counters and
  ``set_busy`` as register outputs that the gate leaves unchanged.
* A plan entry becoming active on the tick after a long idle. The queued head keeps the flag set.
  The step is followed by ``stepped_q``, ``compare_valid_q`` and the open pulse, so the pop and
  the buffer's record have their edge. The new slot, the close event, the queue, the record and
  the context follow, each flagged a cycle ahead.
* The first sample of a slot, and a window opening in the same cycle as a beat of its carrier.
  The select stage reads the slot state of the cycle, as in release 1.0, and window_edges matched
  cycle for cycle.
* A bank write meeting the first read. Only ungated and ``wr`` registers take part, and latency
  matched exactly.
* A reset asserted and released while the gate is closed, and in mid-traffic. ``rst`` and
  ``gate_rst`` come from two flops of the same stage, so every reset edge passes the gate.
* ``scan_en`` or ``test_mode`` changing in either direction. ``SE`` only adds edges, at which no
  gated register changes, and the latch-based gate does not glitch. ``test_mode`` only bypasses
  the reset synchronizer.
* The enable's setup. It is launched by ``entry_valid``, ``reset_stage_b[1]`` and ``ctl_work_q``
  through one OR gate. On t23's tree the gate's clock arrives at 261.5 ps at SS, and the three
  have +315.2, +366.4 and +430.1 ps of setup slack, and +187.1 ps of hold at FF. The wide OR into
  ``ctl_work_q`` has +342.6 ps.
* Gated registers that feed ungated ones (``floor_valid``, ``floor_word``, ``set_busy``,
  ``wr_count``, ``count_dropped``, ``count_refused_plan``). They are register outputs equal to
  release 1.0's in every cycle.

Not checked by the review: routed timing, sign-off, gate-level simulation, equivalence, scan
shift and ``CORR_SPAN`` 48.

Counter clear
-------------

Release 1.2 adds configuration packet type 5 (STATUS_CLEAR), which asks for a status beat as
STATUS does and restarts the four status counters once that beat is loaded (interface
specification, "Counter clear"). It is made as a functional ECO on release 1.1's routed
database (specification, "Counter clear as an ECO"). The plan's review gave E1 to E4. The change
as designed, with its cycles, was then reviewed before its RTL was written, by working eight
cases through it against release 1.1's RTL: back-to-back clearing and plain requests, a clear at
saturation with several late entries, drops and a bad packet, a clear during thousands of cycles
of ``m_axis_tready`` low, 15 waiting requests and a 16th, reset with requests waiting, a clear
with ``ctl`` closed, ``scan_en`` and ``test_mode`` changes, and the paths from ``m_axis_tready``
and to the ``ctl`` gate. The request flags and ``count_bad`` were simulated as designed, with a
queue of expected request types as the check. That gave E5 and E6, and the other six cases held.
The RTL of the patch was written with both fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - STATUS_CLEAR then STATUS back to back with ``m_axis_tready`` high. The clearing beat is
       loaded with N at edge r and a registered clear acts at edge r + 1, the very edge at which
       the STATUS beat would be loaded from the counters, so it reports N again plus the events
       of cycle r. Two clears in a row report N twice.
     - high
     - No status beat is loaded while ``clear_q`` is set, a register term off the
       ``m_axis_tready`` path.
     - config_errors (clear, status, clear, clear in consecutive cycles), backpressure (after
       about 370 cycles of ``m_axis_tready`` low)
   * - E2
     - ``count_refused_plan`` at 4,090 and a COUNTER_LOAD that jumps past 16 heads. The 16 late
       entries land in the loading cycle and saturate the counter, and a clear computed as the
       counter less the beat leaves 5, so 11 events are lost. A step register behind ``ctl``
       keeps 16 after the gate closes and starts a later idle clear at 16.
     - high
     - Each counter keeps the increment of the cycle before in a register on the ungated
       clock, loaded in every cycle, and at the clearing edge loads that plus the current
       increment.
     - counter_wrap (both clears of the run, from saturated counters, with late entries, a drop
       and a bad packet in the loading cycle and in the cycle after); idle (a clear with ``ctl``
       closed)
   * - E3
     - Shift and gating logic driven from ``send_status`` adds about 16 loads to the select of
       the worst setup endpoint, ``u_output.tid_q[1]_reg/D`` (+9.3 ps at SS in run r21). New
       cells of the patch land wherever there is room, and a resized start cell can move.
     - high
     - ``send_status`` drives only two new register inputs (``clear_q`` and ``status_sent_q``),
       and the flags shift a cycle later from ``status_sent_q``. The new cells are placed beside
       their loads with every start cell locked, and the ``m_axis_tready`` paths are timed on
       the ECO placement before routing.
     - sign-off slack at SS on the ECO database; the timing report of the ECO placement in the
       run record
   * - E4
     - A 45-minute target with only the touched nets rerouted. OpenROAD's detailed router visits
       the whole die in its first pass, and earlier ECO attempts stopped on DRT-1231 at pins of
       nets that they had not touched.
     - medium
     - The target is 60 minutes from the start database to GDS in one make invocation, with the
       time recorded. A route attempt that stops on DRT-1231 takes the wires off those pins'
       nets and routes again.
     - the ECO run's record: stage times, nets rerouted, peak memory
   * - E5
     - Fifteen requests wait behind ``m_axis_tready`` low and requests keep arriving. In the
       cycle after a send, with ``status_sent_q`` set and 15 waiting, a beat is sent and a
       request arrives, which release 1.1 accepts. Written at index ``status_sent_q`` + count
       before the shift, its flag lands at index 16, which does not exist, and fifteen sends
       later a clear goes out as a plain STATUS beat or the reverse. The simulation of the flags
       as designed gave 98 beats of the wrong type in 3,784 sends.
     - high
     - A request writes its flag at the place that it takes after the shift, which is the count
       of waiting requests and never above 15.
     - backpressure (16 mixed requests behind ``m_axis_tready`` low); the E5 cycle itself is not
       shown to occur in a committed run
   * - E6
     - The step taken as the counter's increment, ``packet_bad & ~&count_bad_q``, is 0 at 4,095.
       With ``count_bad`` saturated and a bad packet in the loading cycle and in the cycle after,
       the new interval starts at 0 instead of 2, and both packets are counted in neither
       interval. ``count_refused_coef`` fails alike.
     - medium
     - The step is the event itself (``packet_bad``, ``coef_refused``, ``refused_increment``,
       ``drop_total``), never masked by saturation, and only the sum saturates.
     - counter_wrap (a clear from ``count_bad`` at 4,095 with a bad packet in the loading cycle)

The path from ``clear_q`` to the ``ctl`` gate's enable has about 420 ps at SS, since the gate is
clocked about 450 ps before the registers that launch it. No new path runs from
``m_axis_tready`` to that gate.
