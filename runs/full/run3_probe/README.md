# Run 3 probe: first full-size place and route with every unit

The whole image with the statistics, HyperRAM controller, capture staging and
host registers, synthesized at commit 12475ec (integration before the units'
fixes), placed and routed on grade 8 and grade 7, seed 1 each, with
flow/pnr.sh. The run was a probe to find the paths that the new units and
their placement would break, so only seed 1 was run and the figures below are
not a result of the release set.

Grade 8, seed 1 (nextpnr exit status 1):

    Info: Max frequency for clock               '$glbnet$clk_sys90': 323.62 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock                 '$glbnet$clk_sys': 97.16 MHz (FAIL at 100.00 MHz)
    Info: Max frequency for clock                 '$glbnet$clk_dec': 80.16 MHz (PASS at 75.00 MHz)
    ERROR: Max frequency for clock '$glbnet$rxb_clk_p$TRELLIS_IO_IN': 49.91 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock '$glbnet$rxa_clk_p$TRELLIS_IO_IN': 50.28 MHz (FAIL at 100.00 MHz)

Grade 7, seed 1 (nextpnr exit status 1):

    Info: Max frequency for clock               '$glbnet$clk_sys90': 252.40 MHz (PASS at 100.00 MHz)
    ERROR: Max frequency for clock                 '$glbnet$clk_sys': 82.64 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock                 '$glbnet$clk_dec': 68.49 MHz (FAIL at 75.00 MHz)
    ERROR: Max frequency for clock '$glbnet$rxb_clk_p$TRELLIS_IO_IN': 42.21 MHz (FAIL at 100.00 MHz)
    ERROR: Max frequency for clock '$glbnet$rxa_clk_p$TRELLIS_IO_IN': 42.12 MHz (FAIL at 100.00 MHz)

Utilization:

    Info: 	              DP16KD:      89/    208    42%
    Info: 	          MULT18X18D:       8/    156     5%
    Info: 	          TRELLIS_FF:   27258/  83640    32%
    Info: 	        TRELLIS_COMB:   42575/  83640    50%
    Info: 	        TRELLIS_RAMW:     599/  10455     5%

## Causes and fixes

| Clock | Worst path | Cause | Fix |
|---|---|---|---|
| clk_rx_a, clk_rx_b (50.3 / 49.9 MHz) | branch_x.link.trainer best_start to target_next, 20 ns of carry chains | the gap-aware eye training added a chain of adders and compares in one cycle | pipelined by the receive path's owner, then checked out of context |
| clk_sys (97.2 MHz, grade 7 82.6 MHz) | board_controller.reg_write_data to the CAPTURE_READ_INDEX check and the clock enable of read_index, 7.2 ns of routing | the register bus runs from the QSPI target at the top of the die to the HyperRAM block at the bottom, and the compare sat behind it | the HyperRAM block registers the bus before any compare |
| clk_dec, grade 8 (80.2 MHz, met) | clocks.dec_reset_sync.reset to the output buffer's queue pop, 10 ns of routing | one reset flip-flop drives the whole clk_dec domain | a local copy of the reset in the output buffer |
| clk_dec, grade 7 (68.5 MHz) | time_to_dec gray_synchronizer.stage2 to time_binary, 4.8 ns of logic | the Gray decode was written as a ripple from the top bit | one XOR reduction per bit |

The statistics unit held its LLR bins in distributed RAM at this commit,
which the requirements do not allow ("Narrow bins live in block RAM"); the
unit goes back to EBR with an output register before the release run.
