# Run 19: grade-7 clk_sys and receive-clock paths at their causes

`make full-pnr RUN=run19_timing` in the working tree at commit d54f2b0, and
then `make synth-units` and `make full-report RUN=run19_timing` on the same
routed runs. The commit holds the RTL and flow of release 1.1 with the
changes below. figures.md, critical_paths.txt, the crossings files,
budgets.md, units.md and placement.png come from the flow's scripts, and this
record is written from them and from the nextpnr-ecp5 logs (not kept). The
place-and-route stage took 22 minutes for the eight runs side by side.

## Figures (MHz, nextpnr-ecp5 0.11.1)

The targets are 66.67 MHz for clk_dec and 100 MHz for the other clocks.

| Grade | Seed | clk_dec | clk_sys | clk_rx_a | clk_rx_b | Floorplan check |
|---|---|---|---|---|---|---|
| 8 | 1 | 92.3 | 131.2 | 142.3 | 132.5 | pass |
| 8 | 2 | 93.8 | 126.1 | 142.3 | 138.4 | pass |
| 8 | 3 | 93.8 | 130.2 | 138.3 | 134.7 | fail |
| 8 | 4 | 87.1 | 127.1 | 136.9 | 140.4 | pass |
| 7 | 1 | 80.1 | 112.4 | 123.4 | 105.8 | fail |
| 7 | 2 | 84.6 | 111.8 | 122.0 | 114.3 | pass |
| 7 | 3 | 84.6 | 107.7 | 117.8 | 120.9 | pass |
| 7 | 4 | 79.0 | 117.9 | 127.5 | 123.4 | pass |

Every clock is met on all eight runs, no hold violation is reported, every
run routed and packed, and the release bar of flow/full_report.py is met on
both grades. On grade 7 the committed seed keeps 12.4 % on clk_sys, 20.1 %
on clk_dec, 23.4 % on clk_rx_a and 5.8 % on clk_rx_b. Each grade has 65
synchronized crossings and 12 dual-clock memory paths on every seed, none
over its bound, and the budgets pass on all eight runs with the least margin
0.450 ns (the QSPI target's IO hold at grade 8, as in run 17).

The floorplan check failed on grade 8 seed 3 and grade 7 seed 1. In both,
the same cell of the output region lay 8 tiles outside it, two more than
the check allows (grade 8 seed 3 below):

    FAIL region output (1,62)-(30,93): 729 cells inside, 3 strays within 6 tiles, 1 farther out, farthest 8 tiles
           outside: framer.empty_dropped_LUT4_B_Z_LUT4_Z_C_LUT4_Z at X38/Y80/SLICEB.K0

The cell belongs to the device register block's write decode, which
synthesis names after the framer's dropped-frame pulses that the block
counts (the same naming as in run 8). In grade 7 seed 3 that decode carries
the longest clk_sys path, from the QSPI target's address register through the
statistics unit's shared address compare into the reset input of
EMPTY_DROP_COUNT. Leaving the cells named after framer.empty_dropped and
framer.late_dropped out of the output region would follow run 9. It was not
done here, because it changes the placement of every run.

## Causes and fixes

Every grade-7 path that set clk_sys or a receive clock in run 17 lay in the
statistics unit and was routing-dominated, and run 18 added the register bus
from the QSPI target to the HyperRAM controller. Each was changed at its
cause (specification sections 9.3, 9.4, 10.6, 11.6 and 13.8).

| Path in run 17 or 18 | Cause | Change |
|---|---|---|
| drain launch through the settle count into a branch drain register's reset (run 17, seed 2, 2.06 and 8.01 ns) | one launch flip-flop fed both branches, and synthesis folded the launch, the settle count and the flush comparison into the state registers' reset input | each branch starts from its own launch register, loaded while its clock is alive, and keeps its states in flags whose only clear is sys_reset |
| flush engine state into the codeword queue flag (run 17, seed 1, 2.25 and 7.38 ns) | the pops were decoded from the engine state beside the HyperRAM controller and routed to the queue across the die | each pop is a register loaded with the engine's choice a cycle ahead |
| one bin copy's update stage into another copy's read stage (run 17, clk_rx_b seed 1, 2.54 and 6.73 ns) | the take-in-flight flags were decoded from three stages of every copy, and the take bin was chosen by the issue decision | each copy registers its take-in-flight and take-ready flags and takes its bin from its own request flag |
| flush FIFO block RAM output through two LUTs into the RMW address and addend | 4.9 to 5.1 ns of clock to output before the source multiplexer | a head register in the fabric after the block RAM output |
| QSPI target's address register into the HyperRAM controller's read data register (run 18, seed 4, 1.92 and 8.60 ns) | the read decode lay on the route across the die | the controller and the statistics unit decode reads from their own bus registers, and the target ORs the read data of the two cycles after reg_read |
| QSPI target's logic into its I/O cell registers (run 17, seeds 3 and 4, 4.5 to 5.0 ns of routing to the pads) | SCLK's second sampling stage sits by its pad, the target among its bus loads at the bottom, and the falling-edge logic lay between them | both next values of the I/O cell registers are registered a cycle ahead, so the cells' inputs are two LUT levels from five registers |

The CAPTURE_READ_INDEX check of the HyperRAM controller is registered as
well, for the out-of-context aim (runs/ooc/timing).

## Probes before the run

Eight single runs of grade 7 were made with flow/pnr.sh before this run.

| Netlist | Floorplan | Seeds | clk_sys (MHz) | Longest clk_sys path |
|---|---|---|---|---|
| dbda4cf | QSPI target in a region at x 56 to 95, y 1 to 20 | 2, 4 | 90.4, 88.6 | HyperRAM read decode and the flush engine's source choice, with the statistics unit's clk_sys logic drawn to rows 14 to 21 |
| dbda4cf | release 1.1 regions | 2, 4 | 97.7, 89.4 | reset through the QSPI target's frame logic into the IO cells |
| 10346da | release 1.1 regions | 1 to 4 | 92.6, 99.7, 94.9, 85.7 | SCLK's second sampling stage (top edge) into the target's logic (bottom) and back to the IO cells |

The region was dropped, and d54f2b0 removed the last path, as the table
above shows.

## Longest paths on grade 7

The longest clk_sys and receive-clock paths of each grade-7 seed are listed
below (critical_paths.txt holds every clock and grade).

| Seed | Clock | Path | Logic, routing (ns) |
|---|---|---|---|
| 1 | clk_sys | output framer, announce FIFO read pointer into the frame hold enable | 2.54, 6.36 |
| 2 | clk_sys | capture staging block RAM output (5.05 ns) into the capture writer's data register | 5.46, 3.48 |
| 3 | clk_sys | QSPI target's address register through the shared address compare into EMPTY_DROP_COUNT's reset | 2.06, 7.22 |
| 4 | clk_sys | codeword take finder, group flags into the request bin | 2.33, 6.15 |
| 1 | clk_rx_b | bin copy bypass register through the increment's top bit into the copy's take-ready flag | 2.12, 7.33 |
| 2 | clk_rx_b | the same in another copy | 1.92, 6.84 |
| 3, 4 | clk_rx_b | branch B link trainer | 1.92, 6.35 and 6.18 |

No grade-7 clk_sys path of this run lies in the statistics drain, the flush
engine's pops or the register read of the HyperRAM controller. The
take-ready flag added for the take path now carries the longest clk_rx_b
path of seeds 1 and 2, because its next value includes the request set by
an increment in stage U. Taking that set into the flag a cycle later would
remove the path. It was not tried.

## Before and after

| Run | Commit | Grade 8 | Grade 7 clk_sys | Grade 7, committed seed |
|---|---|---|---|---|
| run 17 | 90d7382 | every clock met on seeds 1 to 4, clk_sys 116.4 to 120.5 | 99.3 MISSED, 103.3 to 104.8 | 3.8 % on clk_sys, 7.9 % on clk_rx_b |
| run 18 (probe) | not kept | every clock met, clk_sys 114.1 to 122.3 | 95.1 MISSED, 101.3 to 104.1 | 1.3 % on clk_sys |
| run 19 | d54f2b0 | every clock met on seeds 1 to 4, clk_sys 126.1 to 131.2 | 107.7 to 117.9, every seed met | 12.4 % on clk_sys, 5.8 % on clk_rx_b |

The receive clocks on grade 7 range over 117.8 to 127.5 MHz (clk_rx_a) and
105.8 to 123.4 MHz (clk_rx_b), against 107.2 to 124.8 and 107.9 to 118.0 in
run 17. The image takes 48,285 TRELLIS_COMB and 31,262 flip-flops on grade 8
seed 1, 41 and 152 more than in run 17.

## Not checked

The testbench, the unit benches and their planted faults were run on the
RTL of d54f2b0 outside this record (26 of 26 CI traces). The netlist smoke
test, the long traces, coverage and the planted-fault runner were not run.
The Murphi models were not run again, because the rules they check did not
change. nextpnr's hold check takes the global clock skew as zero.
