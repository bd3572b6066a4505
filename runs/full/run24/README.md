# Run 24: grade-7 seed 1 misses clk_sys on the register decode

`make full RUN=run24` from a fresh clone of commit 5debf98, adaptive
modulation with the receive path's release-1.2 push cycle, the scheduler's
ledger debt and targets within 4,032 ticks. It ran beside the long traces,
the netlist smoke run and the frame error rate sweep and took 27 min 40 s.

## Figures (MHz, nextpnr-ecp5 0.11.1)

| Grade | Seed | clk_dec (66.67) | clk_sys (100) | clk_rx_a (100) | clk_rx_b (100) |
|---|---|---|---|---|---|
| 8 | 1 | 94.3 met | 116.8 met | 139.4 met | 128.9 met |
| 8 | 2 | 93.5 met | 116.4 met | 138.0 met | 130.1 met |
| 8 | 3 | 98.9 met | 125.2 met | 136.6 met | 125.0 met |
| 8 | 4 | 90.8 met | 113.1 met | 130.6 met | 132.9 met |
| 7 | 1 | 78.0 met | 99.4 MISSED | 122.9 met | 117.4 met |
| 7 | 2 | 82.4 met | 106.1 met | 120.4 met | 108.4 met |
| 7 | 3 | 84.3 met | 104.9 met | 123.4 met | 105.2 met |
| 7 | 4 | 86.5 met | 104.6 met | 114.0 met | 112.1 met |

The committed grade-7 seed missed clk_sys, so flow/full_report.py failed
the run: the release bar was not met on grade 7. Every other clock and run
met, the floorplan check passed on all eight and the crossings and budgets
had no problem.

## Cause

The grade-7 seed-1 clk_sys path ran from the QSPI target's address
register through the statistics unit's block decode, which Yosys shares
with the device block's write decode, across the die (2.68 ns on one net)
and through three more LUTs into the reset input of FRAME_COUNT:

    Source board_controller.reg_address_TRELLIS_FF_Q_6.Q
    Net statistics.bus_hit_LUT4_Z_D_LUT4_Z_D[1] (90,81) -> (39,81)   2.68 ns
    Sink host.frame_count_TRELLIS_FF_Q_21.LSR
    2.27 ns logic, 7.79 ns routing, 10.06 ns

The same sharing is known issue 1 of the README; the host block grew by the
quality windows and MOD_OVERRULED_COUNT, and its write-clear counters ended
the path.

## Fix

Commit 11c5824 registers the write-clears of FRAME_COUNT and
EMPTY_DROP_COUNT a cycle after the write and keeps the write cycle's event,
so the counters' reset inputs are fed from a register. The host bench's
same_cycle case fails on a registered clear that drops that event and
passes on the fix (22 of 22). Run 25 meets every clock on all eight runs.
