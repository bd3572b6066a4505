<!--
============================================================================
repeat.md
Repeat of run 12's seed 1 on both grades
============================================================================
-->

# Run 12, seed 1 repeated

`make synth` on the release RTL (commit da95a70, unchanged at this commit)
and flow/pnr.sh on grades 8 and 7, seed 1, one run at a time, gave run 12's
figures on every clock. The placement is therefore taken as run 12's, and
placement.png beside this record was drawn from the repeat's placed netlist
with flow/placement_png.py. The synthesized netlist has 27,995 flip-flops,
as in run 12, and ecppack packed both configurations. Other seeds were not
repeated.

| Grade | clk_dec (MHz) | clk_sys (MHz) | clk_rx_a (MHz) | clk_rx_b (MHz) | Floorplan |
|---|---|---|---|---|---|
| 8 | 96.37 | 122.73 | 135.43 | 122.44 | fail: branch_b.bank.read_address_LUT4_Z_D_LUT4_Z_1 at X71/Y53 |
| 7 | 80.65 | 100.29 | 114.12 | 109.08 | fail: branch_b.bank.read_address_LUT4_Z_D_LUT4_Z_1 at X71/Y57 |

The QSPI pad routes of both runs, from `flow/pad_routes.py
build/full/s<grade>_seed1/report.json qspi_sclk qspi_cs_n qspi_io`, are
listed below. They are three to seven times the routes of the host block
placed alone, on which the QSPI budget of the specification rests, and
with them the 10 MHz SCLK limit and the target's output times are not met
(specification section 12.5.1). The script was seen to fail on a pad name
with no routed net.

    grade 8
    qspi_cs_n    pad to board_controller.pin_synchronizer.stage1    5.089 to   5.089 ns (1)
    qspi_io      output enable                                      8.162 to  10.521 ns (8)
    qspi_io      pad to board_controller.pin_synchronizer.stage1    4.297 to   5.456 ns (4)
    qspi_io      register to pad                                    5.359 to   5.810 ns (4)
    qspi_sclk    pad to board_controller.pin_synchronizer.stage1    4.617 to   4.617 ns (1)
    grade 7
    qspi_cs_n    pad to board_controller.pin_synchronizer.stage1    5.984 to   5.984 ns (1)
    qspi_io      output enable                                      9.020 to  11.019 ns (8)
    qspi_io      pad to board_controller.pin_synchronizer.stage1    5.113 to   5.839 ns (4)
    qspi_io      register to pad                                    6.115 to   6.442 ns (4)
    qspi_sclk    pad to board_controller.pin_synchronizer.stage1    5.676 to   5.676 ns (1)
