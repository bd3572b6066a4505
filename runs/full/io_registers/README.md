# I/O cell registers: QSPI and HyperRAM pins

`flow/pnr.sh` on grades 8 and 7, seeds 1 to 4, two runs at a time, on the
netlist of commit dc9820a, then `make full-report RUN=io_registers` at
785329f with the flow of that commit. figures.md, critical_paths.txt,
budgets.md, the crossing tables, units.md and placement.png come from the
flow's scripts; this record is written by hand from them and from the
nextpnr-ecp5 logs (not kept). Three of the runs read the netlist synthesized
before a comment of qspi_target.sv was reworded, and flow/compare_runs.py
finds it equal to the one synthesized at 785329f in every cell, parameter,
connection, net and port.

## Cause and fix

QSPI. The target sampled SCLK, CS_N and IO, and launched and enabled IO,
from fabric flip-flops. nextpnr does not time these pads, so the placer left
the target far from bank 1, and in run 16 the pad routes took 4.1 to
11.5 ns. That limited SCLK to about 8.6 MHz and released IO 16.9 to 17.8 ns
after CS_N rose, against the 10 MHz and 13 ns of the interface document.
SCLK and IO are now sampled by the input registers of their I/O cells, IO is
launched by the output registers and enabled by the tristate registers, and
nextpnr packs them there (syn_useioff). The IO pads are instantiated, because
nextpnr inverts a tristate buffer's enable in a LUT, which a tristate
register cannot then drive. A registered release cannot meet 13 ns (up to
26.9 ns through a sampling edge), so the CS_N pad presets the tristate
registers asynchronously, and the output registers with them because the
cell shares that input. The output registers set rather than reset, because
Yosys's abc9 step dropped the reset connection of those cells in the whole
image when they reset to 0 (not in a small test design).

HyperRAM. The DQ and RWDS enables reached their pads from a fabric register
through about 2.8 ns (grade 8) of routing and an inverter, and no budget
held them. They are now taken by the tristate registers of the DQ and RWDS
cells on the same clk_sys edge as before, so the controller's cycles and
its bench are unchanged. flow/budgets.py adds the turnaround margins.

Every seed. `make full` now writes the delay files of all eight runs, and
flow/crossings.py and flow/budgets.py run on each of them; the run fails if
any of the nine checks fails.

## Reports

    grade 8: 65 synchronized crossings, 12 memory paths, 0 problems   (each of seeds 1 to 4)
    grade 7: 65 synchronized crossings, 12 memory paths, 0 problems   (each of seeds 1 to 4)
    8 runs, worst margin 0.450 ns, 0 problems
    full_report: release bar not met

The pads and their I/O logic from the routed netlist of grade 8, seed 1
(flow/pad_routes.py):

    qspi_sclk    qspi_sclk$tr_io.O -> qspi_sclk$tr_io$IOL.PADDI  0.050 to 0.050 ns
    qspi_cs_n    qspi_cs_n$tr_io.O -> board_controller.io_registers[3].pad$IOL.LSR  0.862 to 0.965 ns
    qspi_io[0]   board_controller.io_registers[0].pad$IOL.IOLDO -> board_controller.io_registers[0].pad.IOLDO  0.100 to 0.100 ns
    qspi_io[0]   board_controller.io_registers[0].pad$IOL.IOLTO -> board_controller.io_registers[0].pad.IOLTO  0.050 to 0.050 ns
    hr_dq[0]     hyperram.pads.dq_pads[0].pad$IOL.IOLTO -> hyperram.pads.dq_pads[0].pad.IOLTO  0.050 to 0.050 ns

## Before and after

| Figure | Run 16 | This run, seed 1 |
|---|---|---|
| QSPI pad routes, grade 8 | 4.1 to 11.5 ns | 0.05 to 0.10 ns pad connections, 0.52 to 0.97 ns from CS_N to the presets |
| Highest SCLK, shorter phase 46 % | 8.6 MHz (grade 8), 8.2 MHz (grade 7) | 10.49 and 10.38 MHz |
| IO released after CS_N rises, at the controller | 16.9 to 17.8 ns at the image | 8.53 and 8.96 ns with both traces |
| Target IO held after the next falling SCLK (25 ns) | 27.1 ns (host block alone) | 25.45 and 25.63 ns |
| DQ and RWDS enable to pad | about 2.8 and 3.2 ns of fabric, in no budget | tristate register, 0.05 ns pad connection, 2.56 to 3.04 ns clock to pad |
| DQ released before the part may drive | not computed | 1.64 ns slack on both grades |
| Routed checks | seed 1 of each grade | all four seeds of both grades |

## Timing of the runs

Grade 8 meets every clock on all four seeds. Grade 7 misses clk_sys on all
four seeds (84.0, 93.5, 98.8 and 94.0 MHz) and clk_rx_b on seed 1
(99.8 MHz), so the release bar is not met on grade 7. Every grade-7 clk_sys
miss is the same kind of path: branch A's LLR flush FIFO, a block RAM read
without its output register (4.85 to 5.05 ns clock to output), through two
LUTs into the statistics RMW registers beside the HyperRAM controller, with
4.7 to 6.5 ns of routing across 35 to 64 tiles. Run 16 kept clk_sys at
106.2 to 111.9 MHz on the same path with another placement.

Probes on grade 7 split the change, each synthesized from a copy of the
tree with one file taken from the release.

| Netlist | Seed | clk_dec | clk_sys | clk_rx_a | clk_rx_b | Longest clk_sys path |
|---|---|---|---|---|---|---|
| release QSPI target, new HyperRAM pins | 1 | 83.6 | 88.2 MISSED | 101.9 | 104.4 | flush FIFO block RAM to the statistics RMW registers |
| new QSPI target, release HyperRAM pins | 1 | 76.4 | 105.6 | 110.6 | 104.9 | QSPI release into the IO tristate registers, 9.47 ns |
| new QSPI target, release HyperRAM pins | 2 | 77.7 | 102.7 | 118.4 | 107.9 | QSPI nibble into an IO output register, 9.74 ns |
| new QSPI target, release HyperRAM pins | 3 | 83.1 | 104.3 | 122.9 | 113.0 | statistics drain request into a reset input, 9.59 ns |

With the QSPI registers alone grade 7 met every clock on the three seeds
tried, and with the HyperRAM tristate registers it missed clk_sys on all
five runs, so the HyperRAM change is what moves the statistics flush path,
although no mechanism was found: the enables' paths into the tristate
registers carry ample slack. The flush FIFO's block RAM read without its
output register is the path that fails, and it lies outside the I/O logic.
The QSPI registers bring a path of their own: the target's logic is placed
about 60 tiles from the bank-1 pads at y = 0, and its next nibble and
release reach the I/O cell registers through 8.1 to 8.4 ns of routing,
9.47 and 9.74 ns in all at grade 7.

## Checks seen to fail

Each new check was run once on a bad input made from a routed run of this
set.

| Bad input | Result |
|---|---|
| hr_dq[0]'s tristate pad connection set to 2.8 ns, the fabric route it had, grade 8 seed 1 | `grade 8 seed 1: DQ read release margin -1.110 ns is negative`, exit 1 |
| The same on grade 7 seed 3 among six runs | `grade 7 seed 3: DQ read release margin -1.112 ns is negative`, exit 1 |
| The CS_N route to qspi_io[0]'s preset set to 6.0 ns | `grade 8 seed 1: QSPI release margin -0.562 ns is negative`, exit 1 |
| qspi_io[1]'s I/O logic without its tristate register | `qspi_io[1]: board_controller.io_registers[1].pad$IOL has TSREG.OUTREGMODE = None, not FF`, exit 1 |
| SCLK's input register also read by a LUT | `the input register of qspi_sclk$tr_io$IOL feeds [...], not one flip-flop, so its sample is used unsynchronized`, exit 1 |
| CS_N synchronizer input at 11 ns on grade 7 seed 2 | `qspi_cs_n$TRELLIS_IO_IN into board_controller.select_synchronizer.stage1_TRELLIS_FF_Q: 11.00 ns exceeds 10.00 ns`, exit 1 |
| `make full-report` with grade 8 seeds 3 and 4 not yet routed | both crossing runs and the budget run report the missing report, and make stops with `Error 1` |

## Not checked

The database gives no preset-to-output delay, so the 2.0 ns of the release
budget is assumed, and so are the board and controller figures of section
12.5 of the specification. Whether the silicon's tristate register works
beside the ODDRX1F and IDDRX1F of a HyperRAM pin (I/O logic mode
IDDRX1_ODDRX1) rests on nextpnr's packer and the configuration it writes,
not on a device. The part's earliest drive after the command is taken at
the first CK edge after it with no delay, which is assumed. Clock-tree
skew is zero in nextpnr's model. The out-of-context flows were synthesized
(`flow/ooc/host.sh synth`, `flow/ooc/hram.sh synth`) but not placed and
routed again. The netlist smoke test was run on the clean trace only.
