.. ============================================================================
.. design_review.rst
.. Review findings on the plan and their coverage
.. ============================================================================

====================================
Design review findings
====================================

1. Findings
===========

The plan was reviewed before design work by reading concrete cases through its
rates, buffers, crossings, resources and pins. Every finding below was
accepted and the plan was changed. Rows R1 to R9 come from the first review,
and rows R10 to R14 from a second reading of the plan. Rows R15 to R17 were
found later by reasoning through the scheduler's reset and outage cases
against the RTL, and each was reproduced by a top-level trace before its
fix. Rows R18 and R19 were found by reading the synthesis and
place-and-route tools' block RAM mapping against the decoder's memories.
Rows R20 to R24 come from the review of the rate-3/4 change, which read the
plan's cycle ledger, mismatch rule, stall check and memory layout for two
codes. Rows R25 to R27 come from the review of the code decision of release
1.2, which read its first form, a direct comparison of the two copies'
failed-check fractions, against the requirements, the plan and the built
specification. Rows R28 to R32 come from the review of adaptive
modulation, which read the plan's profiles, frame timing, ledger, trainer
and timeline at every modulation and at changes between them. A row's
coverage names
tests as they exist, and a row stays open until its test exists and passes.

The table gives each finding's failing case, severity, fix and coverage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Coverage
   * - R1
     - A bank slot taken as the sequence number modulo 21 breaks at the wrap,
       because 2^k mod 21 is not zero. With an 8-bit sequence, codeword 0
       reuses the slot of codeword 252 only 37.8 µs after its last symbol,
       while 252 may still be retried or captured. With 12 bits two
       consecutive codewords share a slot.
     - high
     - Modulo-21 slot counter per branch advanced by one per accepted frame,
       whatever its sequence number, and returned to the last descriptor's
       slot by a receive-domain reset (specification 5.2).
     - model test slot_counter_one_per_descriptor; rx unit bench tb_rx_branch (slot counter across the wrap and through resets); top-level traces wrap (first_seq 65,515) and capture_jump (failed codewords captured before jumps of 12 to 1,000) compared with the model
   * - R2
     - A reference-branch switch used the new branch's raw stamps, so the
       output stepped by the inter-branch offset (123 µs, or 8.5 µs frame
       spacing, with 3 µs of skew).
     - high
     - Offset per branch, kept across a switch (specification 8.7).
     - model tests timeline_switch_does_not_step and timeline_row_b_valid_only_reloads_a; top-level traces crc, dead_a and fading (branch A frames missing, 0.8 to 1.1 µs inter-branch offset) with the output timing assertion. The review's ±3 µs case exceeds the assumed 2 µs skew and is not run
   * - R3
     - With both branches down, the predicted timeline drifts on the board
       oscillator and was never re-anchored, so returning codewords left up
       to 52 µs late or 114 µs early.
     - high
     - Re-anchor on the first returning codeword's own stamp, drop empty
       frames that overlap it (specification 8.8).
     - model test scheduler_reanchor_drops_overlapping_empty; top-level trace outage (both links dead, far-end timing step) with the empty-frame and output timing checks
   * - R4
     - The clock monitor's reset also stopped the activity signal it watches,
       so a returning front-end clock was never seen.
     - high
     - Unreset activity divider, release after 256 clean edges
       (specification 12.3).
     - top-level trace dead_a (clock of branch A stopped and restarted) with the rejoin-within-1-ms assertion; rx unit bench tb_rx_branch (5 µs clock stop)
   * - R5
     - LLR histograms sized for the average event rate lose 10,000 to 20,000
       events per second at the burst rate with a slow front-end clock.
     - high
     - Four interleaved bin copies per branch in EBR (specification 9).
     - statistics unit bench cases stats_bin_saturation (every LLR in one bin at -100 ppm with the bus loaded: bins plus totals exact, no BIN_OVERFLOW) and four_copies_fast_rx at the full 18-bit bins; Murphi model bin_pipeline with its take-wait bound; every CI trace compares the LLR totals read over QSPI with the model's exact counts
   * - R6
     - A one-sided asynchronous reset of a Gray pointer is sampled by the far
       side as a large false fill.
     - high
     - Pointers and the time base kept out of one-sided resets, writes gated
       (specification 12.3).
     - top-level traces resets (each domain reset alone in mid-traffic) and reset_edges (a descriptor popped at the first clk_dec edge after release), capture_resets (capture offers in and after clk_sys resets and in the first cycle of a clk_dec reset); rx unit bench tb_rx_branch (mid-frame receive reset, clk_dec reset with a pop in the first cycle after release); scheduler unit case for each domain reset
   * - R7
     - Rate-3/4 layers are latency-bound, so two jobs at 75 MHz hold only for
       P up to 19.
     - medium
     - Jobs and clk_dec derived together from the built P (specification
       7.6).
     - decoder cycle model in specification 7.6 from the built P = 10 and the decoder unit test's measured cycles; the rate-3/4 part stays open until that matrix exists
   * - R8
     - The skew window can leave three first decodes wanting two engine
       slots.
     - medium
     - Ready queue with a stated bound (specification 8.16).
     - scheduler unit case for the skew window with the ready-queue bound asserted; the rate-3/4 case stays open until that matrix exists
   * - R9
     - The layer-loop buffer was missing from the memory budget.
     - medium
     - Layer-loop FIFO added to the memory table (specification 7.5.3).
     - decoder memory table in specification 7.5.3 (52 EBR) against the out-of-context utilization in runs/ooc/decoder
   * - R10
     - A host reset of clk_dec alone drops a FIFO's write gate asynchronously
       just before an edge, so an unreset pointer takes a value that is
       neither its old nor its next one.
     - high
     - Every domain reset asserts and releases synchronously through two
       flip-flops in its own domain (specification 12.3).
     - top-level trace resets (each domain reset alone in mid-traffic) and traces reset_edges and capture_resets (a QSPI access, a descriptor pop, statistics and capture requests and capture offers at each domain reset's edges, each seen to fail with its port's gate removed, runs/resets); scheduler bench check that a descriptor waiting at a clk_dec release is popped in the first cycle after it; the rx unit bench's reset cases
   * - R11
     - After a long outage of one branch the two slot counters differ, so
       reading both banks at one branch's slot decodes the wrong codeword.
     - high
     - Each descriptor carries its own branch's slot, and the banks are
       addressed separately (specification 5.2, 11.1).
     - top-level traces fading and wrap, where the two branches' slots differ for every codeword and the summed decodes match the model bit for bit
   * - R12
     - A branch that joins with a 3 µs offset and slews at the drift limit
       takes 30 ms to settle, and becoming the reference earlier steps the
       output.
     - high
     - A joining branch's offset is loaded from the measured difference on
       the first codeword both deliver (specification 8.7).
     - model test timeline_row_a_valid_only_reloads_b and timeline_row_b_valid_only_reloads_a; top-level trace dead_a (branch A rejoins) with the output timing assertion
   * - R13
     - An iteration ledger that carries credit grants decoder time that has
       already passed, so later grants miss the cutoff.
     - high
     - Credit of one first decode is granted only to the retry at a fixed
       sequence distance and never carried (specification 8.5).
     - model tests ledger_credit_never_carried, ledger_rule1_grants_m_minus_2, ledger_rule2_when_m_minus_2_has_nothing; top-level cutoff assertion on every job of every trace
   * - R14
     - Offset errors add up at every reference change, so the latency
       wanders from 120 µs over a day of fading.
     - medium
     - The nominated branch pulls both offsets back to its target at the
       slew rate (specification 8.7).
     - model test timeline_nominated_branch_pull; full-length trace fading_long on the RTL (runs/long): every frame within 50 ns of branch A's pin time plus 120 µs where A's offset had settled, or of the stamp spacing otherwise
   * - R15
     - After a clk_dec reset the first present copy restarted the
       scheduler. A late copy of a codeword already announced, here after
       an outage with the far end 125 µs behind the predicted timeline and
       a reset 3 µs after that codeword's empty frame was announced,
       restarted it on the old sequence number, and the codeword was sent
       twice, as an empty frame and with data.
     - high
     - The last sequence number announced is kept through the reset, and
       only a copy newer than it sets the head (specification 8.13, 8.20).
     - top-level trace dec_late, which failed on the RTL before the fix
       (runs/decreset); model test scheduler_dec_reset_keeps_last_announcement
   * - R16
     - A far end returning more than about 118 µs behind the predicted
       timeline delivers copies whose empty frames were already pushed. The
       outage re-anchor took them, so each such sequence number was sent
       twice. Discarding them alone would lock the far end out, because the
       timeouts announce each sequence number just before its copy arrives.
     - high
     - A stale copy in the outage state discards the held empty frames and
       clears the head, and the first copy newer than the last announcement
       re-anchors the timeline (specification 8.14).
     - top-level trace late_return and scheduler unit case outage_stale,
       both failing on the RTL before the fix (runs/decreset); model test
       scheduler_late_return_keeps_announced_empty
   * - R17
     - A codeword announced before a clk_dec reset whose first decode had
       not finished left with the payload of the codeword 16 sequence
       numbers earlier, and one announced in the few cycles before its
       status write read that codeword's status too.
     - medium
     - The status is written in the cycle of the announcement, and the
       framer sends a zero payload when the status shows zero attempts
       (specification 8.20).
     - top-level trace resets (codeword 9045), now compared bit for bit with
       a zero payload; the status window of a few cycles is covered by
       reasoning only
   * - R18
     - The decoder's 52 block RAMs were PDPW16KD instances, which nextpnr
       lowers with the read halves the other way round from Yosys's inferred
       512 x 36 memories, so on the device one of the two groups would
       return its words with the halves exchanged; no simulation of the RTL
       or of the synthesized netlist can show it.
     - high
     - decoder_ram instantiates DP16KD in the pin order of Yosys's inferred
       memories, so all 88 blocks share one order (specification 7.5.3).
     - make bram-halves in CI: an inferred memory and decoder_ram packed by
       nextpnr, their DP16KD cells simulated against the RTL, failing on the
       earlier decoder_ram (runs/bram); which order the silicon has rests on
       the tools' sources, not a device
   * - R19
     - The decoder's DP16KD instances set REGMODE_B to OUTREG and left
       REGMODE_A at NOREG. In the 36-bit form the low half leaves on DOA
       under port A's setting, so it would arrive a cycle before the high
       half; the DP16KD model read the whole word through port B and no
       simulation showed it.
     - high
     - Both ports OUTREG with both output clock enables high, as nextpnr
       sets a PDPW16KD's single REGMODE on both (specification 7.5.3).
     - primitive model tests: refused 36-bit settings 0 and 1 (the model
       stops on differing REGMODEs and on OCEA low under OUTREG);
       make bram-halves, seen to stop on the earlier decoder_ram setting
       (runs/bram, section 5); the silicon's register for DOA was not
       measured on a device
   * - R20
     - The cycle ledger granted retries without charging the retry's own
       fixed cost. At 66.7 MHz and the slow corner (N = 767.85), a stream of
       rate-5/6 codewords that all fail at eight iterations leaves 91.85
       cycles per event, which granted one iteration; a retry that paid a
       24-cycle context load and its job switch would need 780 cycles per
       period, so the open-loop ledger would drift until a grant missed its
       cutoff.
     - high
     - The ledger counts engine cycles and charges the measured job switch J
       of both attempts: credit N - J - f x E(code), grant
       min(8, floor((credit - J) / E(target))) (specification 8.5). The
       engine has no context load phase (section 7.6.2), and J = 18 covers
       the worst measured switch of 17.9 cycles.
     - model: fhledger's worst-case and random streams and the engine
       accounting tests in model-test, seen to fail on an overdrawn ledger
       (N = 900); top-level traces worst_r34 and worst_mixed at the slow
       corner with the first-decode and retry-cutoff assertions (CI, 100
       codewords; tb-long, 800); `make tb-plant-ledger` shows the
       assertions failing with N planted at 863 cycles. Removing J alone
       changes no grant on these streams. fhledger's search over every
       periodic stream (runs/ledger/j_search.md) finds one that overdraws
       the model's engine without J, built as the long trace
       job_switch_long, but the RTL passes it with J planted at 0 because
       its job switches there cost under 13.9 cycles, so no RTL run shows a
       missing J charge
   * - R21
     - A code identifier mismatch between the branches was resolved by
       arrival order: the copy announced first decided the code. The order in
       which the two descriptors cross into clk_dec moves with the
       synchronizers' phase, so the model cannot reproduce it, and a
       front-end with a stuck identifier that arrives first hides every good
       copy of the other code.
     - high
     - On a mismatch the first decode uses the timeline reference branch's
       copy (A whenever present) with its own code, the only retry is copy B
       with its own code, never the summed LLRs, and the status carries the
       code-mismatch flag (specification 8.3, 8.4 and 8.15).
     - scheduler model tests and the scheduler bench's mismatch cases with
       both arrival orders; top-level traces code_switch and
       wrong_identifier (A, then B, naming the other code over windows in
       which A drops out so that B carries the timeline), compared bit for
       bit with the model in CI. Release 1.2 replaces the fix by the code
       decision of R25 and R26, which still takes nothing from the arrival
       order.
   * - R22
     - The stall-cover check named only the new code. Two jobs of different
       codes share the engine, so a rate-5/6 stall must be covered by a
       rate-3/4 phase of 14 cycles; a rate-5/6 order with a skew of 8 or more
       would lose about 170 cycles per codeword on an alternating stream.
     - medium
     - tools/gen_code.py checks every stall of both codes against the
       shortest phase of either (rate 5/6: 10 to 12, rate 3/4: 10 to 12,
       against 14).
     - the generator's check in model-test, seen to refuse a stall of 15 and
       a 4-cycle (tests/cases/code/bad_codes.py); the decoder smoke bench's
       mixed streams, which count no uncovered stall at the limit; trace
       worst_mixed
   * - R23
     - An edge-sign layout of 4 contexts x 6 layers x 16 positions cannot
       hold a rate-5/6 layer of 20 edges.
     - medium
     - The edge signs are addressed by context and edge index within the
       iteration, 4 x 128 words in the present 3 EBR (specification 7.5.3).
     - decoder unit bench on both codes, single jobs, mixed pairs in both
       orders and aborts of each code, bit-exact with the model (325 of 325
       jobs); decoder smoke streams of both codes
   * - R24
     - The three-job fallback does not fit the 16-word check-state RAM:
       three jobs of six layers need 18 words.
     - low
     - The fallback is not needed, because both codes keep every stall within
       the shortest phase (R22), so two jobs stay in flight and the check
       state takes 12 of 16 words. Its cost (360 more TRELLIS_DPR16X4, about
       2,200 LUT4, or EBR) is stated in specification 7.6.5.
     - not built; the decoder's utilization in runs/ooc/decoder shows the
       two-job check state
   * - R25
     - Comparing the two copies' failed-check fractions lets a clean copy
       with the wrong identifier beat a faded copy with the right one. A
       rate-5/6 stream with A's identifier stuck at 1, A clean at 30 dB and
       B at 22 dB: A fails about 288 of 576 rate-3/4 checks (0.50), B about
       203 of 384 (0.53 with its zero LLRs), so A's code is taken and every
       attempt decodes with the wrong matrix.
     - high
     - Each copy is judged only against a threshold of its own code and its
       own quality bin (magnitude sum in bins of 2,048), set from the
       model's measured fractions; the cleaner copy by magnitude sum decides
       when it is consistent and the other is not, an inconsistent cleaner
       copy gives the other copy's code, and the cleaner copy is then the
       first decode with the decided code, followed by the summed LLRs and
       the other copy (specification 8.3, 8.3.1, 8.4).
     - runs/evidence (fractions of both codes in both directions over the
       sweep's SNRs); model tests test_evidence and the decision rows of
       test_scheduler; scheduler bench cases evidence_rows,
       evidence_dec_reset and evidence_outage; top-level traces stuck_a
       (right copy B faded 8 dB while A's stuck identifier stays clean) and
       stuck_b in CI and their long forms in tb-long, bit-exact with the
       model; the FER columns with one identifier wrong (runs/fer)
   * - R26
     - A word that is a codeword of both codes is decided by row weight. A
       rate-5/6 stream of all-zero codewords with B's identifier stuck at 1,
       both branches at 26 dB: A fails 0.145 of its rate-5/6 checks and B
       0.110 of the rate-3/4 checks, so most such words leave as rate-3/4
       frames of 1,792 bits with success set.
     - medium
     - When both copies are consistent with their codes the word carries no
       evidence and takes the last code decided with evidence, which is
       codeword-level state in the scheduler and the model, unset at
       power-up, at a clk_dec reset and on entering the outage state (then
       A's identifier); the status flags such a codeword (frame bit 45,
       specification 8.3, 8.15).
     - top-level trace stuck_words (all-zero and low-weight words after an
       evidence decision, after a clk_dec reset and after an outage) in CI
       and stuck_words_long in tb-long; model tests of the unset state;
       scheduler bench case evidence_dec_reset
   * - R27
     - The plan's fraction table used (1 - (1 - p)^d) / 2 and left out the
       checks that a zero LLR fails, which raise a faded copy's fractions to
       about 0.48 (right code) and 0.60 (other code) at the rate-5/6 limit.
     - low
     - The fractions are 1 - (1 - z)^d (1 + (1 - 2p)^d) / 2 for the right
       code and 1 - (1 - z)^d / 2 for the other, and the thresholds come
       from the model's measured fractions, which count zero LLRs as the
       ranking does (specification 8.3.1).
     - fhevidence's measurement (runs/evidence, `make evidence`) beside the
       formula for every bin; `make evidence-check` regenerates the table
       from the committed fractions in CI
   * - R28
     - At QPSK every retry granted by the sequence-distance rule ends past
       its cutoff. QPSK, rate 5/6, every first decode failing: codeword m's
       retry is granted by event m + 2, about 7,207 to 7,608 clk_dec cycles
       after RT(m), and its eight iterations end at RT(m) + 8,230 to 8,631
       against the cutoff at RT(m) + 7,867.
     - high
     - Retry targets are chosen by age, the oldest failed codeword whose
       time before its cutoff still holds a full grant (m - 2 or m - 3 at
       256-QAM and 64-QAM, m - 1 or m at QPSK), one event may fund a
       second grant, and the event's credit is the period that follows
       codeword m (specification 8.5, 8.6).
     - fhledger streams of every profile with every first decode failing,
       and the release-1.2 target rule planted on a QPSK stream, which
       misses the cutoff of every grant (runs/ledger); scheduler bench
       cases qpsk_all_fail and qam16_all_fail; top-level trace worst_qpsk
       in CI and worst_qpsk_long in tb-long; retry_rescue (every failed
       first decode rescued before its cutoff, option +rescued) fails on
       the last 16-QAM codeword before a run of QPSK, which is older than
       the target age at the next event, and is kept outside CI as a listed
       miss (make tb-misses), with rescue_long in tb-long
   * - R29
     - A misread modulation moves the copy's last-symbol stamp beyond the
       skew window. Far end at 16-QAM, B reads 64-QAM: B's stamp falls 768
       ticks before A's, beyond the 400-tick window, so B's copy is the
       first and A's right copy is treated as absent.
     - high
     - Copies are matched and the skew window applied on start times
       (stamp less the copy's own period); a first copy that differs from
       the announcement and has the shorter period waits for a copy of the
       announced modulation; RT comes from the decided copy and a
       mismatched codeword stays out of the offset tracking; copies of
       different modulations are never summed (specification 8.2, 8.3,
       8.7).
     - scheduler bench cases misread_higher, misread_lower and
       profile_rows; model tests of matching on start time; top-level
       traces misread_mod and stuck_mod (towards a higher and a lower
       modulation on either branch) in CI, misread_long in tb-long
   * - R30
     - The ranking turns its parity registers eight positions per symbol.
       At 64-QAM a column is 16 symbols of six bits, and at 16-QAM and QPSK
       bit 4q + t is counted as 8q + t, so a clean copy fails about half
       the checks and a stuck identifier can no longer be refuted.
     - high
     - A regrouping stage after the demapper gives every later stage groups
       of eight LLRs in codeword order, 288 per codeword at every
       modulation (specification 4.4).
     - rx bench cases at every modulation; the model comparison of every
       descriptor's syndrome weight and magnitude sum on profile_steps,
       profile_cycle and adapt_fade in CI; runs/evidence per modulation
   * - R31
     - The trainer's timeouts of 1,280 cycles span one 256-QAM frame, and
       the hunt limit of 2,304 bytes is shorter than a QPSK frame. At
       16-QAM about three steps per sweep are judged bad inside the eye,
       and at QPSK every header error retrains the branch.
     - medium
     - A training step or lock wait that meets a frame is left unjudged and
       measured again, the hunt limit is 8,192 bytes, and the pass, the
       slip detection and the rejoin bound are derived at every modulation
       (specification 3.6.2, 3.6.3).
     - tb_trainer_guard passes under frames of every modulation; rx bench
       relock cases at 16-QAM and QPSK; top-level trace rejoin_mod (B
       rejoins at 16-QAM, A at QPSK, header errors at QPSK) with the
       testbench's retraining check, which fails on release 1.2's hunt
       limit
   * - R32
     - Timing out an unannounced codeword at the QPSK period loses empty
       frames. At 256-QAM with k and k + 1 missing on both branches, k + 1
       predicted at RT(k) + 4,608 breaks the spacing rule and is dropped, so
       a 1 ms joint outage announces 22 empty frames for 87 codewords.
     - medium
     - An unannounced codeword is predicted with the period of the last
       codeword with data, and a later copy is placed by the outage state's
       re-anchor (specification 8.8, 8.13).
     - scheduler bench case change_after_loss; top-level traces joint_loss
       and outage_mod in CI with the testbench's check of one empty frame
       per missing codeword; loss_change and loss_long, where two
       codewords lost after an announced change to a higher modulation
       still lose an empty frame (a known issue)
