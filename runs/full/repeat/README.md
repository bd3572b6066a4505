# Repeat runs and the bank read-address stray

Run 12's netlist (the release, commit da95a70) was placed and routed again
on the committed seed of each grade, twice, with flow/pnr.sh as released.
The tree was synthesized twice as well. Then the flow was changed in two
ways: the static placer runs one thread, and the branch regions leave the
soft-bit bank's read address free. Both changes were run on the same
netlist. flow/compare_runs.py compares two routed runs (clock figures, the
location of every cell in placed.json, and the configuration file) or two
netlists.

## Commands

All runs shared four CPUs (taskset), four nextpnr runs at a time, so run
times are those of one core per run. The two syntheses ran beside the first
four nextpnr runs.

    TOP=figurehead_top FILELIST=rtl/files.f OUTDIR=DIR yosys -q -l DIR/yosys.log -c flow/synth.tcl
    flow/pnr.sh NETLIST constraints/figurehead.lpf GRADE SEED DIR
    flow/compare_runs.py netlists FIRST.json SECOND.json
    flow/compare_runs.py runs FIRST_DIR SECOND_DIR
    flow/check_floorplan.py DIR/placed.json

flow/compare_runs.py was seen to fail on run 7 against run 11 on grade 7
seed 3 (71,815 of 72,157 cells at another location, clk_sys 102.22 against
94.77 MHz) and on a copy of the release netlist with one LUT's INIT
reversed, and to pass on run 7 against run 11 on grade 7 seed 1.

## Synthesis

Two syntheses of the tree of 7df361f, run at the same time, wrote the same
netlist byte for byte, and it is the netlist of run 12 (SHA-256 prefix
658dfb98d372c407). Yosys took 15.2 and 15.3 min on the shared CPUs (379 s of CPU each).

## Place and route

The following table gives each run's achieved clocks in MHz (targets
clk_dec 75, the others 100). "Release flow" is flow/pnr.sh and
flow/floorplan.py of 7df361f, on the default eight placer threads.

| Run | Flow | Grade | Seed | clk_dec | clk_sys | clk_rx_a | clk_rx_b | Compared with | Result |
|---|---|---|---|---|---|---|---|---|---|
| base a | release | 8 | 1 | 96.37 | 122.73 | 135.43 | 122.44 | run 12 | same figures |
| base b | release | 8 | 1 | 96.37 | 122.73 | 135.43 | 122.44 | base a | identical |
| base a | release | 7 | 1 | 80.65 | 100.29 | 114.12 | 109.08 | run 12 | same figures |
| base b | release | 7 | 1 | 80.65 | 100.29 | 114.12 | 109.08 | base a | identical |
| one thread | release, --threads 1 | 7 | 1 | 80.65 | 100.29 | 114.12 | 109.08 | base a | identical |
| fix a | committed | 8 | 1 | 90.14 | 112.63 | 119.29 | 130.91 | | |
| fix b | committed | 8 | 1 | 90.14 | 112.63 | 119.29 | 130.91 | fix a | identical |
| fix | committed | 8 | 2 | 97.21 | 112.46 | 122.35 | 123.18 | | |
| fix | committed | 8 | 3 | 95.48 | 114.48 | 131.93 | 127.36 | | |
| fix | committed | 8 | 4 | 96.59 | 120.16 | 127.57 | 127.44 | | |
| fix a | committed | 7 | 1 | 86.63 | 100.96 | 115.96 | 106.35 | | |
| fix b | committed | 7 | 1 | 86.63 | 100.96 | 115.96 | 106.35 | fix a | identical |
| fix | committed | 7 | 2 | 79.13 | 108.07 | 106.12 | 107.60 | | |
| fix | committed | 7 | 3 | 84.44 | 94.85 MISSED | 114.56 | 113.95 | | |
| fix | committed | 7 | 4 | 84.06 | 88.34 MISSED | 114.18 | 110.88 | | |

"Identical" means that flow/compare_runs.py found no cell at another
location among 72,328, the same configuration file byte for byte and the
same clock figures. Every run routed, reported no hold violation and was
packed by ecppack; nextpnr returned an error on the two runs that missed
clk_sys. The committed flow's runs differ from the release flow's
because the branch regions changed, so they are new placements, not
repeats of run 12.

Before the change the two runs of each grade were identical in every cell
location, in the configuration and in every clock figure, and they repeat
run 12's figures exactly (grade 8 seed 1: clk_dec 96.37, clk_sys 122.73,
clk_rx_a 135.43, clk_rx_b 122.44 MHz; grade 7 seed 1: 80.65, 100.29, 114.12,
109.08 MHz). So the flow was repeatable on these two runs, and the moves of
up to 8 MHz between runs 7, 11 and 12 came from their different netlists,
with one exception.

## Cause of the one run that did not repeat

Run 11 placed the same netlist as run 7 (the first 148 lines of every log
agree, utilisation included). Seven of its eight runs gave placed netlists
and configurations identical byte for byte to run 7's. Grade 7 seed 3 did
not, and its log departs from run 7's at the first figure the static placer
prints after its first density computation:

    run 7:  Info: initial density penalty: 0.000177
    run 11: Info: initial density penalty: 0.000054

Every other run of that netlist, on both grades and all seeds, printed
0.000054 or 0.000055. Run 7's seed 3 (clk_sys 102.22 MHz) was therefore the
odd one, and run 11's 94.77 MHz is what the seed gives.

nextpnr's static placer spreads its global placement over a pool of
threads (the --threads setting, 8 when not given). Most of the work is split
by index, each thread writing its own cells or nets, so the result does not
depend on the thread count. The density transform is the exception: the
cell groups (logic, flip-flops, block RAM, multipliers) are transformed in
parallel, and their transforms share one work area and cosine table, which
the first call fills in (placer_static.cc and the 2-D transform in the
tool's source). A group that starts while another is filling the table can
use a part-filled table on the first iteration, which sets the initial
density penalty and changes every later step. The refinement (placer1) and
router1 run on one thread. --parallel-refine is not used by this flow.

## Fix

flow/pnr.sh gives nextpnr-ecp5 --threads 1, so the groups are transformed
one after the other.

With one thread the release netlist's grade-7 seed 1 gave the release
flow's placement, configuration and figures exactly, so the earlier runs'
results stand for this setting except run 7's grade-7 seed 3. Its cost was
measured on that run against base a, both on the shared four CPUs.

| Run | Threads | Packing and global placement | Refinement (log) | Router1 (log) | Whole run | CPU time |
|---|---|---|---|---|---|---|
| base a, grade 7 | 8 | 12.4 min | 557 s | 631 s | 33.1 min | 1,356 s |
| one thread, grade 7 | 1 | 6.9 min | 290 s | 662 s | 23.5 min | 1,260 s |

One thread was faster here, because four runs of nine threads each (and two
syntheses in the first batch) shared four CPUs. On a machine with free cores
eight threads would shorten the global placement; that was not measured.
make full runs eight nextpnr processes side by side, which now use eight
cores rather than up to 64 threads.

## Floorplan check

The release flow reproduced the stray of run 12 on both grades: with the
release's selection and margin, branch_b.bank.read_address_LUT4_Z_D_LUT4_Z_1
was at X71, 9 tiles left of region B (X71/Y57 on grade 7, X71/Y53 on grade
8). The bank's read address and read enable are now left out of the branch
regions (specification 13.8), and the margin is six tiles.

The next table gives, for each placement, the farthest distance in tiles of
a selected cell from its region, as the committed check reports it.

| Placements | Selection at placement | branch_a | branch_b | output | Check |
|---|---|---|---|---|---|
| runs 7 and 11, all 16 (read again) | release | 0 to 2 | 0 to 1 | 2 to 6 | pass |
| base a, grades 8 and 7 | release | 0 | 0 to 1 | 2 to 4 | pass |
| fix a, grade 8 seed 1 | committed | 0 | 0 | 5 | pass |
| fix, grade 8 seeds 2 to 4 | committed | 0 to 1 | 0 | 0 to 4 | pass |
| fix a, grade 7 seed 1 | committed | 0 | 1 | 3 | pass |
| fix b, grade 8 seed 1 | committed | 0 | 0 | 5 | pass |
| fix b, grade 7 seed 1 | committed | 0 | 1 | 3 | pass |
| fix, grade 7 seed 2 | committed | 0 | 2 | 3 | pass |
| fix, grade 7 seed 3 | committed | 0 | 0 | 3 | pass |
| fix, grade 7 seed 4 | committed | 1 | 0 | 3 | pass |

The check was seen to fail on three bad inputs:

    run 5, grade 8 seed 2 (no regions):
    FAIL region branch_a (1,24)-(46,58): 1853 cells inside, 715 strays within 6 tiles, 6973 farther out, farthest 74 tiles
    FAIL region output (1,62)-(30,93): 0 cells inside, 0 strays within 6 tiles, 737 farther out, farthest 90 tiles
    run 5, grade 8 seeds 3 and 4: every region FAIL, farthest 93 and 94 tiles
    fix a, grade 7 seed 1, one bank cell moved to X53 (7 tiles out):
    FAIL region branch_a (1,24)-(46,58): 9641 cells inside, 0 strays within 6 tiles, 1 farther out, farthest 7 tiles

The same cell moved to X52 (6 tiles out) passes as a stray. Run 5's placed
netlists of grade 8 seeds 2 to 4 were still in the build cache, and they
match run 5's figures; its grade-7 placements and seed 1 were not read.

## Not checked

- make full itself was not run with the committed flow; its eight runs were
  made with flow/pnr.sh one by one, so figures.md, placement.png and the
  routed-crossing list were not written for them.
- The race was found by reading the tool's source and by the one run that
  departed at that step, and it was not reproduced. Of the runs kept in the
  build cache only runs 7 and 11 placed one netlist twice, and one of their
  eight pairs departed. The repeat pairs here show repeatability on the
  committed seeds only, and a repeat on the default threads can still
  depart when the race strikes.
- The build-cache copy labelled as run 12's routed outputs holds run 11's:
  its logs, placed netlists and configurations are byte for byte those of
  run 11, run times included, and its netlist has 40,651 LUT4s against
  40,818 in run 12's. Run 12's own placements were therefore read only
  through this rerun (base a and b).
- Changing the regions moved the figures as a new placement does, and
  grade 7 lost a seed. Seeds 1 and 2 meet every clock, as in run 12, so
  the committed seed and one other still meet on grade 7. Seed 4, which met
  in run 12 (105.1 MHz), misses clk_sys at 88.34 MHz through the codeword
  histogram's request bit (2.33 ns of logic, 8.99 ns of routing). Seed 3
  misses at 94.85 MHz (run 12 98.3) on the route from the clk_sys reset
  flip-flop into the statistics drain control (2.69 and 7.86 ns). Grade 8
  seed 1 lost 10.1 MHz of clk_sys and 16.1 MHz of clk_rx_a and still meets
  every clock. Whether the read address's freedom or the new placement
  alone caused these moves was not separated; both misses are clk_sys
  paths of the statistics unit, which the read address does not touch.
- Run times differ between batches because the load on the shared CPUs
  differed; the repeat pairs ran side by side in one batch each.
