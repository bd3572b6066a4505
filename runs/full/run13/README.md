# Run 13: the first release candidate

`make full RUN=run13` from a fresh clone of commit 9166c31, with build/ on
an empty folder. figures.md, critical_paths.txt, crossings.md,
crossings_grade7.md, budgets.md, units.md and placement.png come from the
flow's scripts; this record is written by hand from them and from the
nextpnr-ecp5 logs, which were not kept.

## Changes since run 12 (commit da95a70)

- The clk_sys reset has its own TRELLIS_FF copies for the HyperRAM
  controller and the statistics unit (flow/check_reset_copies.py), and the
  codeword bin RAM registers its request set once after stage U
  (runs/full/run13_probes).
- The static placer runs one thread, so a run repeats for the same netlist
  and seed; the soft-bit banks' read address and read enable are left out of
  the branch regions, and the floorplan margin is 6 tiles (runs/full/repeat).
- The HyperRAM controller's reset copy is fixed at X72/Y84 beside the
  controller's bus logic. Placement regions for the QSPI target and the
  HyperRAM controller were tried first and dropped: all six probe runs
  stalled in the static placer's strict legalisation (specification 13.8).
- The scheduler keeps its last announcement through a clk_dec reset, the
  QSPI target is armed while in reset, and the other top-level reset fixes
  of the same period.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 95.9 met | 126.9 met | 128.5 met | 126.5 met |
| 8 | 2 | 91.5 met | 127.2 met | 107.7 met | 132.5 met |
| 8 | 3 | 89.3 met | 124.7 met | 131.9 met | 130.7 met |
| 8 | 4 | 90.1 met | 117.8 met | 120.4 met | 123.0 met |
| 7 | 1 | 77.6 met | 105.4 met | 111.7 met | 113.9 met |
| 7 | 2 | 83.5 met | 112.4 met | 103.9 met | 118.5 met |
| 7 | 3 | 72.7 MISSED | 107.8 met | 111.9 met | 106.1 met |
| 7 | 4 | 82.0 met | 111.6 met | 100.0 MISSED | 111.5 met |

Grade 8 meets every clock on all four seeds. Grade 7 meets every clock on
seeds 1 and 2, the committed seed 1 with at least 3 % on every clock
(clk_dec 77.6 against 75). Seed 3 misses clk_dec: the scheduler's deadline
check, from the running-time table through the 24-bit elapsed-time
subtraction and comparison into the timeout flag, with 10.8 ns of routing.
Seed 4 misses clk_rx_a by 0.03 MHz on branch A's link trainer, its timer
into the clock enable of the aligned flag. The floorplan check passes on all
eight runs and the HyperRAM reset copy sits at its fixed site. No hold
violation was reported and ecppack packed every configuration. Router time
was 500 to 730 s a run, eight runs side by side, one thread each.

Utilization on grade 8 seed 1: 43,678 TRELLIS_COMB, 28,025 flip-flops, 96
EBR and 8 MULT18X18D.

Crossings: 56 synchronized crossings and 12 dual-clock memory data paths
on each grade, none over its bound. Budgets: the least margin is the
HyperRAM DQ write setup, 0.70 ns on grade 8; read capture setup slack 1.23
and 0.89 ns (grades 8 and 7); the CK step's setup margin 5.99 and 5.84 ns.

## Why it is not the release

After this run, the decoder's DP16KD instances were found set to
REGMODE_A NOREG beside REGMODE_B OUTREG. In the 36-bit form the low half
of the word leaves on DOA under port A's setting, and nextpnr timed DOA
with the unregistered clock-to-out (4.85 ns on the hard-decision memory
out of context), so in the device the low half would arrive one cycle
before the high half. The RTL simulation did not see it, because the
DP16KD model read the whole 36-bit word through port B. Commit 8e45ced sets
port A to OUTREG with OCEA high, makes the model refuse a 36-bit form whose
two REGMODEs differ, and run 14 replaces this run.
