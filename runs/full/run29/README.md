# Run 29: commit 64d908a, grade 7 misses clk_sys on seeds 1 and 2

`make full RUN=run29` from a fresh clone of commit 64d908a (bank slot
counter per accepted frame, period resolution from the next start), with
build/ on an empty folder, beside CI, the scheduler's and the receive
path's out-of-context runs and the first long traces. This record is
written from the nextpnr-ecp5 logs; none of the run's files are kept,
because it is not the release run.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 93.1 met | 115.6 met | 127.2 met | 134.5 met |
| 8 | 2 | 89.9 met | 129.4 met | 135.2 met | 116.6 met |
| 8 | 3 | 91.8 met | 115.0 met | 128.4 met | 136.7 met |
| 8 | 4 | 89.8 met | 114.0 met | 144.8 met | 130.4 met |
| 7 | 1 | 79.1 met | 97.6 missed | 122.3 met | 118.7 met |
| 7 | 2 | 76.4 met | 95.3 missed | 115.3 met | 117.3 met |
| 7 | 3 | 83.6 met | 104.0 met | 117.0 met | 116.6 met |
| 7 | 4 | 81.7 met | 102.6 met | 118.9 met | 118.6 met |

Grade 8 meets every clock on all four seeds. Grade 7 misses clk_sys on the
committed seed and on seed 2, so the release bar fails on grade 7. Grade 8
seed 1 uses 51,693 TRELLIS_COMB (51,608 in run 28) and 33,407 flip-flops
(33,326).

## Cause

Both misses are one path:

    Source clocks.sys_reset_sync.copies[1].copy_register.Q
    routing  3.24  3.70 Net sys_reset_hyperram (72,84) -> (113,74)
    Sink hyperram.bus_done_LUT4_Z_D_LUT4_Z.D
    ... bus_done, bus_strobe_error, host_complete, launch_read's enable ...
    Sink hyperram.launch_read_TRELLIS_FF_Q.LSR
    3.10 ns logic, 7.14 ns routing (seed 1; 7.39 ns on seed 2)

The HyperRAM controller's reset copy is fixed at X72/Y84 (flow/floorplan.py),
and the controller's completion logic now lay at x 110, about 40 tiles
away. The bus gated its done with the reset, so the reset ran through
about ten LUT levels of the controller's completion logic. Neither RTL
change of 64d908a touches clk_sys logic; the netlist change moved the
placement. Commit 7c7740d takes the reset out of done, because every user
of done is held in the same reset, and gates the three completion pulses
registered outside the reset branches. The floorplan was left unchanged.
