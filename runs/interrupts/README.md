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

## 3. Interrupt service at each reset

capture_resets runs without interrupt service during its reset actions
(+no_irq_service), because service traffic ahead of a request had moved its
single-cycle cases, and every other trace keeps service 20 µs away from
each host action. The service therefore never met a reset edge. The trace
irq_resets (tests/cases/irq_resets.cfg, run with +irq_at_reset) requests
each domain reset in mid-traffic, reads IRQ_STATUS and writes the value
back just ahead of every RESET_REQUEST write, and does the same as the
first access after every release. After the clk_sys release that access
also reads IRQ_MASK, which the reset must have cleared, and writes the mask
again at once instead of 40 µs later. The irq_n check and the model
comparison run as in every trace.

On its first settings the check failed, because the service ahead of each
request found no source set:

    FAIL interrupt service at each domain reset                                       10 passed      1 failed
         no service ahead of a reset request found a source set, so no clear met a reset

A receive reset sets LINK_A_CHANGE or LINK_B_CHANGE when the link unlocks,
and the service after its release cleared it. The clk_dec and clk_sys
requests were moved after the relock (cw16 and cw28, 92 µs after the
receive resets), and the trace passed:

    rx_a reset: service first after the release at 135.080 us, IRQ_STATUS 0x200
    dec reset: service ahead of the request at 221.320 us, IRQ_STATUS 0x200
    rx_b reset: service first after the release at 273.310 us, IRQ_STATUS 0x400
    sys reset: service ahead of the request at 359.560 us, IRQ_STATUS 0x400
    sys reset: service first after the release at 365.487 us, IRQ_STATUS 0x000, IRQ_MASK 0
    ok   irq_n against IRQ_STATUS & IRQ_MASK, within two clk_sys cycles               43 passed      0 failed
    ok   interrupt service at each domain reset                                       10 passed      0 failed
    ok   model expectation and comparison                                              1 passed      0 failed

irq_n asserted 11 times. The trace simulates its 56 codewords and the
readout in 10 s alone and 10 to 14 s beside other traces, and it joins the
CI list. The services ahead of a request end before the RESET_REQUEST write
starts, so a clear and a reset in the same clk_sys cycle is not placed, and
the clk_sys reset never cuts a service transaction. capture_resets keeps
+no_irq_service.

The netlist smoke test now compares every change of irq_n in time on
clean, resets and fading (runs/gate, section 2).

## 4. Not run or not checked

The four-state run, line coverage, the planted faults of `make mutants` and
the out-of-context and full implementation runs were not repeated after
irq_n became an inout. None of A's frames damaged in
rejoin_damaged reached a descriptor. PLL_LOST at power-up with a LOCK that
falls during the first acquisition is not simulated.
