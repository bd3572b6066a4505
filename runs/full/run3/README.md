# Run 3: the whole image on both grades, four seeds each

`make full RUN=run3` on the netlist of commit f5e14b8 (RTL of e6461a8), the
first release-set run with the statistics, HyperRAM controller, capture
staging and host registers. Synthesis gave 30,192 LUT4, 3,380 CCU2C, 591
TRELLIS_DPR16X4, 27,710 FF, 44 DP16KD, 52 PDPW16KD and 8 MULT18X18D. The
eight nextpnr runs started side by side; routing was slow (more than 160,000
router iterations on the seeds still running after 30 minutes, against about
60,000 in run 2).

Four runs finished, and every one missed a clock. The other four (grade 8
seeds 1, 3 and 4, grade 7 seed 1) were stopped while still routing, once the
finished runs had shown the causes, so that run 4 could start with the fixes.
Their placement estimates were no better. The achieved frequencies of the
finished runs are listed below, in MHz.

| Grade | Seed | clk_sys90 | clk_sys (100) | clk_dec (75) | clk_rx_b (100) | clk_rx_a (100) | nextpnr |
|---|---|---|---|---|---|---|---|
| 8 | 2 | 292.23 met | 109.28 met | 106.17 met | 92.64 MISSED | 104.03 met | 1 |
| 7 | 2 | 294.46 met | 90.18 MISSED | 92.20 met | 82.00 MISSED | 100.94 met | 1 |
| 7 | 3 | 311.33 met | 93.55 MISSED | 85.89 met | 100.47 met | 104.60 met | 1 |
| 7 | 4 | 260.28 met | 89.41 MISSED | 86.51 met | 91.47 MISSED | 84.26 MISSED | 1 |

## Causes

The receive clocks failed on two paths into the ranking, both with 8 to 10 ns
of routing and under 2 ns of logic:

    branch_b.rx_reset_synchronizer.reset_TRELLIS_FF_Q.Q -> branch_b.rank.erased[1]_TRELLIS_FF_Q_88.DI
      1.48 ns logic, 9.32 ns routing (grade 8, seed 2)
    branch_b.demapper.llr_TRELLIS_FF_Q_17.Q -> branch_b.rank.erased[1]_TRELLIS_FF_Q_91.DI
      1.96 ns logic, 8.97 ns routing (grade 7, seed 4)

The demapper's LLR register and the domain reset now also feed the
statistics unit, whose block RAM copies are placed away from the receive
path, so the shared registers sit between two groups and the ranking's inputs
cross the die.

clk_sys failed on grade 7 on the statistics register writes:

    board_controller.reg_address_TRELLIS_FF_Q_8.Q -> statistics.branch_drain[1]_TRELLIS_FF_Q_1.LSR
      3.10 ns logic, 8.08 ns routing (grade 7, seed 4)

The register bus comes from the QSPI target at the top of the die and was
decoded in the statistics unit without a register.

## Fixes, in run 4

| Path | Fix |
|---|---|
| domain reset to the ranking | the ranking keeps a local copy of the reset, one cycle late |
| demapper LLR to the ranking | the ranking registers its symbols at its input; the framer waits for rank_valid, so only the descriptor push moves by one cycle |
| LLR and reset to the statistics | one register at the top level in front of the statistics unit; the loss bound at a receive reset grows from two to three symbols (24 LLRs), in the model and in specification 16.3 |
| register bus to the statistics | bus writes registered before decode; a status bit set in the cycle of the clear's strobe is set again with the clear |

All ten CI traces and the statistics and receive unit benches passed on the
fixed RTL before run 4 started.

Not checked in this run: hold (no run finished without a setup miss), the
crossing table and the placement picture, which come with run 4.
