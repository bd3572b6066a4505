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
lifting 96, rate 5/6), retries failures from the summed soft bits or the other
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

Release 1.0 is commit 91e5d23: the RTL, constraints, flow and tests of this
release. Commits after it change records and documents only. Every figure
below names the run or target that made it; all of them were made from
fresh clones of 91e5d23 with build/ on an empty folder, except where a row
names another commit and why it still applies.

The release's full-size run is run 16 (`make full RUN=run16`, fresh clone
of 91e5d23). It reproduced run 14 (commit 8e45ced) exactly: the synthesized
netlist has the same cells, parameters, connections, nets and ports, and on
all eight runs every clock figure, every cell location and the
configuration file are the same (flow/compare_runs.py). CI (`bash .ci/run`,
`make test`) passed from a fresh clone of 91e5d23 with an empty HOME in
652 s (10.9 minutes), with the netlist smoke run, the long traces and the
full-size run sharing the machine.

### Met

| Item | Result | Run |
|---|---|---|
| Full size, grade 8 | every clock met on all four seeds, the committed seed 1 included: clk_dec 90.8 to 94.3 MHz (75 required), clk_sys 122.3 to 128.7, clk_rx_a 116.8 to 126.7, clk_rx_b 120.4 to 125.0 (100 required); no hold violation reported; ecppack packs; floorplan check passes | runs/full/run16 |
| Full size, grade 7 | every clock met on all four seeds, the committed seed 1 included: clk_dec 76.6 to 85.4 MHz, clk_sys 106.2 to 111.9, clk_rx_a 111.8 to 113.4, clk_rx_b 109.6 to 116.1; no hold violation reported; ecppack packs; floorplan check passes | runs/full/run16 |
| Release bar | committed seed and at least one other clean on each grade, all four seeds reported, no allow-fail option: met on both grades, checked by flow/full_report.py, which fails `make full` without it (seen to fail on run 15) | runs/full/run16/figures.md |
| Repeatable runs | the static placer runs one thread; run 16 from a fresh clone of the release equals run 14 on all eight runs, cell for cell | runs/full/run16, runs/full/repeat |
| Clock crossings, routed | grade 8 and grade 7, seed 1: all 56 synchronized crossings end in a synchronizer, a held request-and-acknowledge word or the CK level register, and settle within their bound (slowest the board pin inputs, 5.80 ns against 10 at grade 8; the CK step 0.77 and 1.06 ns against 5.0); the 12 dual-clock memory data paths lie within the separation of their structure (specification 14.1) | runs/full/run16/crossings.md, crossings_grade7.md |
| Interface budgets from the routed image | output link data-to-clock margin 1.344 ns at the receiver on both grades; HyperRAM CK step setup margin 6.13 and 5.84 ns, write DQ setup slack 0.70 and 0.72 ns, read capture setup slack 1.23 and 0.89 ns, hold 0.88 and 1.14 ns (grades 8 and 7), each with its assumed figures marked (specifications 8.25 and 10.11) | runs/full/run16/budgets.md |
| Utilization, grade 8 seed 1 | 43,678 TRELLIS_COMB, 28,025 FF, 96 EBR, 8 MULT18X18D, against estimates of 45,900 LUT4, 110 EBR and 8 MULT18; per unit in runs/full/run16/units.md | runs/full/run16 |
| Top-level testbench against the model | 15 of 15 CI traces bit-exact on every decoded bit, iteration count, source and status, the statistics totals, capture records and registers read over QSPI, IRQ_N at its pin, and the first-cycle checks after each domain reset (reset_edges, capture_resets) | `make tb-short` in CI at 91e5d23 |
| Unit benches | decoder 130 of 130 jobs; statistics 23 of 23 cases at 8-bit bins and 7 of 7 at 18; host 18 of 18; capture staging 26 checks; HyperRAM controller and device model; scheduler; receive path; primitive model checks 33 of 33 including the two refused 36-bit block RAM settings | `make unit-test` in CI at 91e5d23 |
| Block RAM data halves and output registers | an inferred 512 x 36 memory and decoder_ram packed by nextpnr, their DP16KD cells simulated against the RTL; fails on the earlier decoder settings (halves exchanged; low half unregistered) | `make bram-halves` in CI at 91e5d23, runs/bram |
| Line coverage of rtl/ over the CI traces | 94.4 % (3,161 of 3,348 lines, bar 90 %), every trace passing | `make tb-coverage` at 91e5d23 |
| Smoke test on the synthesized netlist | clean, resets and fading on the release netlist equal to the RTL in every frame, host access, output pin, IRQ_N and HyperRAM transaction: 219 passed, 0 failed | `make gate-smoke-all` at 91e5d23, runs/gate |
| Four-state run (Icarus) | no unknown value in 5,500 clk_sys cycles after power-up | `make four-state` at 91e5d23, runs/four_state run 6 |
| Full-length runs | fading_long and events_long bit-exact with the model; 86,808 frames per second; both links at 200 Mb/s, short only by their header-error frames; first bit within -2.6 to +12.5 ns of branch A's pin time plus 120 µs where A's offset had settled, stamp spacing within 50 ns elsewhere | `make tb-long` at 91e5d23, runs/long |
| Out-of-context timing | every unit meets its own clocks on grades 8 and 7, the host and HyperRAM pad runs included; the aims a third above them are met except by two grade-7 clocks (known issue 2) | `make ooc` at 65a0c74 and 91e5d23, runs/ooc |
| Murphi models | both models and the set-stage model run to completion with no error; every planted fault caught | `make model` at 91e5d23, runs/model |
| Planted faults in CI | 10 of 10 live rows caught (decoder, scheduler twice, pin plan, host registers, statistics, HyperRAM controller, link trainer, capture writer, capture staging); 7 rows listed as equivalent (tests/mutants/README.md) | `make mutants` in CI at 91e5d23, 652 s |
| Frame error rates | 1 % FER at 32.2 dB on the better-ranked branch, 30.9 dB on the summed LLRs | runs/fer, commit 2695769 (known issue 5) |
| CI time | 652 s from a fresh clone with an empty HOME, aim 20 minutes; the three groups of `make test` side by side: simulation 385 s, implementation 198 s, planted faults 652 s | `bash .ci/run` at 91e5d23 |

### Open

- Grade 7 is met on every seed of the release netlist, but with little to
  spare: the committed seed keeps 2.3 % on clk_dec (76.7 MHz), short of the
  3 % aim, and run 15, on a netlist that differs from the release's only in
  how two statements were written, missed clk_rx_a on grade 7 seeds 1 and 4
  (known issue 1).
- The QSPI timing budget of 10 MHz is not shown in the release placement
  (known issue 3).
- The rate-3/4 matrix is not written. The engine is fixed to four layers of
  weight 20; section 7.6.5 gives the provisional clock check.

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
| `make full RUN=name` | synthesis, nextpnr-ecp5 on grades 8 and 7, seeds 1 to 4 each, with the placement regions of flow/floorplan.py, ecppack and the regions' check on each, a hierarchical synthesis for the per-unit figures, the routed crossings and interface budgets of seed 1 on both grades, and the figures in runs/full/name; fails unless the release bar holds (the committed seed and one other clean on each grade) and every crossing and budget check passes |
| `make ooc` | every unit out of context on grades 8 and 7 at its target clocks and at the aims a third above them, each stage rerun only when its inputs change; table in runs/ooc/README.md |
| `make tb-long` | the full-length traces; tb/top/long_report.py turns them into rates and output timing |
| `make tb-coverage` | line coverage over the CI traces; fails if a trace fails or runs out of time |
| `make gate-smoke-all` | clean, resets and fading on the synthesized netlist against the RTL (707 s with the netlist build at 91e5d23, on a shared machine) |
| `make gate-fault` | a planted netlist fault that the smoke run must catch |
| `make four-state` | the whole image four-state in Icarus for 60 µs from power-up |
| `make fer` | the frame error rate sweep |
| `make model` | the two Murphi models with their planted faults (needs the rumur package) |
| `make bram-halves` | an inferred 512 x 36 memory and decoder_ram packed by nextpnr, their DP16KD cells simulated against the RTL (known issue 6); `make bram-halves-plant` checks that planted pin exchanges are seen |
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
| Floorplan | specification, section 13.8; runs/full/run16/placement.png | placement regions with their cells and clocks, the release run's placement with a legend, drawn by flow/placement_png.py |
| Ports and registers | interface document | ports, start-up, links, register map, QSPI protocol and timing, outcome of requests that meet |
| Routed clock crossings | runs/full/run16/crossings.md and crossings_grade7.md | every crossing of the release run (seed 1, grades 8 and 7) with its routed delay against its bound, written by flow/crossings.py |
| Interface budgets | runs/full/run16/budgets.md; specification 8.25 and 10.11 | output link and HyperRAM margins from the release run's routed image, written by flow/budgets.py |
| Out-of-context timing | runs/ooc/README.md | every unit on both grades at its target clocks and at the aims, written by flow/ooc/ooc_summary.py |

## Known issues

Each item gives the reason. Items found by reasoning or by a probe, not by a
failing test, say so.

Targets missed or not yet shown:

1. Grade-7 margin. The release netlist (runs 14 and 16) meets every clock on
   all four grade-7 seeds, but the committed seed keeps 2.3 % on clk_dec
   (76.7 MHz against 75), short of the 3 % aim. Its longest path, and that
   of grade 8 seed 1, is the scheduler's deadline check: the selected
   deadline through the 24-bit elapsed-time subtraction and comparison into
   its flag, 2.7 ns of logic and 10.3 ns of routing. Grade-7 results move
   with the netlist even when the logic does not: run 15, whose netlist
   differs from the release's only in how two statistics statements were
   written, missed clk_rx_a on seeds 1 and 4 (97.2 and 91.7 MHz) on branch
   A's link trainer and on its time base's Gray-to-binary conversion, which
   the mapper built as a ripple of eleven LUTs although the RTL writes each
   bit as its own reduction, and run 13 (commit 9166c31) missed clk_dec on
   seed 3 (72.7 MHz) on the same deadline check. Computing each deadline
   comparison a cycle ahead (with its result dropped when the deadline
   moves), a register stage in the trainer's clock-enable logic and a
   registered Gray decode would address these paths; none is made in this
   release, because each changes cycle timing that the scheduler bench, the
   receive bench and the model's stamps check, and a registered Gray decode
   moves every receive time stamp by one cycle. The release keeps run 14's
   netlist by keeping the Icarus-only forms out of synthesis
   (runs/full/run15). Any change of the RTL or the tools needs a full run of
   both grades again.
2. Out of context on the release RTL (seed 1, `make ooc`), every unit meets
   its own clocks on both grades, but two grade-7 clocks miss the aim of a
   third above them: the scheduler's clk_dec (97.4 MHz against 100, the
   deadline check of item 1) and rx_branch's receive clock (131.6 against
   133). The decoder, which missed the aim at 93.1 MHz on commit 9166c31
   because of its block RAMs' unregistered low half, now reaches 115.9 MHz.
   Each unit was run on seed 1 alone, and stage keys do not include the tool
   versions (runs/ooc).
3. The QSPI timing budget (specification 12.5) allows 10 MHz and rests on
   the pad routes of the host block placed alone, with the board
   controller's figures assumed. In the placement of run 12's repeat the
   QSPI pads route three to seven times longer (4.3 to 11.0 ns), which
   limits SCLK to 8.6 MHz at grade 8 and 8.2 MHz at grade 7 and releases IO
   16.9 to 17.8 ns after CS_N rises against 13 ns (specification 12.5.1). In
   the release run 16, flow/pad_routes.py gives the same paths 4.1 to 11.5
   ns at grade 8 and 4.9 to 10.2 ns at grade 7; the limits of section 12.5.1
   were not computed again from them. Placement regions for the QSPI target
   beside bank 1 (and for the HyperRAM controller) stalled the static
   placer's strict legalisation on all six probe runs and were dropped
   (specification 13.8); I/O registers for these pins were not tried.
Parts not built:

4. The rate-3/4 matrix. Frames with code identifier 1 are accepted and
   ranked against the rate-5/6 matrix, and findings R7 and R8 stay open for
   it.
Weaknesses and assumptions:

5. The retry policy recovers less than decoding the summed LLRs first: its
   FER stays 3 to 23 % above the summed first decode at every SNR of the
   sweep, because a retry gets only the credit of the codewords two and
   three later (runs/fer). The sweep (runs/fer) was made at commit 2695769
   and was not run again after the later changes of the scheduler's reset
   and outage handling and of the trace generator; those changes do not
   touch the decode and retry of a codeword outside resets and outages,
   which is reasoning, not a run.
6. Every 512 x 36 block RAM, the decoder's 52 included, is a DP16KD in the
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
7. The primitive models have no setup or hold window and a PLL that locks
   after 18 input cycles. The netlist smoke test shares them with the RTL
   run, so a fault in those models is invisible to it, and it simulates no
   timing.
8. Receive budget (specification 3.7): the DELAYF tap of 25 ps comes from
   the tool vendor's simulation model, not a datasheet, and the drift of the
   sampling point after training (0.25 ns) and the front-end skews are
   assumed. With a 20 ps tap the worst margin after drift is 0.526 ns at
   grade 7.
9. The rejoin bound of 600.4 µs after a glitching return rests on an assumed
   100 µs glitch window. The trace rejoin_damaged sends branch A's frames
   through its glitches and rejoins in 119.4 µs, but none of those damaged
   frames reached a descriptor, and the one damaged frame that did (on
   branch B) makes the model widen B's LLR totals instead of checking them.
   The receive bench's new passes with one far-end timing step catch the
   planted fault grace_restart; guard_short is caught only in the power-up
   burst, through a jitter draw that the longer schedule changed, so its
   catch is fragile. The full planted-fault list of the receive bench was
   not rerun. A training schedule that alternates normal and short gaps (16
   to 30 or 20 to 30 idle bytes, outside the front-end contract) makes the
   unchanged trainer judge good steps bad and relock in up to 358 µs (listed
   failing run +alternate_gaps, runs/training). A short gap in which no lane
   matches leaves its step to time out in the next frame, so the
   specification's claim that one gap shortened to 16 bytes costs at most
   one more period is doubtful; that single case was not run (found by
   reasoning).
10. A far end returning more than about 118 µs behind the predicted
    timeline, and a late copy of an announced codeword after a clk_dec
    reset, no longer send a sequence number twice (specification 8.13 and
    8.14, traces late_return and dec_late, runs/decreset). The codewords
    whose empty frames were already sent are lost although their copies
    arrived. The kept announcement lapses 73.4 to 78.6 ms after it is made,
    so a far end further behind than that would again restart on an old
    sequence number, and no run reaches the lapse (found by reasoning).
11. After a clk_dec reset a codeword without a finished attempt now leaves
    with a zero payload and the status of its announcement, compared bit for
    bit (resets, codeword 9045). A codeword whose kept attempt finished less
    than 2 µs before the reset has an undefined payload, which is not
    compared. No trace places a reset in the cycles between an announcement
    and the former status write, so that fix rests on reasoning. Statistics
    events that fall on a window change or a clk_sys reset are still
    resolved by trying the allowed alternatives against the observed totals
    (at most 4,096), because their order is free at the ports (interface
    section 7).
12. The routed-crossing check covers the dual-clock memories' data paths on
    both grades of the committed seed, but their bounds rest on
    write-to-read separations derived by reading the RTL (specification
    14.1), which no proof or assertion covers except the output buffer's
    quasi-static one. An EBR crossing has no routed segment, and the time a
    written word needs before the other port may read it is taken as the
    block's clock-to-output delay (4.26 ns at grade 8, 5.05 ns at grade 7,
    assumed), because the Trellis database gives none. The receive clocks
    are taken at their 10 ns period, and seeds 2 to 4 are not checked
    (runs/full/run12/routed_checks.md; the release run's tables are
    runs/full/run16/crossings.md and crossings_grade7.md).
13. HyperRAM: the part's figures (latency code 6 with fixed double latency,
    CS# limits, power-up and reset recovery of 150 µs) are assumed and the
    part's configuration registers are never written. Reads are sampled at a
    fixed phase with no calibration, with 1.23 ns setup and 0.88 ns hold
    slack at grade 8 (0.89 and 1.14 ns at grade 7), and writes keep 0.70 ns
    of DQ setup slack (runs/full/run16/budgets.md, specification 10.11). The
    LVCMOS18 outputs keep the default drive.
14. Capture keeps up with one failure in four codewords on an idle bus, but
    only one in six with host word accesses and one in eight with host block
    reads (specification 10.7). Failures during the 1 ms after a clk_sys
    reset or power-up are not captured, so the resets and fading traces
    capture nothing.
15. Statistics: the LLR totals saturate after 21.5 s at full load in one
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
16. The statistics unit bench infers take latency from the amounts flushed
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
17. The HyperRAM bench's device model counts the initial latency from the
    end of the command phase, as the specification does, unchecked against a
    datasheet. The drop counters reach 2^32 - 1 from a bench preload that
    forces the counter registers by name (tb_hram), so the test must follow
    a rename of those registers, and the carries of the low bits on the way
    to the limit are covered only by the counts from zero.
18. Reset edges (traces reset_edges and capture_resets, specification 17.4,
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
19. irq_n is declared inout so that simulation sees its output enable; the
    top-level testbench and the netlist smoke test model the board pull-up.
    The testbench checks the pin against IRQ_STATUS & IRQ_MASK within two
    clk_sys cycles in every CI trace, with the sources found from the values
    the registers show and the pulses at host_registers' inputs, so a source
    pulse missing in another block is seen by the model comparison only. The
    netlist smoke test compares the pin with the RTL run and was run on the
    clean trace alone (runs/gate). STATUS bit 0 is now PLL_LOST, a flag kept
    through clk_sys resets and cleared by the board reset. If the device's
    LOCK fell during its first acquisition after RESET_N rose, the flag
    would be set at power-up; the PLL model locks once, so this is not
    simulated (found by reasoning).
20. nextpnr gives ECP5 global clock nets no delay, so its hold check and the
    routed crossing and budget figures take clock-tree skew as zero, and a
    hold miss or a lost margin caused by skew would not be seen. The skew
    and phase of clk_sys90 against clk_sys stay assumed (specification
    10.11). nextpnr does not time clk_sys to clk_sys90, so flow/crossings.py
    and flow/budgets.py measure the HyperRAM CK step on the routed image of
    both grades (run 16, seed 1: 0.77 and 1.06 ns against 5.0 ns). The
    output link's forwarded clock carries constants, so its skew against the
    data rests on cell and pad-connection delays only. The setup of an
    ODDRX1F data input is nextpnr's placeholder of 0.1 ns, and the DQ and
    RWDS output enables, which reach their pads through fabric (about 2.8 ns
    at grade 8, 3.2 ns at grade 7), are in no budget (found by reading the
    routed netlist).
21. The FER sweep used block fading with a coherence of two codewords; slow
    fades were not swept. The code's girth is 6.
22. The decoder's job switch figure of 18 cycles assumes the scheduler
    offers the next job within 13 cycles of done_valid.
23. The latency after a start on the later branch: in fading_long branch A's
    first codeword was missing, so the timeline anchored on branch B, 1.80
    µs after A's target, and the nominated branch pulled it back at the slew
    limit over 1,449 codewords (16.7 ms); frames in that time keep the stamp
    spacing but not 120 µs from A's pin time (runs/long).
24. Resource figures against the requirements' estimates, which are
    estimates and were not targeted (runs/full/run16/units.md): the link
    receivers take about 3,480 LUT4 equivalents against 1,800, the
    statistics 4,460 against 1,800, the scheduler with the output buffer
    3,110 against 2,500, and the HyperRAM controller with capture 2,520
    against 2,100.
25. Synthesis merges inferred flip-flops with the same inputs whatever their
    keep attribute (found in run 9 by reading the netlist): the ranking's
    four per-row decision copies are one flip-flop, so only the register
    stage of that change is in the netlist (runs/full/run9). Copies that
    must survive are instantiated as TRELLIS_FF cells, as the clk_sys reset
    copies are, and flow/check_reset_copies.py checks those in the netlist
    (runs/full/run13_probes).
26. The placement regions choose cells by name prefix and clock, so a change
    of Yosys's naming can move cells in or out of a region;
    flow/check_floorplan.py applies the same selection to the placed netlist
    and fails a run whose selected cells lie more than six tiles out, but a
    cell that the selection misses is not checked. The static placer ignores
    regions in its global solution and its refinement can displace a
    region's cell across the boundary (read in the tool's source), which is
    why strays within six tiles are tolerated. Run 15 failed the check once
    (grade 8 seed 2, an output framer LUT 7 tiles out); the release run
    passes it on all eight runs.
27. The framer decides on a header one byte after its CRC byte, so the lock,
    the failure count and a retraining request take effect one receive cycle
    later than the byte (specification 3.6.3), and the statistics drain
    starts one clk_sys cycle after DRAIN_BUSY rises (9.4). Both are checked
    by the receive and statistics benches and the CI traces.
28. router2 routed seed 2 of run 5's netlist in 285 s but 5 to 13 % slower
    on every clock, and did not converge on seed 1; router1 is used
    (runs/full/run6/probes.md).
29. Coverage figures before commit bc9bffd came from a tb-coverage target
    that ignored a trace's failure: one such run at 642d59f lost the capture
    trace to the time limit and still reported 91.1 %. Whether the 91.1 % of
    commit 42e0398 was complete is not known.
30. The codeword bin RAM registers its request set once more (specification
    9.3). The Murphi model checks that rule only under an LLR copy's event
    pattern (SET_STAGE 1), so the codeword copy's own issue rules with it,
    increments first and a take gap of six cycles, rest on the statistics
    bench (found by reasoning).
31. The statistics flush FIFOs' EBR read data reach the RMW address and
    addend registers through two LUTs without a register, after 4.85 to 5.05
    ns of clock to output at grade 7. This was the longest clk_sys path of
    grade 7 seeds 3 and 4 in runs/full/run13_probes.
32. The planted-fault runner (tools/mutants.py) counts a row as caught
    whenever its check exits non-zero, so a fault whose mutated tree fails
    to build or lint would count as caught; the baseline run guards only
    against checks that fail on the unmodified tree. Whether each of the ten
    live rows failed in its test rather than its build was not checked row
    by row (found by reading the runner).
33. The trace capture_resets runs without interrupt service during its reset
    actions (option +no_irq_service) and writes IRQ_MASK after the last one,
    because service traffic ahead of a reset request had moved its
    single-cycle cases by a clk_sys cycle. IRQ_N is still compared with the
    registers in that trace, but interrupt service next to a reset edge is
    not tested.
34. The four-state run compiles two statements of the statistics unit in an
    element-by-element form (under __ICARUS__), because this machine's
    Icarus 13 stops on a whole-array assignment and on an array slice on a
    port; synthesis, Verilator and the netlist smoke run use the original
    form. The two forms are the same by the language's rules, which was
    read, not proved. Run 5 of the four-state record had compiled the
    original form with an Icarus 13 of the same version on an earlier
    machine; the difference was not found.
35. The static placer runs one thread so that a run repeats for the same
    netlist and seed; with eight runs side by side on an otherwise idle
    machine `make full` took 1,169 s (run 16).
