<!--
============================================================================
README.md
Record of the irq_n, reset request and register-limit runs
============================================================================
-->

# irq_n at its pin, receive reset requests and register limits

irq_n was an output that floats when released, so Verilator showed it as a
constant and no testbench saw it. It is now an inout, which gives both the
RTL and the netlist simulation its output enable, and the top-level
testbench and the netlist smoke test model the board's pull-up on it.
STATUS.PLL_LOCKED always read 1, because a loss of lock resets clk_sys. Bit 0
is now PLL_LOST, a flag in clk_sys outside every domain reset, set when the
synchronized lock falls and cleared by the board reset alone.

A host unit case written for the receive reset request found a fault. A
request made in the cycle that a receive clock stopped, with the clock back
0.99 to 1.01 µs later, ended its 1 µs hold just before the clock monitor
would have declared the clock dead, so no edge of the returning clock saw it.
clock_reset now holds a receive request after its 1 µs until the monitor
sees the next edge of the divided clock.

## 1. Runs

Every run used Verilator 5.046 on the RTL of commit ac010b7 or later, which
changed only benches and documents after it.

| Run | Command | Result |
|---|---|---|
| lint | `make lint` | clean |
| unit benches | `make unit-test` | all passed: host 17 of 17 cases, statistics 23 of 23 (width 8) and 7 of 7 (width 18), HyperRAM 197 checks, receive bench PASS |
| CI traces | `make tb-short` with TB_JOBS=3 | 11 of 11, rejoin_damaged included (16 s) |
| netlist smoke | `make gate-smoke` | clean only, 61 of 61 (runs/gate) |
| pins and packing | `make check-pins pack` | pin plan PASS on the LPF and the netlist, irq_n packed as a tristate TRELLIS_IO at E16 |

The irq_n check ran in every CI trace with the counts below.

| Trace | irq_n asserted | Checks passed |
|---|---:|---:|
| clean, crc, fading | 4 each | 17 each |
| drift, wrap | 7 each | 27 each |
| outage, rejoin_glitch, rejoin_damaged | 8 each | 31 each |
| dead_a, resets | 9 each | 37 each |
| capture | 11 | 45 |

The receive reset request before and after the change, from the host unit
case rx_request_while_stopped (27 stops of 0.5 to 3 µs):

| Stop | Edges that saw the request, before | After |
|---|---:|---:|
| 0.99 µs | 1 | 3 or more |
| 1.01 µs | 0 | 3 or more |
| every other stop | 3 or more | 3 or more |

## 2. Checks seen to fail

Each new check was run once on an input that must fail it. The RTL faults
were planted in copies of rtl/ and the bench built against the copy.

| Check | Bad input | Result |
|---|---|---|
| irq_n check, top level | +irq_plant=late, the pin three cycles late, on clean | 8 failures, `irq_n high at 22.611 us, two cycles after IRQ_STATUS & IRQ_MASK set` |
| irq_n check, top level | +irq_plant=mask, IRQ_MASK ignored, on clean | 1 failure at 1,009.861 µs, with the partial mask in force |
| host rx_request_while_stopped | the RTL before the change | 2 of 28 checks failed |
| stats_enable_cleared | ENABLE not gating the LLR bins | `histogram 0 bin 0 total 5988 outside 5353 to 5402` |
| stats_queued_sweeps | flush FIFO credit at the full depth | the FIFO's overflow assertion stopped the run |
| stats_rx_reset_while_stopped | the sweep tag taken from the acknowledge | `DRAIN_BUSY still set 200 us after clk_rx_b returned` |
| dropped_saturation | CAPTURE_DROPPED_BUSY wrapping | `0x00000001, 5 pulses` |
| length_limits | HRAM_LENGTH limited on bits 6 to 0 | `0x80 reads 0; 0x80000001 reads 1` |
| model, damaged frames | rejoin_damaged before the rule of 16.7 | 12 bins of histogram 1 above the expected totals |
| fhtrace damaged_a/b | rejoin_damaged without damaged_a | `fhtrace: clock glitch during a frame sent by that branch` |

The pll_lost case and the descriptor check's glitch rule were not run on a
bad input. The HyperRAM tests' own bench plants (a preload of 0xFFFFFFF0, 63
written for 65) fail them as well.

## 3. Not run or not checked

The netlist smoke test ran the clean trace alone, not resets and fading.
The four-state run, line coverage, the planted faults of `make mutants` and
the out-of-context and full implementation runs were not repeated after
irq_n became an inout. None of A's frames damaged in
rejoin_damaged reached a descriptor. PLL_LOST at power-up with a LOCK that
falls during the first acquisition is not simulated.
