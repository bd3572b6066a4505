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

The full-size figures come from run 12 at commit da95a70, the release:
the RTL and placement regions of run 7 (commit d0f863e) with the statistics
bin RAM's request bit found without the adder. The test figures were run at
the commits named in each row. CI (`bash .ci/run`, `make test`) passed from
a fresh clone with an empty HOME at the release commit da95a70 in 711 s
(11.9 minutes), while the netlist smoke build and the coverage run shared
the machine, and at e258f93 in 805 s with eight place-and-route runs
sharing it. Every row names the run or target that made it.

### Met

| Item | Result | Run |
|---|---|---|
| Full size, grade 8 | every clock met on all four seeds, the committed seed 1 included: clk_dec 85.1 to 96.4 MHz (75 required), clk_sys 115.6 to 122.7, clk_rx_a 112.4 to 135.4, clk_rx_b 120.6 to 129.8 (100 required); no hold violation reported; ecppack packs | runs/full/run12 |
| Full size, grade 7 | every clock met on seeds 1, 2 and 4, the committed seed 1 included: clk_dec 80.1 to 85.2 MHz, clk_sys 100.3 to 108.3, clk_rx_a 106.9 to 114.1, clk_rx_b 105.7 to 109.1; seed 3 misses clk_sys (98.3 MHz); no hold violation reported; ecppack packs | runs/full/run12 |
| Routing of every seed | all eight runs routed in 8 to 18 minutes each with eight side by side, seed 1 included, with the placement regions of specification 13.8; seed 1 had not routed within two and a half hours in runs 4 and 5 | runs/full/run6 to run12 |
| Clock crossings, routed | grade 8 and grade 7, seed 1: all 56 synchronized crossings end in a synchronizer, a held request-and-acknowledge word or the CK level register, fed by a flip-flop or a pad, and settle within their bound (slowest the pad inputs, 6.24 and 6.97 ns against 10; the CK step 0.77 and 1.06 ns against 5.0); the 12 dual-clock memory data paths lie within the separation of their structure (worst LUT RAM path 3.84 and 4.44 ns against 10) | runs/full/run12/crossings.md, crossings_grade7.md |
| Utilization, grade 8 seed 1 | 43,574 TRELLIS_COMB, 27,995 FF, 96 EBR, 8 MULT18X18D, against estimates of 45,900 LUT4, 110 EBR and 8 MULT18; per unit in runs/full/run12/units.md | runs/full/run12 |
| Top-level testbench against the model | 10 of 10 CI traces bit-exact on every decoded bit, iteration count, source and status; every histogram total (120 per trace), the statistics and capture registers and every stored record read over QSPI equal the model's | `make tb-short` in CI at da95a70 |
| Capture at the top level | trace capture: 12 failed codewords, 8 records stored and equal to the model bit for bit, 4 dropped as busy, 0 as full | `make tb-short` in CI at da95a70 |
| Domain resets through RESET_REQUEST | trace resets: each domain reset alone in mid-traffic, outcome of specification 12.4 checked frame by frame by the model | `make tb-short` in CI at da95a70 |
| Rejoin within 1 ms | rejoin_glitch, the returning clock glitching at the edge of the front-end contract: 130.9 to 211.6 µs; bound 600.4 µs by derivation (specification 3.6.2) | `make tb-short`, runs/training |
| Full-length runs | fading_long and events_long bit-exact with the model on the RTL of run 7; 86,808 frames per second; both links at 200 Mb/s, short only by their header-error frames; first bit within -2.6 to +12.5 ns of branch A's pin time plus 120 µs where A's offset had settled, stamp spacing within 50 ns elsewhere | runs/long, RTL of 642d59f |
| Unit benches | decoder 130 of 130 jobs; statistics 20 of 20 cases at 8-bit bins and 7 of 7 at 18; HyperRAM controller 183 checks; capture staging 26 checks; host 15 of 15 cases; scheduler 12 of 12; receive path pass | `make unit-test` in CI at da95a70 |
| Line coverage of rtl/ over the CI traces | 94.3 % (bar 90 %), every trace passing | `make tb-coverage` at da95a70 |
| Smoke test on the synthesized netlist | clean, resets and fading equal to the RTL in every frame, host access, other output pin and HyperRAM transaction on the netlist of the release RTL, da95a70 (219 checks); capture and a planted netlist fault on an earlier netlist | runs/gate |
| Four-state run (Icarus) | no unknown control output in 5,500 clk_sys cycles after reset, on the release RTL | runs/four_state, run 4 |
| Interface timing budgets | front-end receive (specification 3.7), output link (8.25), HyperRAM (10.11) and QSPI (12.5), each with its assumed figures marked; the output link and HyperRAM margins computed by flow/budgets.py from run 12's routed pad connections and clk_sys to clk_sys90 paths on both grades, the least 0.70 ns (HyperRAM write setup, grade 8) | specification, runs/full/run12/budgets.md |
| Out-of-context timing | every unit meets its own clocks on grades 8 and 7 on the release RTL, seed 1, the host and HyperRAM pad runs included; the aims a third above them are met on grade 8 and missed by three grade-7 clocks (known issue 2) | `make ooc`, runs/ooc |
| Murphi models | both run to completion; the bin pipeline modelled with its four stages and two bypasses; 12 planted faults caught | runs/model |
| Frame error rates | 1 % FER at 32.2 dB on the better-ranked branch, 30.9 dB on the summed LLRs | runs/fer |
| Planted faults in CI | 10 of 10 live rows caught: decoder, scheduler (one in its reset handling), LPF, host registers, statistics, HyperRAM controller, link trainer, capture writer and capture staging; 7 rows listed as equivalent (tests/mutants/README.md); the group took 1,000 s, up from 423 s, with the receive bench built twice | `make mutants` at 6bfe71a |
| CI time | 711 s from a fresh clone, aim 20 minutes, with the three groups of `make test` side by side (simulation 711 s, implementation 332 s, planted faults 423 s), other runs sharing the machine | `bash .ci/run` at da95a70 |

### Open

- Grade 7 seed 3 misses clk_sys (98.3 MHz), and seed 1 meets it by 0.3 %
  (known issue 1).
- The floorplan check fails on grade 8 seed 1 and grade 7 seeds 1 and 3:
  one bank read-address LUT lies 9 tiles outside its region (known issue 3).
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
| `make full RUN=name` | synthesis, nextpnr-ecp5 on grades 8 and 7, seeds 1 to 4 each, with the placement regions of flow/floorplan.py, ecppack and the regions' check on each, a hierarchical synthesis for the per-unit figures, and the figures in runs/full/name |
| `make ooc` | every unit out of context on grades 8 and 7 at its target clocks and at the aims a third above them, each stage rerun only when its inputs change; table in runs/ooc/README.md |
| `make tb-long` | the full-length traces; tb/top/long_report.py turns them into rates and output timing |
| `make tb-coverage` | line coverage over the CI traces; fails if a trace fails or runs out of time |
| `make gate-smoke-all` | clean, resets and fading on the synthesized netlist against the RTL (about 30 minutes with the netlist build) |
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
| Floorplan | specification, section 13.8; runs/full/run12/placement.png | placement regions with their cells and clocks, the release run's placement with a legend, drawn by flow/placement_png.py |
| Ports and registers | interface document | ports, start-up, links, register map, QSPI protocol and timing, outcome of requests that meet |
| Routed clock crossings | runs/full/run12/crossings.md | every crossing of the release run (grade 8 seed 1) with its routed delay against its bound, written by flow/crossings.py |
| Out-of-context timing | runs/ooc/README.md | every unit on both grades at its target clocks and at the aims, written by flow/ooc/ooc_summary.py |

## Known issues

Each item gives the reason. Items found by reasoning or by a probe, not by a
failing test, say so.

Targets missed or not yet shown:

1. Grade 7 margins are thin. Run 12 (commit da95a70), the release, meets
   every clock on seeds 1, 2 and 4, but seed 1's clk_sys is 100.29 MHz
   against 100 and seed 3 misses it at 98.3 MHz. Grade-7 results moved by
   up to 8 MHz between runs of nearly the same RTL: run 11, the RTL of run 7
   without the bin RAM change, met only seed 2, and its seed 3 did not
   reproduce run 7's placement (the multi-threaded placer is the likely
   cause, not investigated). Since run 6 every grade-7 miss is in clk_sys,
   on paths of 2 to 4 ns of logic and 7 to 10 ns of routing between clk_sys
   blocks spread across the die: the codeword histogram's increment into
   its request bit (still the longest path of grade 7 seeds 1 and 3 in run
   12), the one clk_sys reset flip-flop's route into the HyperRAM
   controller's bus logic, and in runs 8 to 10 the register bus's address
   decode and the reset's route into the statistics drain control. Runs 8
   to 10 tried register copies, a bus stage and narrower regions, which lost
   clk_sys on both grades (runs/full/run8 to run10), because Yosys merged
   the copies (found in run 9). The probes of runs/full/run13_probes, with
   the codeword bin RAM's request set registered and the reset copies kept
   as TRELLIS_FF cells, met clk_sys on grade 7 seeds 1 to 4 (100.6 to 108.3
   MHz, seed 1 at 101.2) but missed clk_rx_a on seed 3 (98.0 MHz, logic not
   changed), and met every clock on grade 8 seeds 1 to 4. The reset copies are placed beside the original flip-flop,
   not by their units, so the HyperRAM reset route of 3.2 ns stays on seed
   2. With the HyperRAM copy placed at the controller by hand, seeds 1 and
   3 met every clock with 3 % margin (clk_sys 108.3 and 110.8 MHz), but
   that constraint is not in the flow, so the aim of 103 MHz on seed 1 is
   not met by the flow.
2. Out of context on the release RTL (seed 1), every unit meets its own
   clocks on both grades, but three grade-7 clocks miss the aim of a third
   above them: the scheduler's clk_dec (93.0 MHz against 100, the deadline
   checker), the output framer's clk_sys (124.1 against 133) and the
   statistics unit's clk_sys (129.6 against 133). Each unit was run on seed
   1 alone, so the seed spread is not known, and the statistics, HyperRAM,
   host and scheduler units must be run again on the release commit after
   their changes (runs/ooc). Stage keys do not include the tool versions.
3. The floorplan check fails on some seeds of the release configuration:
   one LUT of a bank's read address, on clk_dec and without a flip-flop of
   its own, is displaced outside its branch region by
   nextpnr's refinement (runs 7, 11 and 12, 9 to 15 tiles; in run 12 also
   one of branch A's); the check's margin of eight tiles
   for such strays is this project's choice, from the six tiles seen in run
   6. Leaving the bank's read side out of the region, as runs 8 to 10 did,
   removes the stray but was not kept with the rest of those runs.

Parts not built:

4. The rate-3/4 matrix. Frames with code identifier 1 are accepted and
   ranked against the rate-5/6 matrix, and findings R7 and R8 stay open for
   it.

Weaknesses and assumptions:

5. The retry policy recovers less than decoding the summed LLRs first: its
   FER stays 3 to 23 % above the summed first decode at every SNR of the
   sweep, because a retry gets only the credit of the codewords two and
   three later (runs/fer).
6. Every 512 x 36 block RAM, the decoder's 52 included, is a DP16KD in the
   pin order that Yosys gives inferred memories, so `make bram-halves`
   shows the packed cells returning every word as written (runs/bram). The
   decoder's blocks had been PDPW16KD instances, which nextpnr lowers with
   the read halves the other way round, so on the device one group would
   have returned exchanged words. That Yosys's order is the silicon's rests
   on the tools' history (by reading their sources), not on a device.
7. The primitive models have no setup or hold window and a PLL that locks
   after 18 input cycles. The netlist smoke test shares them with the RTL
   run, so a fault in those models is invisible to it, and it simulates no
   timing.
8. Receive budget (specification 3.7): the DELAYF tap of 25 ps comes from the
   tool vendor's simulation model, not a datasheet, and the drift of the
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
    not rerun. A training schedule that alternates normal and short gaps
    (16 to 30 or 20 to 30 idle bytes, outside the front-end contract) makes
    the unchanged trainer judge good steps bad and relock in up to 358 µs
    (listed failing run +alternate_gaps, runs/training). A short gap in
    which no lane matches leaves its step to time out in the next frame, so
    the specification's claim that one gap shortened to 16 bytes costs at
    most one more period is doubtful; that single case was not run (found
    by reasoning).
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
    (runs/full/run12/routed_checks.md).
13. HyperRAM: the part's figures (latency code 6 with fixed double latency,
    CS# limits, power-up and reset recovery of 150 µs) are assumed and the
    part's configuration registers are never written. Reads are sampled at a
    fixed phase with 1.38 ns setup and 0.73 ns hold margin at grade 8 and no
    calibration, and writes keep 0.71 ns of setup slack (specification
    10.11). The LVCMOS18 outputs keep the default drive.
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
    (0.6 µs resolution) and allows a bounded loss after resets rather than an
    exact count. In stats_enable_cleared an event sent from 1 µs before to
    2 µs after a write of STATS_CONTROL.ENABLE may be counted or not, so the
    exact cycle at which ENABLE takes effect is not checked.
    stats_rx_reset_while_stopped stops clk_rx_b for 0.5 µs, below the clock
    monitor's 1 µs; longer stops are the case stopped_rx_clock. At the top
    level a receive reset request made as its clock stopped was lost when the
    clock returned after 0.99 to 1.01 µs; this is fixed and checked in the
    host unit bench (rx_request_while_stopped), not in a top-level trace.
17. The HyperRAM bench's device model counts the initial latency from the
    end of the command phase, as the specification does, unchecked against a
    datasheet. The drop counters reach 2^32 - 1 from a bench preload that
    forces the counter registers by name (tb_hram), so the test must follow
    a rename of those registers, and the carries of the low bits on the way
    to the limit are covered only by the counts from zero.
18. Reset edges (traces reset_edges and capture_resets, specification
    17.4, runs/resets): QSPI at a clk_sys release, a descriptor pop at a
    clk_dec release, a capture load cut by a clk_dec reset, capture offers
    in a clk_sys reset, 43 ns after its release, in the first cycle of a
    clk_dec reset and with the staging buffer loading or handed over at a
    clk_sys reset, and a frame cut by each receive reset are tested. No
    capture offer can follow a clk_dec release at once (the first came
    125.7 µs after it), the HyperRAM requests wait for hram_ready, 0.98 ms
    after a clk_sys release, and no frame reaches the framer in the first
    cycle after a receive reset. The first frame after training is tested
    instead, but its sync word starts 241 and 242 cycles after the first
    aligned cycle, because training ends on idle bytes after a frame, and
    no trace has the shorter frame gap that would bring it closer. An offer
    in the first six clk_dec cycles of a clk_sys reset, whose order against
    the reset is free, is not placed. The capture_resets cases sit on
    cycles found from the RTL's own timing, so a timing change in the
    scheduler or the reset path can move them off, which the check reports
    as a missing case. Single gates of the statistics port, the descriptor
    pop, the capture offer, the capture writer's reset release and the
    framer each have a second gate behind them and fail no check alone. With
    the framer's two gates removed, the first-frame check passes and only
    the model comparison fails. Removing capture_enable's hram_ready gate
    is seen only by the port observer, because the records taken are
    released uncounted. After two clk_sys resets the LLR totals have an
    upper bound only. At a clk_sys reset DQ is released while CS# stays low
    for up to two cycles, which the device model accepts as an abort on
    the assumption that the part ignores a command cut before its sixth
    byte.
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
20. The QSPI timing budget (specification 12.5) allows 10 MHz and rests on the
    pad routes of the host block placed alone, with the board controller's
    figures assumed. In the release placement the QSPI pads route three to
    seven times longer (4.3 to 11.0 ns), which limits SCLK to 8.6 MHz at
    grade 8 and 8.2 MHz at grade 7 and releases IO 16.9 to 17.8 ns after
    CS_N rises against 13 ns (specification 12.5.1, found by reading the
    repeat of run 12's seed 1, runs/full/run12/repeat.md).
21. nextpnr gives ECP5 global clock nets no delay, so its hold check and the
    routed crossing and budget figures take clock-tree skew as zero, and a
    hold miss or a lost margin caused by skew would not be seen. The skew
    and phase of clk_sys90 against clk_sys stay assumed (specification
    10.11). nextpnr does not time clk_sys to clk_sys90, so flow/crossings.py
    and flow/budgets.py measure the HyperRAM CK step on the routed image of
    both grades (run 12, seed 1: 0.77 and 1.06 ns against 5.0 ns). The
    output link's forwarded clock carries constants, so its skew against the
    data rests on cell and pad-connection delays only. The setup of an
    ODDRX1F data input is nextpnr's placeholder of 0.1 ns, and the DQ and
    RWDS output enables, which reach their pads through fabric (about 2.8 ns
    at grade 8, 3.2 ns at grade 7), are in no budget (found by reading the
    routed netlist).
22. The FER sweep used block fading with a coherence of two codewords; slow
    fades were not swept. The code's girth is 6.
23. The decoder's job switch figure of 18 cycles assumes the scheduler offers
    the next job within 13 cycles of done_valid.
24. The latency after a start on the later branch: in fading_long branch A's
    first codeword was missing, so the timeline anchored on branch B, 1.80 µs
    after A's target, and the nominated branch pulled it back at the slew
    limit over 1,449 codewords (16.7 ms); frames in that time keep the stamp
    spacing but not 120 µs from A's pin time (runs/long).
25. Resource figures against the requirements' estimates, which are
    estimates and were not targeted (runs/full/run12/units.md): the link
    receivers take about 3,470 LUT4 equivalents against 1,800, the
    statistics 4,420 against 1,800, the scheduler with the output buffer
    3,090 against 2,500, and the HyperRAM controller with capture 2,510
    against 2,100.
26. Synthesis merges inferred flip-flops with the same inputs whatever their
    keep attribute (found in run 9 by reading the netlist): the ranking's
    four per-row decision copies are one flip-flop, so only the register
    stage of that change is in the netlist (runs/full/run9). Copies that
    must survive are instantiated as TRELLIS_FF cells, as the clk_sys reset
    copies are, and flow/check_reset_copies.py checks those in the netlist
    (runs/full/run13_probes).
27. The placement regions choose cells by name prefix and clock, so a
    change of Yosys's naming can move cells in or out of a region;
    flow/check_floorplan.py applies the same selection to the placed
    netlist and fails a run whose selected cells lie more than eight tiles
    out, but a cell that the selection misses is not checked. The static
    placer ignores regions in its global solution and its refinement can
    displace a region's cell across the boundary (read in the tool's
    source), which is why strays within eight tiles are tolerated.
28. The framer decides on a header one byte after its CRC byte, so the lock,
    the failure count and a retraining request take effect one receive
    cycle later than the byte (specification 3.6.3), and the statistics
    drain starts one clk_sys cycle after DRAIN_BUSY rises (9.4). Both are
    checked by the receive and statistics benches and the CI traces.
29. router2 routed seed 2 of run 5's netlist in 285 s but 5 to 13 % slower on
    every clock, and did not converge on seed 1; router1 is used
    (runs/full/run6/probes.md).
30. Coverage figures before commit bc9bffd came from a tb-coverage target
    that ignored a trace's failure: one such run at 642d59f lost the capture
    trace to the time limit and still reported 91.1 %. Whether the 91.1 %
    of commit 42e0398 was complete is not known.
31. The codeword bin RAM registers its request set once more (specification
    9.3). The Murphi model checks that rule only under an LLR copy's event
    pattern (SET_STAGE 1), so the codeword copy's own issue rules with it,
    increments first and a take gap of six cycles, rest on the statistics
    bench (found by reasoning).
32. The statistics flush FIFOs' EBR read data reach the RMW address and
    addend registers through two LUTs without a register, after 4.85 to
    5.05 ns of clock to output at grade 7. This was the longest clk_sys path
    of grade 7 seeds 3 and 4 in runs/full/run13_probes.
