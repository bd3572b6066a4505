<!--
============================================================================
README.md
Receive baseband image for a space-diversity LDPC modem
============================================================================
-->

# figurehead-ldpc

figurehead-ldpc is the receive baseband image of a space-diversity microwave
backhaul modem on an LFE5U-85F in the CABGA554 package. Two front-end
demodulators deliver the same symbol stream over LVDS with their own
drifting 100 MHz clocks, in 256-QAM, 64-QAM, 16-QAM or QPSK as the far end
chooses for each codeword. The image demaps both branches to soft bits, keeps
both copies in 21-codeword banks, ranks the branches, decodes each codeword
once on the better branch with one shared layered min-sum decoder (2,304 bits,
lifting 96, at rate 5/6 or 3/4 as each codeword names, with the code
decided from both copies when their identifiers differ), retries failures
from the summed soft bits or the other branch, and sends the payload on two LVDS pairs exactly 120 µs after the
codeword's last symbol. Histograms of LLR magnitude, iterations, outcome and
syndrome weight are kept in block RAM and flushed into 32-bit totals in an
external HyperRAM, failed codewords are captured there with both branches'
soft bits, and the board controller reaches every register and the HyperRAM
over QSPI.

The design is specified in doc/specification.rst, the ports, registers and
QSPI protocol in doc/interface.rst, and the design review's findings with
their coverage in doc/design_review.rst. Run records are under runs/.

## Status

Release 1.3.4 mends two faults of release 1.3.3: the soft bits captured
for a failed codeword before a jump of the far end's numbering, and the
frame time of a codeword whose copies name different modulations when a
codeword lost on both branches follows it. It also takes the reset out of
the HyperRAM bus's done, which limited clk_sys on grade 7, and changes
nothing else. Its RTL, constraints and flow are those of commit 7c7740d,
and the release run is run 30 (`make full RUN=run30`, fresh clone of
7c7740d, build/ on an empty folder). Run 29, of the mends alone (64d908a),
missed clk_sys on grade 7 on that path (runs/full/run29). Later commits change only records and
documents. Every figure below names its run or target, and the tests that
show the faults before and after the mend are in
runs/release_1_3_3_faults.

Changes from release 1.3.3:

| Area | Release 1.3.3 (ba450be) | Release 1.3.4 (7c7740d) |
|---|---|---|
| Bank slot counter | moved on by the sequence difference modulo 21, so after a jump a codeword with no air frame behind it could take a slot still to be captured or retried (all 7 records of capture_jump held another codeword's soft bits) | one slot per accepted frame, so a slot lives 21 air frames whatever the numbering does; a receive-domain reset returns it to the last descriptor's slot (specification 5.2, 5.3) |
| Period of a codeword of two possible periods | the boundary moved on by the timeouts taken, so a lost codeword passed by the next copy counted no air frame (misread_loss, 8 frames 3.84 µs late), the timeouts of a late copy of a changed modulation counted air frames that were not lost, and its re-anchor dropped the resolution (misread_loss_change, 8 frames 3.84 µs early) | the next start alone decides: the nearest of the readings with 0 to m - n - 1 lost air frames at either period, ties by the announcement of n; a re-anchor keeps the resolution (8.7, 8.8) |
| HyperRAM bus done | gated by the reset, which ran through the controller's completion logic | free of the reset; the completion pulses registered outside the reset branches take it at their inputs (run 29, 7c7740d) |

Release 1.3.3 mended one fault of release 1.3.2 (runs/release_1_3_2_faults):

| Area | Release 1.3.2 (f61b3f8) | Release 1.3.3 (ba450be) |
|---|---|---|
| Period of a codeword of two possible periods | the next codeword with data resolved it against RT(n) plus the announced period of every sequence number passed, so a jump directly behind n, or behind a codeword lost on both branches, kept the shorter period (7 of 8 frames of misread_jump up to 30.72 µs early) and sent empty frames for skipped numbers | the boundary moves on only by timeouts, the losses that had air frames; the numbers of a jump, passed in one decision, leave it (specification 8.7) |
| Timeout after such a codeword | its longer wait took effect a cycle after the entry's creation, and a comparison in that cycle could time out the successor of a codeword decided on its longer copy | the timeout flag is held clear for that cycle (8.8) |

Release 1.3.2 mended two faults of release 1.3.1 (runs/release_1_3_1_faults):

| Area | Release 1.3.1 (5691336) | Release 1.3.2 (f61b3f8) |
|---|---|---|
| Timeline of copies of two modulations | the decided copy when the decision had evidence, which can be a consistent misread copy (a frame 11.52 µs late and the next frame lost); otherwise the copy of the shorter period, moved to the longer one only when codeword n + 1 had data | the copy of the shorter period with or without evidence; the next codeword with data, across any gap, shows the period from its start less the announced periods between; the held empty frames between move with it, and the first announcement after the codeword carries the mark for the framer; the timeout after such a codeword waits the period difference longer (specification 8.7, 8.8, 8.18) |
| Local sequence number | moved on by one only by a gap of 16 or more, so a jump of 6 to 15 landed on the slot of a codeword in flight | counts the frames announced: every held empty frame that a codeword with data discards raises the local offset; the ledger's candidates follow it (8.15) |
| Offsets' miss count | gaps of 16 or more in one decision counted no miss | gaps of eight or more, so a jump of 8 to 15 no longer reloads both offsets and steps the timeline (8.15) |

Release 1.3.1 mended four faults of release 1.3:

| Area | Release 1.3 (11c5824) | Release 1.3.1 (5691336) |
|---|---|---|
| Timeline of copies of two modulations | RT from the decided copy, which without evidence could be the misread one (a frame up to 34.56 µs late, and the next codeword's frame lost) | the decided copy when the decision had evidence, otherwise the copy of the shorter period; the framer moves the frame to the longer period when the next codeword's start shows it (specification 8.7, 8.18) |
| Gaps of sequence numbers | passed 16 per decision, so a jump of 10,000 or more stalled the scheduler | any length in one decision; table entries, job tags and output buffer slots follow a local sequence number that a gap of 16 or more moves on by one, and such a gap counts no missed codewords for the offsets (8.13, 8.15) |
| Stale copies in the outage state | every copy not newer than the last frame announced, which let a late misread copy discard a gap's empty frames | only copies newer than the last codeword decided as data (8.13, 8.14) |
| clk_dec reset request | the global request alone, 10 ns when taken on one clk_sys edge | held three more clk_sys cycles, 40 ns (12.3.1) |
| Routed crossing check | every synchronizer within its destination period (15 ns into clk_dec) | Gray-coded buses within the shorter of their source and destination periods (14.2) |

Release 1.3 added adaptive modulation to release 1.2:

| Area | Release 1.2 (f91d135) | Release 1.3 (11c5824) |
|---|---|---|
| Link frame | 874 bytes, header flag bits sent as 0 | 3S + 10 bytes for S = 288, 384, 576 or 1,152 symbols; flag bits 1:0 the modulation, 3:2 the next codeword's as the far end announces it; an all-256-QAM stream is the release-1.2 stream (specification 2.1, 3.3) |
| Receive path | 16-PAM demapper, eight LLRs per symbol | Gray 2^k-PAM terms per modulation on the same four MULT18X18D, and a regrouping stage that gives the ranking, the banks and the LLR histograms 288 groups of eight per codeword at every modulation (4.1 to 4.4); frame length, payload CRC and stamp byte from the header; a training step or lock wait that meets a frame measured again; hunt limit 8,192 bytes, restarted on every whole idle cycle; rejoin bound derived per modulation (3.6.2) |
| Matching and readiness | skew window on the last-symbol stamps | on start times (stamp less the copy's own period); a first copy that differs from the announcement and has the shorter period waits for a copy of the announced modulation (8.2) |
| Decision | code from both copies | profile from both copies: THRESHOLD(code, modulation, qbin) measured per modulation, equal modulations as before, different modulations by the copy consistent alone or the last decided profile; copies of different modulations never summed, the other copy the only retry (8.3, 8.3.1) |
| Ledger | credit N = 767, targets m - 2 then m - 3 | credit N of the announced period (767, 1,023, 1,535, 3,071), the shorter when the copies' announcements differ; a debt that repays an announcement that proved too long; targets by age within 4,032 ticks (m - 2, m - 3, m - 1, m) and a second grant per event (8.5, 8.6) |
| Timeline | 1,152 ticks per codeword | each codeword's announced period, carried through a gap (8.7, 8.8) |
| Output frame | header bits 40 to 43 the code | bits 40-41 the decided modulation, 42-43 the code, bit 44 profile mismatch; a 256-QAM frame is bit for bit the release-1.2 frame (8.10) |
| Statistics, registers, capture | | per-profile 32-bit totals of codewords, first-decode and retry successes and losses (histogram 5, HyperRAM 0x600500); MOD_OVERRULED_COUNT (0x064); a quality window per branch of 2^n accepted codewords with mean and minimum W and the modulation mix (0x068 to 0x07C); record word 11 with both copies' modulations and announcements; VERSION revision 2 (interface document) |
| Host registers | FRAME_COUNT and EMPTY_DROP_COUNT cleared in the write cycle | cleared a cycle later, keeping the write cycle's event (run 24) |

### Met

| Item | Result | Run |
|---|---|---|
| Full size, grade 8 | every clock met on all four seeds: clk_dec 87.7 to 93.0 MHz (66.67 required), clk_sys 108.3 to 130.0, clk_rx_a 128.3 to 137.7, clk_rx_b 119.5 to 132.3 (100 required); no hold violation reported; ecppack packs; floorplan check passes | runs/full/run30 |
| Full size, grade 7 | every clock met on all four seeds: clk_dec 73.4 to 80.8, clk_sys 102.4 to 112.9, clk_rx_a 117.5 to 122.9, clk_rx_b 105.2 to 114.8; the committed seed 1 keeps 16.8 % on clk_dec, 6.3 % on clk_sys, 22.9 % on clk_rx_a and 13.6 % on clk_rx_b (aim 3 % met); seed 2 keeps 2.4 % on clk_sys; no hold violation; ecppack packs; floorplan check passes on all four | runs/full/run30 |
| Release bar | committed seed and at least one other clean on each grade, all four seeds reported, no allow-fail option: met on both grades with four clean seeds each (flow/full_report.py) | runs/full/run30/figures.md |
| Clock crossings, routed | every seed of both grades: 73 synchronized crossings and 12 dual-clock memory data paths, none over its bound, with Gray-coded buses held to the shorter of their two periods | runs/full/run30/crossings*.md; `make crossings-test` in CI |
| Interface budgets from the routed image | every seed of both grades, least margin 0.450 ns | runs/full/run30/budgets.md |
| Utilization, grade 8 seed 1 | 51,728 TRELLIS_COMB (51,608 at release 1.3.3), 33,407 FF, 99 EBR, 8 MULT18X18D, against estimates of 45,900 LUT4, 110 EBR and 8 MULT18; per unit in units.md | runs/full/run30 |
| Top-level testbench against the model | 53 of 53 CI traces bit-exact on every decoded bit, iteration count, source, code, modulation, mismatch and no-evidence flag and status, the statistics totals, capture records and registers read over QSPI; the new traces capture seven failed codewords before jumps of 12 to 1,000 (capture_jump, every record its own soft bits) and misread 16 air frames before one or two codewords lost on both branches, A and B, with and without evidence, the next run 256-QAM, 16-QAM or QPSK (misread_loss, misread_loss_change); every frame of copies of two modulations leaves at its air frame's last symbol + 120 µs | CI at 7c7740d |
| Unit benches | all pass: receive path (slot counter through resets), decoder, scheduler 31 of 31, statistics, host, capture, HyperRAM and reset | `make unit-test` in CI at 7c7740d |
| Ledger | fhledger with variable periods on every profile, QPSK then 256-QAM, a change at every codeword, drawn modulations, wrong announcements and lone misread copies: no cutoff missed and no grant after its bound; the release-1.2 target rule planted on QPSK streams misses all 3,984 grants, up to 1,551 cycles late (model-test requires that failure) | runs/ledger section 9 (release 1.3 model) |
| Thresholds per modulation | THRESHOLD(code, modulation, qbin) generated from 4.4 million measured copies per modulation; the separating bins are the top two or three of each profile | `make evidence-modulations`, runs/evidence |
| Full-length runs | 17 of 17 long traces bit-exact with the model and 16 passing every check (rescue_long misses 6 of 597 rescues, known issue 47): every profile at its nominal payload rate within 0.05 Mb/s, every frame after a change of modulation at RT + 120 µs, all 115 frames of copies of two modulations in misread_long at their air frames' last symbols + 120 µs, least first-decode margin 89.7 µs and least retry margin 36.0 µs | `make tb-long` from a fresh clone of 7c7740d, runs/long |
| Frame error rates | reduced sweep of every profile (30,000 codewords per point): 1 % FER after retries at 31.1, 25.6, 20.2 and 13.4 dB at rate 5/6 and 29.4, 24.2, 18.8 and 12.6 dB at rate 3/4 from 256-QAM to QPSK; switching points with 2 dB of hysteresis in specification 16.6 | `make fer CHUNKS=15 STREAM_CHUNKS=5` at 0aebdea, runs/fer |
| Out-of-context timing | the scheduler, output path and receive path of 64d908a and the HyperRAM controller of 7c7740d meet their targets and aims on grades 8 and 7, seeds 1 and 2: the scheduler 97.3 and 98.4 MHz at grade 7 (aim 88.9), the output path 141.6 and 145.7 on clk_sys (aim 133), rx_branch rx_clk 142.6 and 142.8 (aim 133), the HyperRAM controller 149.9 and 144.2 on clk_sys (aim 133); statistics 141.8 and host 137.9 on the receive clocks | runs/ooc/period_reading and runs/ooc/slot_counter (64d908a), runs/ooc/hram_done (7c7740d), runs/ooc/timeline (5691336), runs/ooc/modulation (808dd37), runs/ooc/profiles (a466c4b) |
| Planted faults | 23 of 23 CI rows caught; the resolution compare's row, rewritten to the new tie term, caught outside CI by the scheduler bench's misread_announced_long after a first run missed it (M68) | `make mutants` in CI at 7c7740d; `tools/mutants.py run --rows "^M6[58]$" --all`, tests/mutants/README.md section 13 |
| Line coverage of rtl/ over the CI traces | 93.0 % (3,918 of 4,211 lines, bar 90 %), 53 of 53 traces passing; scheduler 94.2 %, link_framer 95.0 %, output_framer 91.7 % | `make tb-coverage` from a fresh clone of 7c7740d, runs/full/run30/signoff.md |
| Smoke test on the synthesized netlist | clean, resets, fading, code_switch and profile_cycle on the release netlist equal to the RTL in every frame, host access, output pin, IRQ_N change and HyperRAM transaction: 371 passed, 0 failed; capture_jump, misread_loss, misread_loss_change and misread_jump on the netlist as well, 567 passed, 0 failed | `make gate-smoke-all` and `make gate-smoke GATE_CASE=...` from a fresh clone of 7c7740d, runs/full/run30/signoff.md |
| Four-state run (Icarus) | no unknown control output in 5,500 clk_sys cycles after power-up | `make four-state` from a fresh clone of 7c7740d, runs/full/run30/signoff.md |
| Murphi models | hyperram_msgs, bin_pipeline and bin_pipeline_set_stage with no error found, 13 of 13 planted faults caught | `make model` from a fresh clone of 7c7740d, runs/full/run30/signoff.md |
| CI | passes from a fresh clone with an empty HOME: 1,032 s (17.2 minutes) at ec29dd9, whose tests and sources are those of 7c7740d, beside the long traces and the netlist smoke runs (simulation 529 s with 53 of 53 traces in 260 s, implementation 227 s and planted faults 1,032 s side by side); aim 20 minutes | `bash .ci/run`, runs/full/run30/signoff.md |

### Open

- A failed first decode of the last 16-QAM codeword before a run of QPSK
  is not rescued, because it is older than the ledger's target age of
  4,032 ticks at the next event; retry_rescue is a listed miss outside CI
  and rescue_long misses 6 of 597 rescues (known issue 47).
- A codeword whose copies name different modulations without evidence
  takes the last decided profile or A's copy, not the announced
  modulation, so a front-end that misreads every codeword keeps the FER
  above 1 % at every SNR of the sweep (known issue 46). With the last
  decided profile unset, such a decision on A's copy misread towards a
  shorter period also raises the ledger's debt, and B's clean copy gets no
  retry before its cutoff (trace misread_rescue, a listed miss outside CI,
  known issue 57).
- A frame of two possible periods leaves at the shorter one when no
  codeword with data is announced before that launch time, up to 34.56 µs
  early if its air frame had the longer period, and it can take the wrong
  period when a codeword lost after it was announced wrong or changed the
  modulation (known issue 56).
- The grant bound of specification 8.6 does not close at 16-QAM and across
  changes of modulation; those margins rest on fhledger's engine
  accounting (known issue 48). The job switch charge J is still not shown
  needed by a failing RTL run (known issue 3).
- The full FER sweep (150 chunks per point, about 2.7 hours) was not run;
  the figures come from a sweep of a tenth of its size.

## Use

The test command, which CI runs through .ci/run, is

    make test

It runs three groups side by side (tools/run_test.sh), which share no
build folder: the simulation group lints the RTL, runs the model's unit
tests, checks the threshold table against its measured fractions, runs the
primitive models' tests and the unit benches of the receive
path, decoder, scheduler, statistics, HyperRAM controller, capture staging,
host registers and reset logic (four at a time), and the top-level testbench on the CI
traces (TB_JOBS at a time, 4 by default); the implementation group
runs the crossing check on the crafted reports of tests/cases/crossings,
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
| `make tb-misses` | the traces of tests/cases/miss_traces.txt, which fail on the present design and stay outside CI (known issues 47 and 57) |
| `make tb-coverage` | line coverage over the CI traces; fails if a trace fails or runs out of time |
| `make gate-smoke-all` | clean, resets, fading and code_switch on the synthesized netlist against the RTL (18 minutes with the netlist build at 0a0396c, on a shared machine) |
| `make gate-fault` | a planted netlist fault that the smoke run must catch |
| `make four-state` | the whole image four-state in Icarus for 60 µs from power-up |
| `make fer` | the frame error rate sweep of both codes, with the streams of one wrong identifier and of mixed codes (57 minutes on four jobs at 74be752, on a shared machine) |
| `make evidence` | the failed-check fractions of both codes measured by the model (runs/evidence) and the threshold table generated from them; `make evidence-check`, in CI, regenerates the table from the committed fractions and compares |
| `make tb-plant-ledger` | the ledger's period, job switch or first-decode limit, or a late abort (PLANT_ABORT_LATE_TICKS), planted in copies of the scheduler and the model, run on worst_mixed, where the testbench's assertions must fail |
| `make model` | the two Murphi models with their planted faults (needs the rumur package) |
| `make reset-unit` | the reset logic with the PLL model: a one-cycle board reset and lock loss at each phase of clk_sys against clk_dec must reset every domain for at least five of its cycles (in unit-test) |
| `make crossings-test` | flow/crossings.py on the crafted routed reports of tests/cases/crossings, which must refuse Gray bits over 10 ns into clk_dec (in make test) |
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
| Floorplan | specification, section 13.8; runs/full/run30/placement.png | placement regions with their cells and clocks, the release run's placement with a legend, drawn by flow/placement_png.py |
| Ports and registers | interface document | ports, start-up, links, register map, QSPI protocol and timing, outcome of requests that meet |
| Routed clock crossings | runs/full/run30/crossings*.md | every crossing of the release run (all four seeds of grades 8 and 7) with its routed delay against its bound, written by flow/crossings.py |
| Interface budgets | runs/full/run30/budgets.md; specification 8.25 and 10.11 | output link and HyperRAM margins from the release run's routed image, written by flow/budgets.py |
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
   the release RTL (specification 8.18). The release run, run 22, meets every
   clock on all eight runs and the committed grade-7 seed keeps 7.6 % or
   more on every clock, but grade-7 results still move with the netlist and
   the placement regions: run 21, with the output region changed, missed
   clk_sys on all eight runs (runs/full/run21), and run 29 (64d908a), whose
   RTL changes touched no clk_sys logic, missed clk_sys on grade 7 seeds 1
   and 2 through the HyperRAM reset copy, fixed at X72/Y84, and the bus's
   done gate, which 7c7740d removed (runs/full/run29). Every statistics path of run 17 is fixed at its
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
2. Out of context (`make ooc` at f91d135, seed 1 alone), every unit met
   every aim on both grades, but the scheduler with the code decision kept
   only 0.9 % above its grade-7 aim, on the timeline's operation register
   into its step register's reset. That path is registered in release 1.3,
   and the scheduler with adaptive modulation keeps 99.8 and 100.5 MHz at
   grade 7 on seeds 1 and 2 (12.3 % above the aim, runs/ooc/modulation at
   808dd37); `make ooc` as a whole was not run again, so runs/ooc/README.md
   still holds release 1.2's table. The statistics unit's clk_rx_b aim (149.1 MHz at
   grade 7) is met by a shorter route rather than a change at the cause of
   its release-1.1 limit, a bypass-to-write-data path inside one copy.
   Stage keys do not include the tool versions.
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
14. The rejoin bound after a glitching return, 755.9 µs at 256-QAM, 842.0 µs
    at QPSK and 934.2 µs on a stream that changes modulation (specification
    3.6.2), rests on an assumed 100 µs glitch window and on at most ten
    training steps at which no lane can see the pattern. The trace rejoin_damaged sends branch A's frames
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
    10 ns period. Gray-coded buses are known by their synchronizer
    instances' names (specification 14.2), so a new Gray bus with another
    synchronizer name would be held to its destination period only.
18. HyperRAM: the part's figures (latency code 6 with fixed double latency,
    CS# limits, power-up and reset recovery of 150 µs) are assumed and the
    part's configuration registers are never written. Reads are sampled at a
    fixed phase with no calibration, with 1.23 ns setup and 0.88 ns hold
    slack at grade 8 (0.89 and 1.14 ns at grade 7), and writes keep 0.70 ns
    of DQ setup slack (runs/full/run22/budgets.md, specification 10.11). The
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
    estimates and were not targeted (runs/full/run25/units.md): the link
    receivers take about 3,980 LUT4 equivalents against 1,800, the
    two-code ranking 6,070 against 3,600, the statistics 4,660 against
    1,800, the scheduler with the output buffer 4,090 against 2,500, and the
    HyperRAM controller with capture 2,550 against 2,100; the decoder takes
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
    about 1 µs apart. MOD_OVERRULED_COUNT follows the same rules. VERSION
    reads register map revision 2 from release 1.3.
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
45. The scheduler with the output buffer takes about 4,090 LUT4 equivalents
    against the requirements' 2,500 (run 25, units.md); the code decision
    added about 190 TRELLIS_COMB and 50 flip-flops out of context, and
    adaptive modulation about 780 LUT4 equivalents. The link receivers take
    3,980 against 1,800 and the statistics 4,660 against 1,800; the plan's
    estimate for adaptive modulation was 3,400 LUT4, and the image grew by
    about 2,380 TRELLIS_COMB.
46. A codeword whose copies name different modulations and carry no
    evidence takes the copy whose profile equals the last decided profile,
    or A's while that is unset; the announcement E(n) is not used in the
    decision (specification 8.3). Below the separating bins of
    THRESHOLD(code, modulation, qbin) every copy is consistent, so a
    front-end that misreads every codeword keeps its misread copy decided:
    the FER stream with A's modulation misread on every codeword never
    reaches 1 % FER, with a floor of 2.7e-2 (rate 5/6) and 1.7e-2 (rate 3/4)
    at 38 dB on 256-QAM (runs/fer). The traces misread_mod and stuck_mod
    pass bit-exact with the model, which makes the same decisions. Using the
    announcement as the tie-break of the no-evidence row was found by this
    sweep and not built. The frame time of such a codeword no longer
    follows this decision (item 56). The thresholds of 64-QAM, 16-QAM and QPSK were
    measured with other-code copies, not with copies demapped in the wrong
    constellation, and their lowest separating bins judge up to 4.9e-4 of
    other-code copies consistent (runs/evidence).
47. The last 16-QAM codeword before a run of QPSK is older than the target
    age of 4,032 ticks at the next event, so a failed first decode there
    gets at most the small second grant of its own event and is not
    rescued. The trace retry_rescue (every failed first decode rescued
    before its cutoff) fails on codewords 16315 and 16335 for this reason;
    it is kept outside CI as a listed miss (`make tb-misses`,
    tests/cases/miss_traces.txt). The limit came down from 4,800 ticks,
    at which a 16-QAM stream of random codes missed seven cutoffs by up to
    114 cycles in fhledger (runs/ledger section 9).
48. The grant bound of specification 8.6 does not close at 16-QAM and
    across changes of modulation, so those grants' margins rest on the
    model's engine accounting in fhledger (runs/ledger section 9), where no
    grant missed its cutoff on any stream. With every term at its worst (a
    QPSK announcement, the first copy misread as 256-QAM, the other copy
    absent and a full backlog) a first decode can finish up to 865 cycles
    past its cutoff and is then aborted and flagged (error bit 0); the
    accounting showed misses only with a wrong announcement at every
    twentieth codeword. The ledger's event now takes about 22 clk_dec
    cycles to its first grant and 33 to its second (about 6 at release
    1.2), while the accounting and the bound still take 6. A wrong
    announcement before a joint loss is not repaid, and the debt's 12 bits
    rest on a bound in the RTL comments, not an assertion.
49. The receive path's rejoin bounds keep 158 µs of the 1 ms limit at QPSK
    and 66 µs on a stream that changes modulation. A step that follows a
    bad step is measured once, which can extend a bad run by one step at
    16-QAM and two at QPSK (up to 200 ps of tap), exercised by
    tb_trainer_guard only. The acceptance timeout of 36,864 cycles is eight
    periods at QPSK. A header CRC error that escapes detection and corrupts
    the modulation field costs the following frame too. A link that sends
    idle bytes and no frames now stays locked, because the hunt restarts on
    every whole idle cycle (found by the receive bench, specification
    3.6.3).
50. The quality window (specification 9) counts the modulation mix exactly
    up to n = 7 and in units of 2^(n - 7) frames above it, has no reset of
    its own, so a receive reset does not restart it, leaves out a frame that
    arrives in the cycle in which n changes, and returns n to 6 at a clk_sys
    reset. No top-level trace writes QUALITY_CONTROL; the host bench covers
    n = 0, 1, 2, 9 and 12 and a change of n. Codeword bin RAM addresses 88
    to 95 are swept by every drain and never incremented.
51. The trace generator's adaptation uses the exact channel SNR of the
    better branch with no estimation error; a misreading front-end copies
    the right announcement and sends zero samples for the symbols it did
    not receive, and air frames lost to a longer misread frame are written
    as dead frames of that branch. W reaches 65,535 from 33.1, 27.0, 20.8 and
    13.8 dB (256-QAM to QPSK), and the LLR step of 0.5 was chosen at 256-QAM
    and not searched per modulation.
52. dec_late and late_return now pass at their release-1.2 placement only
    because the receive path keeps its release-1.2 descriptor push cycle
    and its link stays locked through the idle gap; capture_resets' first
    two clk_sys resets moved 795 and 780 ns earlier because branch A now
    delivers from codeword 30000, and dec_announce keeps its placement.
    These traces still sit on cycles found from the RTL's own timing. The
    testbench's empty-frame check predicts empty frames across a clk_dec
    reset, which specification 8.20 does not, so a codeword with no copy
    between such a reset and the next data codeword would be reported
    missing (found by reasoning). A frame whose last symbol comes up to
    about 270 ns before a receive reset can have its LLRs written and no
    descriptor, because its push falls in the reset.
53. Planted faults M54 (the ledger's age_floor widened) and M56 (the QPSK
    credit less three job switches) are missed by the scheduler bench and
    kept live outside CI (tests/mutants/README.md sections 8 and 10).
54. Out of context, the host registers' write-clear change of 11c5824 was
    not run again (runs/ooc/profiles is of the earlier host block), and the
    scheduler, output path and receive path of 64d908a and the HyperRAM
    controller of 7c7740d were run on seeds 1 and 2 only, in the working
    checkout rather than a fresh clone (runs/ooc/period_reading,
    runs/ooc/slot_counter, runs/ooc/hram_done). Specification 6.2 keeps the
    receive path's figures of 441a6a8. The reset logic's change of 5691336
    has no out-of-context run of its own; it is timed in runs 26 to 30 only.
55. Not every result target ran from a fresh clone of the release commit.
    `make full` (run 30), CI, coverage (over the 53 CI traces), the netlist
    smoke runs, the four-state run, `make tb-long`, `make tb-misses` and
    `make model` (Murphi) did (7c7740d). The reduced FER sweep ran at
    0aebdea; the decision and the model's FER path are unchanged since, and
    the FER does not depend on frame times or bank slots. `make
    evidence-modulations` and fhledger's streams ran on the scheduler model
    of release 1.3 (runs/evidence, runs/ledger), before the timeline took
    the shorter period's copy for codewords of two modulations, which moves
    their cutoffs earlier, and before the ledger's candidates followed the
    local number; model-test runs fhledger on every CI trace. The planted
    rows M65 and M68 were run alone on the tree of 64d908a, no row plants
    a fault in the slot counter (its reset return was planted by hand, see
    tests/mutants/README.md section 13) or in the resolution loop's other
    lines, and `tools/mutants.py run --all` was not run on the release.
    `make ooc` as a whole was not run. The specification's routed budget
    figures are run 22's, with run 30's differences stated in section
    13.8.1.
56. A codeword whose copies name different modulations is timed from the
    copy of the shorter period, and its frame moves to the longer period
    when the next codeword with data shows it and the first frame
    announced after the codeword reaches the framer before the launch
    (specification 8.7). When about ten codewords are missing on both
    branches at 256-QAM (two at QPSK), or the next codeword waits for a copy
    of an announced QPSK past the launch, a frame whose air frame had the
    longer period leaves up to 3,456 ticks (34.56 µs) early; the air-frame
    check lists such frames as not checked, and none occurred in the CI
    traces. The next start is read against every lost air frame at the
    announced period, so a wrong announcement for a lost codeword, or a
    lost air frame of another modulation, can make the wrong reading the
    nearest, and where a loss and a jump give the same start only the
    announcement of the codeword decides (found by reasoning; misread_jump
    covers such ties with a right announcement, none covers them with a
    wrong one). The cutoff of such a codeword is the shorter period's, so
    its attempts have up to 34.56 µs less time than its frame allows.
57. With the last decided profile unset, a codeword whose copies name
    different modulations and carry no evidence takes A's copy; when A
    misread the header towards a shorter period, the ledger's debt rises by
    the announced period's cycles less the misread one's, and the next
    event's credit no longer reaches B's clean copy, which is then never
    retried (misread_rescue, a listed miss: four of six failed first
    decodes not rescued). The frame times are right. Found by a trace
    written for the frame-time fault; not mended, because the debt rule
    takes the decided modulation as the air frame's.
58. A jump of the far end's numbering by 2 to 7 counts a miss per skipped
    sequence number for the offsets, and a gap of eight or more passed in
    one decision counts none, also when it was a real loss whose timeouts
    did not come first, for instance after an announcement of a longer
    period than was sent (found by reasoning). Such a loss keeps both
    offsets valid where eight misses would reload them. The model's unit
    tests have no case for the generator keys misread_valid and
    sign_errors, which are covered only by the traces that use them and by
    refusals seen once by hand.
