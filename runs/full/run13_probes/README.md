# Probes before run 13: grade-7 clk_sys at its causes

Changes from the release (run 12, commit da95a70), on branch commits
d447e72 to 3f2d003:

- The clk_sys reset flip-flop has two copies on the same input, one for the
  HyperRAM controller and one for the statistics unit (specification 12.3).
  The copies are TRELLIS_FF instances in synthesis.
- The codeword bin RAM registers its request set once after stage U
  (specification 9.3). The LLR copies are unchanged.

Figures are nextpnr-ecp5 0.11.1 achieved frequencies after routing, in MHz.
The commands were:

    make synth
    SPEED=7 SEEDS="1 2" OUTDIR=build/probe/stats_before_g7 sh flow/ooc/stats.sh
    SPEED=7 SEEDS="1 2" OUTDIR=build/probe/stats_after2_g7 sh flow/ooc/stats.sh
    flow/pnr.sh <netlist> constraints/figurehead.lpf 7 <seed> build/full/s7_seed<seed>

The four place-and-route runs ran side by side, with other runs sharing
the machine.

## 1. Keeping register copies through synthesis

Yosys 0.69 merges inferred flip-flops with the same inputs whatever their
keep attribute: a test module with two plain and two keep-marked registers
on one input synthesized (synth_ecp5) to one flip-flop for all four, 13
TRELLIS_FF in all. Four TRELLIS_FF cells instantiated on one input all
stayed (16 TRELLIS_FF), with or without keep. That opt_merge leaves cell
types other than Yosys's own alone is inferred from this, not read in its
source. read_slang needs a black box for TRELLIS_FF, which
the tool's cells_bb_ecp5.v does not hold, so rtl/common/reset_sync.sv
declares one under SYNTHESIS.

The full netlist holds the copies. flow/check_reset_copies.py, now run by
`make synth`, prints:

    clocks.sys_reset_sync.copies[1].copy_register: 252 loads, 252 of them in hyperram.
    clocks.sys_reset_sync.copies[2].copy_register: 268 loads, 266 of them in statistics.
    flip-flops on the reset input: 3

The third flip-flop is the inferred original, which Yosys now names
announce_fifo.read_reset_TRELLIS_FF_Q after its lowest-level net. The
check failed as it should on the same netlist with one copy deleted
("copies[2].copy_register missing", "expected 3 flip-flops on the reset
input").

The first netlist tied the copies' CE to 1 and M to 0. nextpnr-ecp5 then
stopped in packing on all four grade-7 runs:

    ERROR: net '$PACKER_GND_NET' user port 'clocks.sys_reset_sync.copies[1].copy_register.M'
    connected to incorrect net 'clocks.sys_reset_sync.reset_next'

CE and M are now left open as Yosys leaves them (commit 3f2d003). Seeds 1
to 3 below were placed from that netlist with the two connections removed
from the JSON before the fix was synthesized. The netlist synthesized from
3f2d003 is equal to it except for the two cells' src attribute, and seed 4
was placed from it.

## 2. Statistics unit out of context

`SPEED=7 SEEDS="1 2" sh flow/ooc/stats.sh`, with the receive clocks and
clk_sys at 133 MHz and clk_dec at 100 MHz, a third above the targets.

| RTL | Seed | clk_rx_a | clk_rx_b | clk_dec | clk_sys | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| release | 1 | 143.2 | 133.6 | 177.9 | 129.6 | 4,915 |
| release | 2 | 139.0 | 142.1 | 182.5 | 147.2 | 4,915 |
| request set registered in every copy (ef130ec) | 1 | 127.2 | 134.3 | 172.4 | 144.0 | 5,085 |
| request set registered in every copy (ef130ec) | 2 | 133.2 | 129.8 | 175.7 | 145.6 | 5,085 |
| codeword copy only, LLR copies as released (fdec9a2) | 1 | 144.1 | 136.3 | 167.3 | 143.0 | 4,793 |
| codeword copy only, LLR copies as released (fdec9a2) | 2 | 146.2 | 129.8 | 170.9 | 139.4 | 4,793 |

On the release RTL the longest clk_sys path of both seeds ran from the
codeword bin RAM's read or bypass register through the increment into the
RAM's write data and the request flags (5 and 6 LUT levels, 4.9 to 5.9 ns
of routing). With the registered set it is no longer the longest on either
seed. The longest are the drain launch into branch B's drain state
(seed 1) and the flush FIFO's EBR read data into rmw_address (seed 2).
The first form of the change wrote requests_any for every copy from the
next state, which took 170 more LUTs, so the LLR copies were returned to
the release's request logic term for term. Seed 2's clk_rx_b (129.8 MHz)
misses the aim with LLR logic equal to the release's.

The HyperRAM controller's out-of-context run (`make ooc-hram`) was not
repeated: its RTL is unchanged, and out of context its reset is a port, so
the copy cannot show there.

## 3. Full size, grade 7

flow/pnr.sh on the netlist of section 1, with the release's placement
regions, four runs side by side.

| Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) | Run 12 clk_sys |
|---|---|---|---|---|---|
| 1 | 80.6 | 101.2 | 108.0 | 107.7 | 100.3 |
| 2 | 81.2 | 103.5 | 112.1 | 111.7 | 108.3 |
| 3 | 77.3 | 100.6 | 98.0 MISSED | 108.7 | 98.3 MISSED |
| 4 | 82.6 | 108.3 | 105.6 | 108.9 | 105.1 |

clk_sys is met on every seed, seed 3 included, and seed 1 keeps 1.2 %.
Seed 3 now misses clk_rx_a on branch A's time synchronizer (gray to binary,
8 LUT levels, 8.1 ns of routing), logic that did not change. No hold
violation was reported, ecppack packed all four, and the floorplan check
failed on seeds 1 and 4 with one bank read-address LUT of branch B more
than eight tiles out (known issue 3). TRELLIS_COMB is 43,672 against
43,574 in run 12, TRELLIS_FF 27,998 against 27,995.

The longest clk_sys paths:

| Seed | Path | LUT levels | Routing (ns) |
|---|---|---|---|
| 1 | QSPI target's reg_address through the statistics and HyperRAM register decode into hyperram.register_data | 9 | 7.55 |
| 2 | HyperRAM reset copy at (29,86), 3.2 ns to hyperram.bus_done at (88,84), into hyperram.owner | 9 | 7.33 |
| 3 | statistics.branches[0].flush_fifo EBR read data (4.85 ns clock to output) into rmw_addend | 2 | 4.67 |
| 4 | statistics.branches[0].flush_fifo EBR read data (5.05 ns) into rmw_address | 2 | 3.78 |

The bin RAM path is gone from every seed. The reset copies did not move
towards their units: the static placer put both within 5 tiles of the
original at x = 24 to 33, although the HyperRAM copy's loads have their
median at (73,84) and the statistics copy's at (40,74). The copy fixes
the merge, but not the distance, until the placer is told where the copy
belongs.

## 5. HyperRAM reset copy placed at the controller

The netlist of section 3 with a BEL attribute on
clocks.sys_reset_sync.copies[1].copy_register (X72/Y84/SLICEA.FF0, by the
controller's bus logic), added to the JSON for this probe only, seeds 1 and
3. The regions and every other setting are those of section 3.

| Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) | Floorplan check |
|---|---|---|---|---|---|
| 1 | 82.0 | 108.3 | 112.4 | 105.1 | pass |
| 3 | 78.6 | 110.8 | 103.5 | 106.6 | pass |

Both seeds met every clock with at least 3 % margin (clk_dec 77.25,
clk_sys and the receive clocks 103 MHz), no hold violation was reported
and ecppack packed both. The placement of the rest moved as well: the
original reset flip-flop went from x = 24 to 26 to x = 63 to 66, and the
statistics copy to (72,77) and (57,81). Seed 1's longest clk_sys path is
now inside the HyperRAM controller (bus_data through the capture release
carry chain, 28 cells, 6.3 ns of routing). Two seeds do not separate the
constraint's effect from placement noise, which has moved grade-7 results
by up to 8 MHz between runs (runs 7 to 11).

The constraint was not committed, because the flow's placement regions
(flow/floorplan.py) are kept in one place. A region for that one cell at
the controller is the proposed change.

## 6. Checks on the final RTL (commit 3f2d003 and later)

| Check | Result |
|---|---|
| `make lint` | clean |
| `make stats-unit` (statistics RTL of fdec9a2, unchanged since) | 20 of 20 cases at 8-bit bins, 7 of 7 at 18 |
| `make hram-unit` | 183 checks passed |
| `make host-unit` | 15 of 15 cases |
| `TB_JOBS=2 make tb-short` | 10 of 10 CI traces passed |
| `make model` | three model runs without error (bin_pipeline 563,120 states as released, bin_pipeline_set_stage 674,265), 13 planted faults caught |
| stats_request_set_lost planted in the RTL (request_pending held at 0), bench case bin_flush_threshold | failed as it should: "outcome bin 2 not flushed at half scale" |

## 7. Full size, grade 8

The netlist of seed 4 in section 3, four runs side by side.

| Seed | clk_dec (75) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) | Run 12 clk_sys |
|---|---|---|---|---|---|
| 1 | 94.0 | 122.4 | 121.8 | 126.3 | 122.7 |
| 2 | 94.8 | 123.6 | 128.4 | 122.7 | 116.4 |
| 3 | 89.7 | 122.9 | 128.7 | 120.9 | 115.6 |
| 4 | 87.9 | 116.7 | 124.1 | 118.3 | 117.1 |

Every clock was met on all four seeds, no hold violation was reported and
ecppack packed all four. The floorplan check failed on seed 3, with one
bank read-address LUT of each branch region more than eight tiles out
(known issue 3).

## 8. Not run or not met

- clk_sys of at least 103 MHz on the committed seed 1 is met only with the
  placement constraint of section 5, which is not in the flow. Without it
  seed 1 keeps 1.2 % and seed 3 misses clk_rx_a.
- The statistics unit's unit figures (`make ooc-stats` at the targets),
  `make ooc-host`, `make ooc-hram`, the netlist smoke test and coverage
  were not run on this RTL.
