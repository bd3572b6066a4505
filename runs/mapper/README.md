<!--
============================================================================
README.md
Mapper required times and their LUT cost
============================================================================
-->

# Mapper required times

## 1. Cause

The whole image is mapped to LUT4s by abc9 inside synth_ecp5, which runs
ABC's default script with a wire delay of 300 ps and no delay target. The
Yosys log of the default run shows the mapping step below.

```
ABC: + &if -W 300 -v
ABC: P:  Del = 5160.00.  Ar =   43330.0.  Edge =   148427.  Cut =   979189.  T =     0.18 sec
ABC: P:  Del = 5160.00.  Ar =   43224.0.  Edge =   150495.  Cut =   948210.  T =     0.18 sec
ABC: P:  Del = 5160.00.  Ar =   37610.0.  Edge =   120455.  Cut =  1013759.  T =     0.19 sec
ABC: F:  Del = 5160.00.  Ar =   35670.0.  Edge =   118143.  Cut =  1025694.  T =     0.19 sec
ABC: A:  Del = 5160.00.  Ar =   35077.0.  Edge =   112466.  Cut =  1074670.  T =     0.30 sec
ABC: A:  Del = 5160.00.  Ar =   35049.0.  Edge =   112408.  Cut =  1076408.  T =     0.31 sec
ABC: Mapping (K=4)  :  lut =  34716  edge =  110650  lev =   11 (0.86)  levB =   21  mem = 1.57 MB
```

Without a target, &if takes the arrival time of the slowest output (5160 ps
in its own delay model) as the required time of every output. Every
flip-flop input, block RAM input and carry-chain input is such an output.
The area-flow and exact-area passes then choose, at each node, the smallest
cut that still meets that single required time, so a path whose best
arrival is shorter is rebuilt deeper until it reaches it. The passes above
keep the delay and cut the area by 19 %. A kept net does not stop this,
because it only becomes one more output with the same required time.

The abc9 help describes -D as the delay target and its absence as the best
possible delay. ABC's required-time step (If_ManComputeRequired) uses a
target only to raise the single required time. A target below the best
delay is reported and ignored, and one above it relaxes every output
further, so no value of -D can protect a short path. &if's -t option
("optimizing average rather than maximum level" in its help) sets the
required time of each output to its own arrival time instead, first that of
the delay-oriented pass. Area recovery then only uses slack that exists
inside each output's own cone.

## 2. Flow change

Two make variables select the mapper settings, and both are empty by
default. An empty setting leaves synth_ecp5 with abc9's own script, and
`make synth` then gives the netlist of run 17 bit for bit (sha256 ebb3e75a).
The variables are listed in the table below.

| Variable | Effect |
|---|---|
| SYNTH_IF_OPTIONS | Replaces abc9's script with the same steps and adds the given options to &if |
| SYNTH_DELAY_TARGET | Sets abc9's delay target in ps |

`make synth SYNTH_IF_OPTIONS=-t` made again at 65dcc4d gives the -t netlist
that was placed below bit for bit (sha256 2ac60dc6). The per-unit synthesis
(flow/synth_units.tcl) and the out-of-context scripts do not read these
variables.

## 3. Settings and synthesis

Three settings were tried on the RTL of 27c0d3a with `make synth` and the
SYNTH_DIR of each run set apart. The delay target of 3000 ps lies below the
default delay of 5160 ps and tests whether a target alone helps. ABC logged
"Cannot meet the target required times (3000.00)" and the netlist was
bit-identical to the default one. The -t run stopped the deepening at a
cost of 12 % of the LUT4s. The third setting gave ABC 16 priority cuts
instead of 8 and two area-flow passes, to recover area under the fixed
per-output required times. It found faster cuts instead (4880 ps), which
tightened every required time and cost 2,222 more LUT4s.

The table below gives the figures of each setting. LUT4, CCU2C and FF are
Yosys's counts, TRELLIS_COMB is that of nextpnr-ecp5's packer, and the Gray
decode is the clk_dec time-base decode (clocks.time_to_dec) measured by
`flow/logic_depth.py --check`.

| Setting | LUT4 | CCU2C | FF | TRELLIS_COMB | ABC delay (ps) | ABC levels | Gray decode levels | Synthesis (s) |
|---|---|---|---|---|---|---|---|---|
| Default | 35,025 | 3,415 | 31,132 | 48,244 | 5160 | 11 | 7 | 135, 173 |
| SYNTH_DELAY_TARGET=3000 | 35,025 | 3,415 | 31,132 | 48,244 | 5160 | 11 | 7 | 147 |
| SYNTH_IF_OPTIONS=-t | 39,213 | 3,424 | 31,132 | 52,466 | 5160 | 8 | 4 | 150, 181 |
| SYNTH_IF_OPTIONS="-t -C 16 -F 2" | 41,435 | 3,424 | 31,132 | 54,688 | 4880 | 8 | 4 | 159 |

Synthesis times are Yosys's wall time with two or three runs side by side
on a shared machine, so only the ABC step is comparable. It took 15.9 s by
default, 17.4 s with -t and 18.4 s with the third setting. The -t mapping
adds 2,656 LUT4s in the decoder, about 400 in each receive branch and 236 in
the statistics unit, counted by the top-level name of each LUT4.

The next three tables count the flip-flops of each clock by the LUT levels
at their data, enable and reset inputs (`flow/logic_depth.py --profile`).
A CCU2C counts as one level from its LUT inputs and none along its carry,
and a LUT RAM read counts as one level. The profile stops with an error on
a combinational loop or on a netlist without flip-flops, and was seen to do
so on tests/cases/depth/loop.json and no_flip_flops.json, while
two_levels.json gives its one flip-flop at 2 levels. The default netlist
gives the following distribution.

| Clock | Flip-flops | Mean | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_dec | 19652 | 3.02 | 3554 | 4701 | 1785 | 2222 | 1881 | 776 | 1450 | 2284 | 775 | 161 | 57 | 6 |
| clk_rx_a | 4418 | 2.57 | 1221 | 325 | 361 | 1193 | 556 | 335 | 280 | 51 | 77 | 11 | 6 | 2 |
| clk_rx_b | 4418 | 2.59 | 1221 | 325 | 326 | 1278 | 537 | 310 | 157 | 163 | 78 | 11 | 12 | 0 |
| clk_sys | 2643 | 3.11 | 276 | 399 | 375 | 381 | 677 | 188 | 214 | 83 | 37 | 13 | 0 | 0 |

The -t netlist gives the following distribution.

| Clock | Flip-flops | Mean | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_dec | 19652 | 2.41 | 3554 | 4848 | 2067 | 3154 | 2570 | 2486 | 766 | 139 | 56 | 10 | 2 |
| clk_rx_a | 4418 | 1.89 | 1221 | 586 | 1055 | 981 | 269 | 212 | 88 | 4 | 2 | 0 | 0 |
| clk_rx_b | 4418 | 1.86 | 1221 | 586 | 1038 | 976 | 441 | 77 | 73 | 6 | 0 | 0 | 0 |
| clk_sys | 2643 | 2.29 | 276 | 457 | 683 | 776 | 363 | 78 | 10 | 0 | 0 | 0 | 0 |

The third setting gives the following distribution.

| Clock | Flip-flops | Mean | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| clk_dec | 19652 | 2.39 | 3554 | 4848 | 2255 | 3011 | 2494 | 2642 | 667 | 124 | 45 | 12 |
| clk_rx_a | 4418 | 1.88 | 1221 | 586 | 1083 | 952 | 270 | 212 | 89 | 5 | 0 | 0 |
| clk_rx_b | 4418 | 1.85 | 1221 | 586 | 1070 | 948 | 436 | 78 | 75 | 4 | 0 | 0 |
| clk_sys | 2643 | 2.28 | 276 | 457 | 687 | 841 | 264 | 105 | 13 | 0 | 0 | 0 |

In the default netlist the deepest receive paths are the statistics unit's
bin-copy logic (8 to 11 levels), the dual-clock FIFO pointers' Gray decode
(9) and the trainer's earliest offset (9). In clk_sys they are the HyperRAM
register data and launch logic, the framer state and the FIFO pointer
decode (8 and 9). With -t none of these exceeds 8 levels, and clk_sys stops
at 6. The clk_dec Gray decode drops from 7 to 4 levels, against 3 for a
balanced tree of LUT4s.

## 4. Place and route

The -t netlist was placed and routed at grade 7 on seeds 1 and 2 with
flow/pnr.sh and nextpnr-ecp5 0.11.1, the commands of `make full-pnr`, two
runs side by side. Run 17's grade-7 seeds 1 and 2 placed the default
netlist, which is bit-identical, so they are the reference. Both runs routed, packed and
passed the floorplan check, with no hold violation. The table below gives
every clock in MHz.

| Seed | Clock (target) | Run 17 | -t | Change |
|---|---|---|---|---|
| 1 | clk_dec (66.67) | 77.25 | 77.67 | +0.42 |
| 1 | clk_sys (100) | 103.81 | 103.66 | -0.15 |
| 1 | clk_rx_a (100) | 122.77 | 139.59 | +16.81 |
| 1 | clk_rx_b (100) | 107.85 | 140.79 | +32.93 |
| 1 | clk_sys90 (100) | 278.55 | 244.62 | -33.93 |
| 2 | clk_dec (66.67) | 72.36 | 71.17 | -1.19 |
| 2 | clk_sys (100) | 99.30 missed | 100.44 | +1.14 |
| 2 | clk_rx_a (100) | 124.75 | 146.16 | +21.41 |
| 2 | clk_rx_b (100) | 111.09 | 141.10 | +30.02 |
| 2 | clk_sys90 (100) | 278.55 | 253.94 | -24.62 |

The receive clocks gain 17 to 33 MHz. clk_rx_b is now set on both seeds by
the demapper's multiplier (3.96 ns of logic in one step), and clk_rx_a by
the ranking unit on seed 1 and the statistics unit's copy selection on seed
2. clk_sys barely moves, because its longest path now starts at an
unregistered block RAM output of a statistics flush FIFO and crosses the
die. The path of seed 1 is given below.

```
Info:   clk-to-q  5.05  5.05 Source statistics.branches[0].flush_fifo.storage.0.0.DOB1
Info:    routing  1.15  6.20 Net statistics.llr_head[43] (37,70) -> (38,71)
Info:      logic  0.21  6.40 Source statistics.entry_bin_LUT4_Z_D_LUT4_Z.F
Info:    routing  2.91  9.32 Net statistics.entry_bin_LUT4_Z_D[2] (38,71) -> (96,71)
Info:      logic  0.21  9.52 Source statistics.entry_bin_LUT4_Z.F
Info: 5.46 ns logic, 4.18 ns routing
```

clk_dec is set on both seeds by the scheduler's deadline check, from
head_b through the running-time carry chain into launch_expired or
scan_expired, with about 10 ns of routing. The clk_sys90 figure is the
single half-cycle path into the HyperRAM clock pad register, far above its
target on both netlists.

Grade-7 seeds 3 and 4 and grade-8 seed 1 were placed afterwards with the
same commands, three runs side by side, and compared with the same seeds of
run 17. The table below gives the four clocks with a target, in MHz.

| Grade | Seed | Clock (target) | Run 17 | -t | Change |
|---|---|---|---|---|---|
| 7 | 3 | clk_dec (66.67) | 72.54 | 78.88 | +6.34 |
| 7 | 3 | clk_sys (100) | 104.78 | 99.71 missed | -5.07 |
| 7 | 3 | clk_rx_a (100) | 107.22 | 141.94 | +34.73 |
| 7 | 3 | clk_rx_b (100) | 118.05 | 136.39 | +18.34 |
| 7 | 4 | clk_dec (66.67) | 74.76 | 74.28 | -0.48 |
| 7 | 4 | clk_sys (100) | 103.32 | 102.01 | -1.31 |
| 7 | 4 | clk_rx_a (100) | 112.71 | 140.86 | +28.15 |
| 7 | 4 | clk_rx_b (100) | 107.86 | 142.71 | +34.85 |
| 8 | 1 | clk_dec (66.67) | 88.43 | 87.55 | -0.87 |
| 8 | 1 | clk_sys (100) | 120.48 | 118.53 | -1.96 |
| 8 | 1 | clk_rx_a (100) | 124.52 | 160.13 | +35.61 |
| 8 | 1 | clk_rx_b (100) | 136.28 | 165.10 | +28.82 |

On all four grade-7 seeds the -t netlist's clk_sys path is the same flush
FIFO read into the statistics unit's read-modify-write registers (rmw_address
or rmw_addend), with 4.85 to 5.05 ns from the block RAM and 3.9 to 4.5 ns of
routing across the die. Run 17's clk_sys paths were the statistics engine,
the drain launch and the board controller's pad registers, all routed over
7 ns. With -t none of them sets the clock, and clk_sys stays within 5 % of
its target on both netlists. Seed 3 misses clk_sys by 0.3 %, where run 17 missed it on
seed 2, so the grade-7 release bar (the committed seed and one other) is met
on both netlists. The floorplan check fails on grade-7 seed 4. One LUT4 of
branch B's descriptor FIFO read side, which also feeds the scheduler, is
placed 7 tiles outside the branch_b region against the margin of 6
(branch_b.descriptor_fifo.write_pointer_synchronizer.stage2_LUT4_A_Z_LUT4_Z
at X73/Y57). All other runs pass it.

## 5. Recommendation

Per-output required times (`SYNTH_IF_OPTIONS=-t`) remove the cause and
not a symptom. Path depth then follows the RTL and no longer the longest
path elsewhere in the image, so a netlist change no longer deepens an
unrelated receive path. The cost is 4,188 LUT4s (4,222 TRELLIS_COMB, 52,466
of 83,640 or 63 %), which widens the overrun of the requirements' estimate
of 45,900 from 2,344 to 6,566. The third setting buys one level in clk_dec
and clk_rx_a for 2,222 more LUT4s and is not worth it, and the delay target
has no effect. Adopting -t for both grades is recommended if the LUT overrun
is accepted. Otherwise the grade-7 receive clocks keep depending on the
netlist as before. Either way clk_sys at grade 7 is set by placement and
not by the mapper, and the flush FIFO path needs its own fix.

## 6. Netlist smoke test and what was not run

`make gate-smoke-all SYNTH_IF_OPTIONS=-t` ran at 4810016 on the -t netlist
(sha256 2ac60dc6, the one placed above) and passed 308 of 308 checks on the
clean, resets, fading and code_switch traces in 22 min, the same count as
the default netlist's run at 91aaab3. ABC's own equivalence check also
passed on every mapping ("Networks are equivalent").

The routed delays of grade-7 seeds 1 and 2 were written by nextpnr-ecp5 as
in `make full-sdf`, and flow/crossings.py and flow/budgets.py were run on
them. Each seed has 65 synchronized crossings and 12 memory paths with no
problem, as in run 17, and the interface budgets pass with a worst margin of
0.538 ns (crossings_grade7.md, crossings_grade7_seed2.md and budgets.md,
written by those scripts).

The -t netlist was not run through the CI set or `make full-report`, and the
crossing and budget checks were not run on the other three placements. Grade 8 was placed on seed 1 only, and
the third setting was not placed. The per-unit utilization and the
out-of-context runs still use abc9's own script, so their figures would not
match an image mapped with -t.
