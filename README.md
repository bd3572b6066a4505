<!--
============================================================================
README.md
Receive baseband image for a space-diversity LDPC modem
============================================================================
-->

# figurehead-ldpc

figurehead-ldpc is the receive baseband image of a space-diversity microwave
backhaul modem on an LFE5U-85F in the CABGA554 package. Two front-end
demodulators deliver the same 256-QAM symbol stream over LVDS with their own
drifting 100 MHz clocks. The image demaps both branches to soft bits, keeps
both copies in 21-codeword banks, ranks the branches, decodes each codeword
once on the better branch with one shared layered min-sum decoder (2,304 bits,
lifting 96, at rate 5/6 or 3/4 as each codeword names), retries failures from the summed soft bits or the other
branch, and sends the payload on two LVDS pairs exactly 120 µs after the
codeword's last symbol. Histograms of LLR magnitude, iterations, outcome and
syndrome weight are kept in block RAM and flushed into 32-bit totals in an
external HyperRAM, failed codewords are captured there with both branches'
soft bits, and the board controller reaches every register and the HyperRAM
over QSPI.

The design is specified in doc/specification.rst, the ports, registers and
QSPI protocol in doc/interface.rst, and the design review's findings with
their coverage in doc/design_review.rst. Run records are under runs/.

## Status

Release 1.1 adds the rate-3/4 code. Its RTL, constraints and place-and-route
inputs are those of commit 90d7382, and `git diff 90d7382 -- rtl
constraints` is empty at every later commit. Later commits change the
routed crossing check (flow/crossings.py in e405386), the reference model
(the clk_dec reset time, the event code taken from the attempt), the
planted-fault runner and its table, tests, records and documents. The
release's other results were made at 91aaab3, whose RTL, constraints and
flow are those of 90d7382, from fresh clones with build/ on an empty
folder, except where a row names 7cb9944, at which CI ran again from a fresh
clone with an empty HOME after the last test and model changes. Every figure below names its run or
target.

Changes from release 1.0:

| Area | Release 1.0 (91e5d23) | Release 1.1 (90d7382) |
|---|---|---|
| Codes | rate 5/6 alone | rate 5/6 (code identifier 0) and the team's rate-3/4 code (identifier 1, 6 x 24 base matrix, 88 edges, no 4-cycles), chosen per codeword in every unit from the link frame's code identifier |
| clk_dec | 75 MHz (600 MHz / 8) | 66.67 MHz (600 MHz / 9), the lowest PLL output at which every codeword of either code, in any mix, gets its eight-iteration first decode at the slow clock corner with the measured job switch of 18 cycles (specification 7.6) |
| Ledger | R = 10 iterations per period | engine cycles: credit N - J - f x E(code), a grant of min(8, floor((credit - J) / E(target))) iterations, N = 767, J = 18, E = 80 or 88 (specification 8.5) |
| Mismatched identifiers | not handled | first decode on A's copy with its own code, the only retry from B's copy with its own code, the code-mismatch flag in the output frame and capture record (specification 8.3, 8.4) |
| Output frame | 1,984 bits | 1,984 bits at rate 5/6, 1,792 at rate 3/4 (1,728 payload bits, 150.0 Mb/s), first bit at RT + 120 µs for both; header bit 44 the code-mismatch flag, bits 46 and 47 the attempts |
| Decoder | four layers of weight 20 | layer count, row weights, stalls and readout length by job; check state per job in flight; edge signs by edge index; jobs of both codes in flight together |
| Ranking and statistics | 384 checks | syndrome weight over the frame's own code (576 checks at rate 3/4), STATS_CODE_SELECT for the iteration and syndrome histograms |
| QSPI and HyperRAM pins | fabric registers; QSPI at 8.6 MHz in the placed image | QSPI and the HyperRAM output enables in the I/O cells' registers; QSPI at 10.38 MHz or more with IO released 8.96 ns or less after CS_N rises (limits 10 MHz and 13 ns) |
| Receive paths | Gray decode as an eleven-LUT ripple, trainer enables unregistered | Gray decode in register stages, trainer comparisons registered, a short training gap restarts its step |
| Routed checks | crossings and budgets on seed 1 | on all four seeds of both grades, failing `make full` |

The release's full-size run is run 17 (`make full RUN=run17`, fresh clone
of 90d7382, report stage rerun at e405386 after the crossing check's fix).
CI (`bash .ci/run`, `make test`) passed from a fresh clone of 91aaab3 with
an empty HOME in 607 s (10.1 minutes), with the other result targets on
the same machine, and again from a fresh clone of 7cb9944 in 855 s
(14.3 minutes).

### Met

| Item | Result | Run |
|---|---|---|
| Full size, grade 8 | every clock met on all four seeds: clk_dec 88.3 to 94.7 MHz (66.67 required), clk_sys 116.4 to 120.5, clk_rx_a 124.5 to 133.1, clk_rx_b 123.4 to 136.9 (100 required); no hold violation reported; ecppack packs; floorplan check passes | runs/full/run17 |
| Full size, grade 7 | every clock met on seeds 1, 3 and 4, the committed seed 1 included (clk_dec 77.2, clk_sys 103.8, clk_rx_a 122.8, clk_rx_b 107.9 MHz, each 3.8 % or more above its target); seed 2 misses clk_sys at 99.3 MHz (known issue 1); no hold violation reported; ecppack packs; floorplan check passes on all four | runs/full/run17 |
| Release bar | committed seed and at least one other clean on each grade, all four seeds reported, no allow-fail option: met on both grades (flow/full_report.py) | runs/full/run17/figures.md |
| Clock crossings, routed | every seed of both grades: 65 synchronized crossings and 12 dual-clock memory data paths each, none over its bound | runs/full/run17/crossings*.md |
| Interface budgets from the routed image | every seed of both grades, least margin 0.450 ns; QSPI SCLK up to 10.49 and 10.38 MHz (limit 10), IO released 8.48 and 8.96 ns after CS_N rises (limit 13); HyperRAM DQ write setup slack 0.70 and 0.72 ns, DQ and RWDS driven 10.44 and 20.44 ns ahead of the first write edge, DQ released 1.64 ns before the part may drive; output link as in release 1.0 (specifications 8.25, 10.11, 12.5) | runs/full/run17/budgets.md |
| Utilization, grade 8 seed 1 | 48,244 TRELLIS_COMB, 31,110 FF, 99 EBR, 8 MULT18X18D, against estimates of 45,900 LUT4, 110 EBR and 8 MULT18; per unit in runs/full/run17/units.md | runs/full/run17 |
| clk_dec derivation | measured job switch 17.9 cycles at worst (both codes in turn, converging), 15.0 at the limit; 66.67 MHz leaves 27.85 cycles per period after a rate-3/4 first decode at its limit, 60 MHz fails by 48.94 (specification 7.6) | decoder-cycles at 3969361 |
| Top-level testbench against the model | 26 of 26 CI traces bit-exact on every decoded bit, iteration count, source, code, mismatch flag and status, the statistics totals, capture records and registers read over QSPI, among them code switches every few codewords, in a deep fade, across an outage and rejoin, at clk_dec resets, identifiers that disagree while the reference branch changes, and both worst-case streams at the slow clock corner with the first-decode and retry-cutoff assertions, and dec_announce's clk_dec reset two cycles after an announcement | `make tb-short` in CI at 7cb9944 |
| Unit benches | decoder 325 of 325 jobs on both codes and mixed pairs; scheduler 18 of 18 cases; statistics 25 of 25 at 8-bit bins and 9 of 9 at 18; host 18 of 18; capture staging 29 checks; HyperRAM 197 checks; receive path with rate-3/4 frames and the jitter-free trainer case; primitive model checks 33 of 33 | `make unit-test` in CI at 91aaab3 |
| Code generator | both codes checked (parity form, weights, encoder, 4-cycles, every stall of either code within the shortest phase of 14 cycles); seen to refuse a 4-cycle and a stall of 15 | `make model-test` in CI at 91aaab3 |
| Line coverage of rtl/ over the CI traces | 92.7 % (3,389 of 3,657 lines, bar 90 %), every trace passing | `make tb-coverage` at 91aaab3 |
| Smoke test on the synthesized netlist | clean, resets, fading and code_switch (both codes and a wrong identifier) on the release netlist equal to the RTL in every frame, host access, output pin, IRQ_N change and HyperRAM transaction: 308 passed, 0 failed | `make gate-smoke-all` at 91aaab3, runs/gate |
| Four-state run (Icarus) | no unknown control output in 5,500 clk_sys cycles after power-up | `make four-state` at 91aaab3 |
| Full-length runs | six long traces bit-exact with the model: 86,807 frames per second with 150.0 Mb/s of payload at rate 3/4, 86,808 and 166.7 Mb/s at rate 5/6, 158.3 Mb/s with the code changing every seven codewords; first bit within -2.6 to +15.3 ns of branch A's pin time plus 120 µs where A's offset had settled; the 800-codeword worst-case streams at the slow clock corner with no first decode cut short and no grant late (least margins 91.4 and 70.0 µs). The seventh trace of that commit's long list, dec_announce, missed its case and was moved into CI at efe9749, where it passes | `make tb-long` at 91aaab3, runs/long |
| Out-of-context timing | every unit meets its own clocks on grades 8 and 7, the host and HyperRAM pad runs included; the decoder for both codes reaches 104.6 MHz at grade 7 against the aim of 88.9; two grade-7 aims are missed (known issue 2) | `make ooc` at 91aaab3, runs/ooc |
| Murphi models | both models and the set-stage model run to completion with no error; every planted fault caught | `make model` at 91aaab3 |
| Planted faults in CI | 15 of 15 CI rows caught, among them the cycle ledger, the mismatch rule and the decoder's rate-3/4 code-store entries; over the whole table 20 live rows caught, one missed (known issue 37), 5 shown equivalent by identical netlists, 19 invalid and replaced (tests/mutants/README.md) | `make mutants` in CI at 7cb9944, 855 s; the whole table with `tools/mutants.py run --all` at ce2bd65 |
| Frame error rates | rate 3/4 below rate 5/6 at every SNR of the sweep and in every column; 1 % FER at 32.2 and 30.5 dB on the better-ranked branch, 30.9 and 29.2 dB on the summed LLRs and 31.0 and 29.6 dB after retries under the cycle ledger (rates 5/6 and 3/4) | `make fer` at 91aaab3, runs/fer |
| CI time | 855 s (14.3 minutes) from a fresh clone with an empty HOME, aim 20 minutes; simulation 373 s, implementation 201 s, planted faults 855 s side by side (607 s at 91aaab3 with 10 planted-fault rows in CI) | `bash .ci/run` at 7cb9944 |

### Open

- Grade 7 misses clk_sys on seed 2 of the release run (99.3 MHz), so the
  aim of every clock on every seed is not met; every grade-7 path that
  sets clk_sys or a receive clock lies in the statistics unit (known
  issue 1).
- The testbench assertions that guard the first decode and the grant
  cutoffs are seen to fail with the ledger's period planted at 863 cycles,
  but not with the job switch J removed, which changes no grant on the
  worst-case streams (known issue 3).

## Use

The test command, which CI runs through .ci/run, is

    make test

It runs three groups side by side (tools/run_test.sh), which share no
build folder: the simulation group lints the RTL, runs the model's unit
tests, the primitive models' tests and the unit benches of the receive
path, decoder, scheduler, statistics, HyperRAM controller, capture staging
and host registers (four at a time), and the top-level testbench on the CI
traces (TB_JOBS at a time, 4 by default); the implementation group
synthesizes the whole image, packs it with the constraints, checks the
pin plan against the netlist and runs the block RAM halves check; the third plants the faults of
tests/mutants/table.csv. Each group's log is printed at the end with its
stage times, and the run fails if any group fails. `make test-serial` runs
the same stages in one make call. Other targets:

| Target | What it does |
|---|---|
| `make full RUN=name` | synthesis, nextpnr-ecp5 on grades 8 and 7, seeds 1 to 4 each, with the placement regions of flow/floorplan.py, ecppack and the regions' check on each, a hierarchical synthesis for the per-unit figures, the routed crossings and interface budgets of all four seeds on both grades, and the figures in runs/full/name; fails unless the release bar holds (the committed seed and one other clean on each grade) and every crossing and budget check passes |
| `make ooc` | every unit out of context on grades 8 and 7 at its target clocks and at the aims a third above them, each stage rerun only when its inputs change; table in runs/ooc/README.md |
| `make tb-long` | the full-length traces; tb/top/long_report.py turns them into rates and output timing |
| `make tb-coverage` | line coverage over the CI traces; fails if a trace fails or runs out of time |
| `make gate-smoke-all` | clean, resets, fading and code_switch on the synthesized netlist against the RTL (23 minutes with the netlist build at 91aaab3, on a shared machine) |
| `make gate-fault` | a planted netlist fault that the smoke run must catch |
| `make four-state` | the whole image four-state in Icarus for 60 µs from power-up |
| `make fer` | the frame error rate sweep of both codes (21 minutes on four jobs) |
| `make tb-plant-ledger` | the ledger's period and the first-decode limit planted in copies of the scheduler and the model, run on worst_mixed, where the testbench's assertions must fail |
| `make model` | the two Murphi models with their planted faults (needs the rumur package) |
| `make bram-halves` | an inferred 512 x 36 memory and decoder_ram packed by nextpnr, their DP16KD cells simulated against the RTL (known issue 11); `make bram-halves-plant` checks that planted pin exchanges are seen |
| `make results` | every result above from committed files |

build/ holds every generated file and is not committed. A flow stage is
redone only when the content of its inputs changes.

## Hand-off

The documents and files below are handed over with the image. The
specification is "figurehead-ldpc receive image" and the interface
document "figurehead-ldpc interface", both under doc/.

| Item | Where | Contents |
|---|---|---|
| Pin and bank plan | specification, sections 13.1 to 13.7; constraints/figurehead.lpf | banks with their supply and free balls, the ball, standard and settings of every port, the placement rules, clock inputs and PLL parameters; both generated by tools/pinplan.py from the Trellis I/O database and checked against the netlist by `make check-pins` |
| Clock and reset plan | specification, section 12 | clocks, PLL settings (with section 13.6), time base, reset synchronizers, release order after reset, reset of one domain alone, QSPI timing budget |
| Floorplan | specification, section 13.8; runs/full/run17/placement.png | placement regions with their cells and clocks, the release run's placement with a legend, drawn by flow/placement_png.py |
| Ports and registers | interface document | ports, start-up, links, register map, QSPI protocol and timing, outcome of requests that meet |
| Routed clock crossings | runs/full/run17/crossings*.md | every crossing of the release run (all four seeds of grades 8 and 7) with its routed delay against its bound, written by flow/crossings.py |
| Interface budgets | runs/full/run17/budgets.md; specification 8.25 and 10.11 | output link and HyperRAM margins from the release run's routed image, written by flow/budgets.py |
| Out-of-context timing | runs/ooc/README.md | every unit on both grades at its target clocks and at the aims, written by flow/ooc/ooc_summary.py |

## Known issues

Each item gives the reason. Items found by reasoning or by a probe, not by a
failing test, say so.

Targets missed or not yet shown:

1. Grade-7 margin. Run 20 (RTL of e77ba5e, the code decision with the
   statistics, register-bus, HyperRAM and QSPI fixes of run19_timing) met
   every clock on all four seeds of both grades, grade-7 clk_sys 102.0 to
   113.6 MHz against 99.3 to 104.8 in run 17, but the committed seed kept
   only 2.0 % on clk_sys, on the output framer's drop rule (a subtraction
   and its comparison in one cycle, nine LUT levels). That path is split in
   the release RTL (specification 8.18). The release run's figures are in
   the Status section. Every statistics path of run 17 is fixed at its
   cause (specification 9.3, 9.4): the drain launch is a register per
   branch whose states clear only by sys_reset, the flush engine's pops come
   from their own registers, the bin copies' take flags are registered and
   each copy takes its bin from its own request, and the flush and event
   FIFOs' block RAM reads end at head registers. The register bus returns
   statistics and HyperRAM read data two cycles after reg_read, but the bus
   still crosses the die in one cycle as a pure route into the bus
   registers, and Yosys shares the statistics unit's address compare with
   the device block's write decode (run19_timing, grade 7 seed 3). A region
   for the QSPI target beside its pads lost 10 MHz of clk_sys on grade 7,
   so the target has none (flow/floorplan.py).
2. Out of context, every aim of the statistics, HyperRAM and host units
   is met on both grades, seeds 1 and 2 (runs/ooc/timing; the HyperRAM
   controller's clk_sys 145.1 and 154.1 MHz at grade 7, was 119.1, after
   the CAPTURE_READ_INDEX check was registered). The statistics unit's
   clk_rx_b aim (149.1 and 145.4 MHz at grade 7) is now met by a shorter
   route rather than a change at the cause of its release-1.1 limit, a
   bypass-to-write-data path inside one copy. The scheduler with the code
   decision keeps 94.8 MHz at grade 7 against the aim of 88.9 (runs/ooc/sched,
   seed 1, with the formula-only threshold table). The decoder, receive path
   and capture units were not run out of context again for this release,
   because their RTL did not change, and stage keys do not include the tool
   versions.
3. The job switch charge J of the cycle ledger (design review R20) is
   needed by the ledger's cost model but has not been shown needed by a
   failing RTL run. fhledger's search over every periodic stream of agreeing
   copies (runs/ledger/j_search.md) finds none that asks more than 760
   engine cycles per codeword with J charged, and one, a failing rate-5/6
   codeword alternating with a rate-3/4 codeword of five iterations, that
   asks 776 against 767.85 without it; the model's accounting misses from
   codeword 244 there. The RTL passes that stream as the long trace
   job_switch_long with J planted at 0 (least retry margin 40.7 µs against
   57.8 µs), because it spends less than 13.9 cycles per job switch on it.
   The grant bound of specification 8.6 holds for every stream but keeps a
   held-back term H with no closed form, so that every grant finishes before
   its cutoff still rests on the model's accounting over the listed and
   random streams. The search and the bound leave out codewords whose
   copies carry different codes. The abort of an attempt still running at
   its cutoff comes up to 26 clk_dec cycles (445 ns) late, and an attempt
   that finishes in that window is used as if it were in time, while its
   statistics event and capture offer were already taken at the cutoff, so
   the two can disagree with the frame (found by reading the RTL). With
   three readouts ahead in the decoder the last write could come after the
   framer's read of the slot; only the testbench assertion tb_output_order
   checks that order, and its payload half has not been seen to fail. A
   late attempt whose done_valid comes before its slot scan sets no
   cutoff-miss count.
4. Frame error rates (`make fer` at 91aaab3, runs/fer) come from the model
   over block Rayleigh fading with a coherence of two codewords, 300,000
   codewords per point from 18 to 38 dB. The retry policy stays 0.1 to
   0.4 dB behind the summed first decode, because a retry gets only the
   cycles left by the codewords two and three later, and at 66.67 MHz a
   rate-3/4 event at its limit leaves none. At 38 dB the rate-3/4 entries
   rest on 44 to 74 errors, below the 99 of every other entry; the LLR step
   of 0.5 was chosen on rate 5/6 and not searched again for rate 3/4; mixed
   streams and mismatched identifiers were not swept, and slow fades were
   not swept. That the engine's column order gives the same results rests on
   the min-sum argument of specification 7.3 and one test on 24 noisy words,
   not on a proof.

Weaknesses and assumptions:

5. The code decision (specification 8.3) can only refute a copy in the
   quality bins where the right-code and other-code fractions separate: bin
   15 (copy SNR above about 24.6 dB) for either code and bin 14 for a copy
   that names rate 3/4. Below them every copy is consistent, so a
   mismatched codeword carries no evidence and takes the last decided code.
   After power-up, a clk_dec reset or an outage that register is unset and
   such codewords take A's identifier, which is wrong while A is the stuck
   branch: in stuck_words_long codewords 764 to 787 (all-zero and
   low-weight words after an outage) left as rate-3/4 frames with success
   set, and in the FER sweep's first rate-3/4 chunk with A wrong at 18 dB the
   first evidence came at codeword 98. A wrong decision with evidence (a
   right copy just over its threshold) sets the register to the wrong code
   for the words without evidence that follow, and the register lags a
   far-end code change while the copies are below the separating bins
   (wrong_identifier loses codewords 16, 17 and 50 this way). When both
   copies are inconsistent the other copy's identifier is taken and stored
   as evidence. The bins of 2,048 were fixed before the measurement; finer
   top bins would give evidence more often. The thresholds come from the
   sweep's channel only (block Rayleigh, LLR step 0.5, 5 % noise-estimate
   error), and rate-5/6 bin 14 and rate-3/4 bin 13 miss the two-deviation
   rule by 4 and 7 checks, so more data could change them (runs/evidence).
   A rate-3/4 first decode that runs eight iterations grants no retry at
   all, so in a fade where every rate-3/4 first decode fails nothing is
   retried, and a rate-3/4 retry gets at most 7 iterations.
6. The worst measured job switch, 17.9 cycles (both codes in turn,
   converging), leaves 0.1 cycle under the ledger's J of 18. The smoke
   bench offers the next job in every cycle, and a scheduler that offers it
   later adds that delay to J; with J = 20 the first-decode rule still holds
   at 66.67 MHz (specification 7.6.4). After a rate-5/6 job leaves, the two
   rate-3/4 jobs that follow can inherit its write-back hold and wait up to
   3 cycles per stall, which the measured J includes.
7. The decoder's speculative start of the next iteration relies on a stall
   from the last layer to layer 0 of at least 7 + d(last) - d0, which the
   code store enforces and both codes meet (12 and 10); the generator now
   checks it too and refuses an order that breaks it. The three-job fallback was not built. The code store's
   three tables are ROMs that Yosys inferred into EBR; the netlist smoke run
   on code_switch decodes both codes through them.
8. The two-code ranking takes about 6,050 LUT4 equivalents against the
   3,600 estimate, because every parity input combines the taps of both
   shift tables. The frame's code reaches the ranking with no handshake; the
   margin is three receive cycles with no idle bytes and nineteen with the
   16 idle bytes of the link contract (worked out from the RTL), checked by
   a simulation assertion and by bench frames 16 idle bytes apart only.
9. Statistics for two codes: at the reset shift of 3 every rate-3/4
   syndrome weight of 504 or more lands in the last bin, so the host must
   set HIST_SHIFT(4) to 4 to cover 0 to 576. The copy whose identifier
   the code decision overruled is counted in no syndrome histogram. The event carries one code bit, which relies on the
   receiver discarding identifiers other than 0 and 1. A change of
   STATS_CODE_SELECT while events are in flight has no bench case.
10. The output framer and the scheduler's spacing rule take every data frame
    as 496 ticks long, so a rate-3/4 frame of 448 ticks is spaced 64 ticks
    more conservatively than needed. The decoder's readout length of 20 or
    18 columns is checked by a simulation assertion only, with no error flag
    in the image.
11. Every 512 x 36 block RAM, the decoder's 52 included, is a DP16KD in the
    pin order that Yosys gives inferred memories, so `make bram-halves` shows
    the packed cells returning every word as written (runs/bram). The
    decoder's blocks had been PDPW16KD instances, which nextpnr lowers with
    the read halves the other way round, so on the device one group would
    have returned exchanged words. That Yosys's order is the silicon's rests
    on the tools' history (by reading their sources), not on a device. The
    decoder's DP16KD instances then set REGMODE_B to OUTREG and left
    REGMODE_A at NOREG, so the low half, which leaves on DOA under port A's
    setting, would have arrived a cycle early; no simulation showed it,
    because the block RAM model read the whole 36-bit word through port B.
    Both ports are now OUTREG with both output clock enables high, and the
    model refuses differing settings (design review R19, runs/bram section
    5). Which register the silicon applies to DOA in this form was read from
    the tools' sources, not measured.
12. The primitive models have no setup or hold window and a PLL that locks
    after 18 input cycles. The netlist smoke test shares them with the RTL
    run, so a fault in those models is invisible to it, and it simulates no
    timing.
13. Receive budget (specification 3.7): the DELAYF tap of 25 ps comes from
    the tool vendor's simulation model, not a datasheet, and the drift of the
    sampling point after training (0.25 ns) and the front-end skews are
    assumed. With a 20 ps tap the worst margin after drift is 0.526 ns at
    grade 7.
14. The rejoin bound of 600.4 µs after a glitching return rests on an assumed
    100 µs glitch window. The trace rejoin_damaged sends branch A's frames
    through its glitches and rejoins in 119.4 µs, but none of those damaged
    frames reached a descriptor, and the one damaged frame that did (on
    branch B) makes the model widen B's LLR totals instead of checking them.
    The trainer now restarts a step's timer once when a gap that began after
    the step shows four good windows on two lanes at once and then ends with
    no lane matching, so one gap shortened to 16 bytes relocks in 87.7 µs in
    the receive bench (specification 3.6.2, runs/training); this rests on the
    assumption that a lane in its bad window never shows four good windows on
    two lanes at once, which the primitive models, having no setup or hold
    window, cannot test. The jitter-free case tb_trainer_guard catches the
    planted fault guard_short every time, but not grace_restart or
    grace_short, which only the branch bench catches. All 21 planted faults
    of the receive bench were caught (runs/training section 6).
15. A far end returning more than about 118 µs behind the predicted
    timeline, and a late copy of an announced codeword after a clk_dec
    reset, no longer send a sequence number twice (specification 8.13 and
    8.14, traces late_return and dec_late, runs/decreset). The codewords
    whose empty frames were already sent are lost although their copies
    arrived. The kept announcement lapses 73.4 to 78.6 ms after it is made,
    so a far end further behind than that would again restart on an old
    sequence number, and no run reaches the lapse (found by reasoning).
16. After a clk_dec reset a codeword without a finished attempt leaves with
    a zero payload and the status of its announcement, compared bit for bit
    (resets, codeword 9045), and the trace dec_announce places the reset two
    clk_dec cycles after an announcement, where the former status write
    fell (CI). That case depends on exact cycle placement, so a timing
    change shows as a missing case. The model places a clk_dec reset 200 ns
    after the end of the RESET_REQUEST write, from the RTL's 47 to 72 ns and
    the test host's timing, not from the observed first reset cycle. A
    codeword whose kept attempt finished less than 2 µs before the reset has
    an undefined payload, which is not compared. Statistics events that fall
    on a window change or a clk_sys reset are still resolved by trying the
    allowed alternatives against the observed totals (at most 4,096),
    because their order is free at the ports (interface section 7).
17. The routed-crossing check now runs on every seed of both grades, but the
    dual-clock memories' bounds rest on write-to-read separations derived by
    reading the RTL (specification 14.1), which no proof or assertion covers
    except the output buffer's quasi-static one. An EBR crossing has no
    routed segment, and the time a written word needs before the other port
    may read it is taken as the block's clock-to-output delay (4.26 ns at
    grade 8, 5.05 ns at grade 7, assumed), because the Trellis database gives
    none. A block RAM with one clock unconnected is taken as single-clock
    (the decoder's code-store ROMs). The receive clocks are taken at their
    10 ns period.
18. HyperRAM: the part's figures (latency code 6 with fixed double latency,
    CS# limits, power-up and reset recovery of 150 µs) are assumed and the
    part's configuration registers are never written. Reads are sampled at a
    fixed phase with no calibration, with 1.23 ns setup and 0.88 ns hold
    slack at grade 8 (0.89 and 1.14 ns at grade 7), and writes keep 0.70 ns
    of DQ setup slack (runs/full/run17/budgets.md, specification 10.11). The
    LVCMOS18 outputs keep the default drive.
19. Capture keeps up with one failure in four codewords on an idle bus, but
    only one in six with host word accesses and one in nine with host block
    reads at clk_dec 66.67 MHz, where the staging load takes 5.64 µs (one in
    eight at 75 MHz; specification 10.7). Failures during the 1 ms after a
    clk_sys reset or power-up are not captured, so the resets and fading
    traces capture nothing. The worst-case traces spend most of their run
    time reading capture records over QSPI, because a trace cannot turn
    capture off.
20. Statistics: the LLR totals saturate after 21.5 s at full load in one
    bin, so the host must read and clear them more often. With the RMW
    service of 6.67 µs a bin can have two threshold entries in its flush
    FIFO; the occupancy bound of 133 entries assumes one sweep per branch at
    a time (specification 9.6, by derivation). Queued sweeps past the FIFO
    credit are run by the unit case stats_queued_sweeps: with the RMW port
    stalled, ten sweeps of branch A fill the FIFO, the ninth waits for
    credit and no event is lost, but a bin that saturates while its take
    waits is not run. The Murphi model checks one bin copy with 5-bit bins,
    so the credit reserve that four copies need is checked by hand only
    (runs/model).
21. The statistics unit bench infers take latency from the amounts flushed
    (0.6 µs resolution) and allows a bounded loss after resets rather than
    an exact count. In stats_enable_cleared an event sent from 1 µs before
    to 2 µs after a write of STATS_CONTROL.ENABLE may be counted or not, so
    the exact cycle at which ENABLE takes effect is not checked.
    stats_rx_reset_while_stopped stops clk_rx_b for 0.5 µs, below the clock
    monitor's 1 µs; longer stops are the case stopped_rx_clock. At the top
    level a receive reset request made as its clock stopped was lost when
    the clock returned after 0.99 to 1.01 µs; this is fixed and checked in
    the host unit bench (rx_request_while_stopped), not in a top-level
    trace.
22. The HyperRAM bench's device model counts the initial latency from the
    end of the command phase, as the specification does, unchecked against a
    datasheet. The drop counters reach 2^32 - 1 from a bench preload that
    forces the counter registers by name (tb_hram), so the test must follow
    a rename of those registers, and the carries of the low bits on the way
    to the limit are covered only by the counts from zero.
23. Reset edges (traces reset_edges and capture_resets, specification 17.4,
    runs/resets): QSPI at a clk_sys release, a descriptor pop at a clk_dec
    release, a capture load cut by a clk_dec reset, capture offers in a
    clk_sys reset, 43 ns after its release, in the first cycle of a clk_dec
    reset and with the staging buffer loading or handed over at a clk_sys
    reset, and a frame cut by each receive reset are tested. No capture
    offer can follow a clk_dec release at once (the first came 125.7 µs
    after it), the HyperRAM requests wait for hram_ready, 0.98 ms after a
    clk_sys release, and no frame reaches the framer in the first cycle
    after a receive reset. The first frame after training is tested instead,
    but its sync word starts 241 and 242 cycles after the first aligned
    cycle, because training ends on idle bytes after a frame, and no trace
    has the shorter frame gap that would bring it closer. An offer in the
    first six clk_dec cycles of a clk_sys reset, whose order against the
    reset is free, is not placed. The capture_resets cases sit on cycles
    found from the RTL's own timing, so a timing change in the scheduler or
    the reset path can move them off, which the check reports as a missing
    case. Single gates of the statistics port, the descriptor pop, the
    capture offer, the capture writer's reset release and the framer each
    have a second gate behind them and fail no check alone. With the
    framer's two gates removed, the first-frame check passes and only the
    model comparison fails. Removing capture_enable's hram_ready gate is
    seen only by the port observer, because the records taken are released
    uncounted. After two clk_sys resets the LLR totals have an upper bound
    only. At a clk_sys reset DQ is released while CS# stays low for up to
    two cycles, which the device model accepts as an abort on the assumption
    that the part ignores a command cut before its sixth byte.
24. irq_n is declared inout so that simulation sees its output enable; the
    top-level testbench and the netlist smoke test model the board pull-up.
    The testbench checks the pin against IRQ_STATUS & IRQ_MASK within two
    clk_sys cycles in every CI trace, and irq_resets serves the interrupt
    just before every reset request and as the first access after every
    release. The netlist smoke run compares every irq_n change in time with
    the RTL run on all its traces, and a copy with one change moved by 1 ps
    must be rejected (runs/gate); it does not compare the pin with the
    registers inside the image. If the device's LOCK fell during its first
    acquisition after RESET_N rose, PLL_LOST would be set at power-up; the
    PLL model locks once, so this is not simulated (found by reasoning).
25. nextpnr gives ECP5 global clock nets no delay, so its hold check and the
    routed crossing and budget figures take clock-tree skew as zero, and a
    hold miss or a lost margin caused by skew would not be seen. The skew
    and phase of clk_sys90 against clk_sys stay assumed (specification
    10.11). The setup of an ODDRX1F data input is nextpnr's placeholder of
    0.1 ns. The QSPI and HyperRAM pins now use the I/O cells' registers: the
    IO release after CS_N rises rests on an assumed preset-to-output delay of
    2.0 ns, which the Trellis database lacks; IO is held only 0.45 ns beyond
    the interface's 25 ns at grade 8; the part is assumed to drive no sooner
    than the first CK edge after the command; the tristate register beside
    the DDR cells rests on nextpnr's packer, not on a device; and abc9 had
    dropped the reset of an asynchronous-reset I/O register that resets to 0,
    so the output registers reset to 1 and flow/budgets.py checks that
    connection on every run. The QSPI target's logic lies about 60 tiles from
    its pads, and its paths into the I/O cell registers took 9.47 and 9.74 ns
    at grade 7 in a probe (runs/full/io_registers).
26. The FER sweep used block fading with a coherence of two codewords; slow
    fades were not swept. Both codes have girth 6.
27. The mapper deepens every path shorter than the image's longest, because
    abc9's default script gives every output one required time, the slowest
    arrival, and its area passes then relax the shorter paths; a kept net
    only becomes one more output with that time. abc9's -D is ignored below
    the longest path (the netlist is bit for bit the same). ABC's `&if -t`
    gives each output its own best arrival and stops it, for 4,188 more
    LUT4 (52,466 TRELLIS_COMB, +12 %) and 17 to 35 MHz more on the receive
    clocks at grade 7, with clk_sys and clk_dec unchanged (runs/mapper).
    The release does not use it (SYNTH_IF_OPTIONS is empty by default): the
    clocks that limit grade 7 did not move, its netlist failed the floorplan
    check on one seed, and the deepened paths that did limit a clock were
    split in the RTL instead (the output framer's drop rule). So grade-7
    results still move with the netlist. flow/synth_units.tcl and the
    out-of-context scripts ignore the option.
28. The latency after a start on the later branch: in fading_long branch A's
    first codeword was missing, so the timeline anchored on branch B, 1.80
    µs after A's target, and the nominated branch pulled it back at the slew
    limit over 1,449 codewords (16.7 ms); frames in that time keep the stamp
    spacing but not 120 µs from A's pin time (runs/long).
29. Resource figures against the requirements' estimates, which are
    estimates and were not targeted (runs/full/run17/units.md): the link
    receivers take about 3,430 LUT4 equivalents against 1,800, the
    two-code ranking 6,050 against 3,600, the statistics 4,470 against
    1,800, the scheduler with the output buffer 3,170 against 2,500, and the
    HyperRAM controller with capture 2,540 against 2,100; the decoder takes
    24,700 against 27,000.
30. Synthesis merges inferred flip-flops with the same inputs whatever their
    keep attribute (found in run 9 by reading the netlist): the ranking's
    four per-row decision copies are one flip-flop, so only the register
    stage of that change is in the netlist (runs/full/run9). Copies that
    must survive are instantiated as TRELLIS_FF cells, as the clk_sys reset
    copies are, and flow/check_reset_copies.py checks those in the netlist
    (runs/full/run13_probes).
31. The placement regions choose cells by name prefix and clock, so a change
    of Yosys's naming can move cells in or out of a region;
    flow/check_floorplan.py applies the same selection to the placed netlist
    and fails a run whose selected cells lie more than six tiles out, but a
    cell that the selection misses is not checked. The static placer ignores
    regions in its global solution and its refinement can displace a
    region's cell across the boundary (read in the tool's source), which is
    why strays within six tiles are tolerated. Run 15 failed the check once
    (grade 8 seed 2, an output framer LUT 7 tiles out); the release run
    passes it on all eight runs.
32. The framer decides on a header one byte after its CRC byte, so the lock,
    the failure count and a retraining request take effect one receive cycle
    later than the byte (specification 3.6.3), and the statistics drain
    starts one clk_sys cycle after DRAIN_BUSY rises (9.4). Both are checked
    by the receive and statistics benches and the CI traces.
33. router2 routed seed 2 of run 5's netlist in 285 s but 5 to 13 % slower
    on every clock, and did not converge on seed 1; router1 is used
    (runs/full/run6/probes.md).
34. Coverage figures before commit bc9bffd came from a tb-coverage target
    that ignored a trace's failure: one such run at 642d59f lost the capture
    trace to the time limit and still reported 91.1 %. Whether the 91.1 % of
    commit 42e0398 was complete is not known.
35. The codeword bin RAM registers its request set once more (specification
    9.3). The Murphi model checks that rule only under an LLR copy's event
    pattern (SET_STAGE 1), so the codeword copy's own issue rules with it,
    increments first and a take gap of six cycles, rest on the statistics
    bench (found by reasoning).
36. The statistics flush FIFOs' block RAM reads now end at head registers
    (specification 9.4). The capture staging block RAM's output into the
    capture writer, 5.05 ns of clock to output and 8.95 ns in all, became
    the longest clk_sys path of grade 7 seed 2 in run19_timing.
37. The planted-fault runner counts a row as caught only when the mutated
    tree lints and builds and its check then fails; a row that does not is
    invalid, stays in the table and gets a replacement drawn by the script
    (tests/mutants/README.md). The constant operator widens declarations and
    slices, which lint rejects, so 16 of the 19 invalid rows are widenings,
    and code-store swaps that index the other code's table out of range stop
    Verilator's lint with an internal error. Row M37 (read_beyond at > for
    >=) is missed by capture-unit, which never reads the record word 736 that
    it changes; it is kept live outside CI. The runner reports the first line
    that matches its failure pattern, which for M8 and M28 is a note
    containing "error". The netlist comparison that shows a row equivalent
    cannot cover code under `ifndef SYNTHESIS`.
38. The trace capture_resets still runs without interrupt service during its
    reset actions (option +no_irq_service), because service traffic ahead of
    a reset request had moved its single-cycle cases by a clk_sys cycle;
    interrupt service next to reset edges is tested by irq_resets instead.
    No interrupt clear lands in the same clk_sys cycle as a reset, and no
    clk_sys reset cuts a service transaction.
39. The four-state run compiles two statements of the statistics unit in an
    element-by-element form (under __ICARUS__), because this machine's
    Icarus 13 stops on a whole-array assignment and on an array slice on a
    port; synthesis, Verilator and the netlist smoke run use the original
    form. The two forms are the same by the language's rules, which was
    read, not proved. Run 5 of the four-state record had compiled the
    original form with an Icarus 13 of the same version on an earlier
    machine; the difference was not found.
40. The static placer runs one thread so that a run repeats for the same
    netlist and seed; with eight runs side by side on an otherwise idle
    machine `make full` took 1,169 s (run 16).
41. OVERRULED_COUNT is cleared by every clk_dec reset, so the testbench
    reads it before its readout's own reset and the model predicts the
    count since the last earlier clk_dec reset. Two host writes closer than
    about three clk_dec cycles would merge into one clear; QSPI writes are
    about 1 µs apart. The register-map revision in VERSION still reads 1,
    although releases 1.1 and 1.2 added STATS_CODE_SELECT and
    OVERRULED_COUNT (found by reading the RTL).
42. The model finds the scheduler's outage state from timing: a timeout of
    codeword k is taken when no copy of k or later has been popped by its
    predicted RT(k) + 8.32 µs, with a 0.5 µs margin that covers the
    deadline checker's latency. A pop within that margin that would change a
    later decision without evidence is written as a model error line. No
    trace has shown such an error, and the margin is not proved. The
    scheduler bench infers its own outage rule more simply (a codeword that
    a branch never delivered), and no bench case has one copy with a payload
    error beside a missing copy.
43. Capture record word 10 with the evidence flags of a mismatched codeword
    is checked by the capture and scheduler benches; at the top level the
    CI traces capture it for agreeing copies, and whether a failed
    mismatched codeword is captured depends on the trace (runs/long).
    test_evidence.cpp asserts exact counts that hold for the present
    threshold table and must be reviewed if the table changes, and
    fhevidence is not rebuilt when evidence_table.h changes (it reads only
    the bin shift and count from it).
44. A branch whose clock is dead when a statistics drain starts no longer
    spends a cycle in its request state, so DRAIN_BUSY can clear one
    clk_sys cycle earlier than in release 1.1; the statistics bench case
    stopped_rx_clock passes.
45. The scheduler with the output buffer takes about 3,310 LUT4 equivalents
    against the requirements' 2,500 (run 20, units.md); the code decision
    added about 190 TRELLIS_COMB and 50 flip-flops out of context.
