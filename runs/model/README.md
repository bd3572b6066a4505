<!--
============================================================================
README.md
Record of the Murphi model runs
============================================================================
-->

# Murphi model runs

The two models of the statistics and HyperRAM rules were checked with
`make -f formal/murphi/model.mk model` (Rumur v2025.02.02-1, verifier
compiled with `cc -O2 -mcx16`, Debian gcc 12.4.0, one thread). The rules
themselves are in the specification, sections "Statistics" and "HyperRAM
controller and capture". hyperram_msgs was run again unchanged and gave the
same figures. The bin_pipeline figures are from the run of
the four-stage model described in section 6. The whole target, with the two
clean models and the twelve planted faults, passed in 99 s with `make -j2`.

## 1. Results

The clean models gave the figures below.

| Model | States | Rules fired | Verifier time | Result |
|---|---|---|---|---|
| hyperram_msgs | 87,828 | 203,852 | 0.96 s | No error found, three liveness properties proved |
| bin_pipeline, three stages (before) | 131,694 | 1,116,534 | 6.09 s | No error found |
| bin_pipeline, four stages | 563,120 | 2,503,576 | 19 s | No error found |

```
hyperram_msgs: PASS,	87828 states, 203852 rules fired in 1s.
bin_pipeline: PASS,	563120 states, 2503576 rules fired in 19s.
```

## 2. Run that changed a rule

The first complete run of hyperram_msgs failed the invariant "record below the
write index is complete". At that point the capture writer advanced
CAPTURE_WRITE_INDEX when it received the response to its header transaction,
one step after the header had reached memory. A host polling the header saw
VALID with the new record number, read the body, and released the record by
advancing CAPTURE_READ_INDEX while the write index still pointed at that
record, so the read index passed the write index. The index now advances in
the controller in the cycle that the header transaction ends (rule 7 of the
arbitration and ordering rules), and the run passes. The old behaviour is kept
as the planted fault capture_index_at_header_end.

| Run | Write index advances | Result |
|---|---|---|
| before | on the capture writer's response | invariant failed (16 steps when replayed as the planted fault) |
| after | at the end of the header transaction | no error, 87,828 states |

## 3. Planted faults

Each fault is a sed script in formal/murphi/planted/ that is applied to a copy
of its model. The target fails unless every edit applies and the verifier
stops with the expected message. The counterexamples, shortest because the
search runs on one thread, are summarized below. Each one is a test in the
specification's test plan under the fault's name.

| Fault | Caught by | Steps | Counterexample |
|---|---|---|---|
| stats_no_bypass | every event counted exactly once | 6 | Two increments of bin 0 in consecutive cycles. The second misses the write of the first, which lands one cycle after its read. |
| stats_no_second_bypass | every event counted exactly once | 7 | Two increments of bin 0 two cycles apart (a symbol's upper LLR and the next symbol's lower LLR). The second reads the RAM one cycle before the first writes it. |
| stats_take_behind_increment | every event counted exactly once | 7 | An increment of bin 0, then a drain take of bin 0 in the next cycle. The take ignores the recent bypass, reads 0 and clears the bin, losing the increment. |
| stats_increment_behind_take | every event counted exactly once | 8 | A take of bin 0 followed by increments of bin 0. The take does not load the bypass, so an increment right behind it adds to the old value, and the events already in the FIFO entry are counted again. |
| stats_flush_credit | flush FIFO overflow | 16 | Credit removed, with the FIFO cut to two entries and the head served within 3 cycles. Takes every four cycles outrun the pops, and the third entry finds the FIFO full. |
| stats_take_latency | flush request starved | 52 | The head is served within 6 cycles instead of in the cycle it is loaded. A request of bin 1 waits behind the FIFO round trip past 23 cycles. |
| stats_bin_saturation | bin saturated | 51 | The request is raised at 28 instead of 16 and the take bound relaxed to 200. Bin 0 keeps counting while its take waits for the FIFO credit, and it reaches 31 before the take. |
| hram_rmw_atomic | total differs from the ordered sum | 8 | An RMW adding 1 and a host write of 1 meet. The arbiter grants the host write between the RMW's read (0) and write, so the total ends at 1 instead of 2. |
| hram_round_robin | request waited past the round-robin bound | 9 | All three classes request. With fixed priority the capture writer is granted its clear, body and header transactions in a row, so the flush and the host wait past two transactions. |
| hram_ring_full_host_access | deadlock | 12 | One record fills the one-slot ring while a flush and a host read wait. An arbiter that stops granting when the ring is full leaves them waiting forever. |
| capture_header_last | record below the write index is complete | 3 | The first burst writes the full header, so the write index advances while the body still holds the old record. |
| capture_index_at_header_end | record below the write index is complete | 16 | The run of section 2. |

```
stats_no_bypass: caught, every event counted exactly once, 6 steps
stats_no_second_bypass: caught, every event counted exactly once, 7 steps
stats_take_latency: caught, flush request starved, 52 steps
stats_flush_credit: caught, flush FIFO overflow, 16 steps
hram_rmw_atomic: caught, total differs from the ordered sum, 8 steps
capture_index_at_header_end: caught, record below the write index is complete, 16 steps
```

The harness was itself checked once on two bad faults, which were then
deleted. A fault whose pattern no longer matched the model stopped with
"edit does not apply", and a fault that changed only a comment stopped with
"NOT CAUGHT (exit 0)".

## 4. Take-wait bound of the pipeline model

With the head popped in the cycle it is loaded (SERVICE_BOUND 0), the
smallest take-wait bound that passes was searched. A bound of 22 fails after
72 steps and 23 passes, so the committed model uses 23. A head served within
1 or 3 cycles also passes at 23, because the wait is set by the credit, which
lets a take issue only when the FIFO is seen empty and sees each pop about
five cycles late. A head served within 6 cycles fails at 23.

| Service bound | Take-wait bound | Result |
|---|---|---|
| 0 | 20 | flush request starved, 70 steps |
| 0 | 22 | flush request starved, 72 steps |
| 0 | 23 | no error, 563,120 states |
| 1 | 23 | no error |
| 3 | 23 | no error |
| 6 | 23 | flush request starved, 52 steps |

At full size the take wait is 196 rx cycles against a headroom of 196,600, as
derived in the specification, and the credit never limits it.

## 5. Not checked

The pipeline model leaves out the other three copies of a branch, the window
stage, the codeword bins, real widths, the rx to sys clock ratio,
transaction timing, the drop counters, the sweep after a clk_sys reset and
every reset. The pipeline model's deadlock detection is vacuous, because its
phase counter changes the state every cycle, so its progress rests on the
take-wait bound. The derivation of the real margins in the specification was
done by hand and is not checked by any run.

## 6. Four-stage pipeline model

The RTL gained stage R2, which registers the EBR output, and a second bypass
register for the write two cycles old. The model was rewritten to the RTL
cycle by cycle: the symbol phase, stages W, R, R2 and U, both bypass
registers with their hits decided a cycle ahead, registered requests, the
credit registered against 6 - 4 - 1 entries, the registered push, and a FIFO
with its head register and both pointers crossing in three cycles. No fault
of the RTL was found.

A first version also modelled the other three copies as takes that share the
issue slot and the FIFO. It did not finish in five minutes (more than 3.1
million states at 285 s), and with smaller bins it failed "bin saturated" after 26
to 42 steps. The six-entry FIFO is then filled by the other copies, and a
request waits for the FIFO to be seen empty. That is a property of the
reduced size, not of the 512-entry FIFO, whose occupancy stays at 133 entries
(specification, "Saturation and flush service"). The other copies were
therefore left out, and the bins were widened to 5 bits with the request at
16, so that the take wait of the reduced FIFO fits the headroom.

With one copy, takes issue at most every four cycles, so the FIFO fills only
when the head is served slower than that. The fault stats_flush_credit, with
the credit removed and the head served within 3 cycles, did not finish within
the 200 s limit at six entries. The fault now also cuts the FIFO to two
entries, and it is caught in 16 steps. The credit limit of four entries in
flight, which the four copies need, is therefore not checked by the model.
Counted by hand, a take in cycle t is not yet in the fill that its credit saw
if it issued in cycles t - 5 to t, so at most 506 + 6 = 512 entries are
reached, exactly the depth.

| Planted fault | Result |
|---|---|
| stats_no_bypass | caught, 6 steps |
| stats_no_second_bypass | caught, 7 steps |
| stats_take_behind_increment | caught, 7 steps |
| stats_increment_behind_take | caught, 8 steps |
| stats_take_latency | caught, 52 steps |
| stats_flush_credit | caught, 16 steps (FIFO cut to two entries) |
| stats_bin_saturation | caught, 51 steps |

The earlier form of stats_bin_saturation, a slow head (served within 7, then
12 cycles, take bound 90, then 200), was not caught within the 150 s limit
(more than 3.5 million states at 136 s). The fault now raises the request
late instead, which leaves 3 events of headroom. A slow flush service is
therefore caught only through the take-wait bound (stats_take_latency).

## Release 1.0

`make model` in a fresh clone of commit 91e5d23 (Rumur 2025.02.02-1 from
Debian's packages) passed in 138 s, beside other runs: hyperram_msgs,
bin_pipeline and bin_pipeline_set_stage found no error (563,120 states for
bin_pipeline, 674,265 for bin_pipeline_set_stage), and every planted fault
of the table was caught.

## Release 1.3.3

`make model` in the fresh clone of commit ba450be used by run 28 (Rumur
v2025.02.02-1 from Debian's packages, installed with apt-get) passed
beside the long traces: hyperram_msgs (87,828 states), bin_pipeline
(563,120) and bin_pipeline_set_stage (674,265) found no error, and all
13 planted faults of formal/murphi/planted were caught.
The modelled HyperRAM ordering and bin pipeline have not changed since
release 1.0.
