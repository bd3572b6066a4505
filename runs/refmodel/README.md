<!--
============================================================================
README.md
Record of the reference model's statistics and reset runs
============================================================================
-->

# Reference model: statistics, capture and domain resets

The model gained the statistics events, the histogram totals, the registers
and the capture records of the specification's sections 15.2, 16.2, 16.3 and
16.7, and the partition of clk_dec and clk_sys resets by observed times. The
runs below were made at commit 347974e with Debian g++ 12.4.0 from an empty
build/model and build/traces.

## 1. Results

The model targets gave the figures below.

| Target | Content | Result |
|---|---|---|
| `make model-test` | unit tests | 79 passed, 0 failed |
| `make model-test` | self-check: 9 round trips and 32 planted faults in observations | 41 passed, 0 failed |
| `make model-plant` | 15 faults planted in copies of the model's rules | 15 caught, 0 missed (62 s) |

```
pass round trip capture (504 passed, 0 failed)
pass round trip resets (544 passed, 0 failed)
pass planted window change within an LLR frame caught (491 passed, 14 failed)
pass planted first decode done after the clk_dec reset caught (537 passed, 7 failed)
15 passed, 0 failed
```

The eight existing CI traces written by fhtrace are byte for byte the ones of
commit 5ae92d1. Their standalone desc, job and frame lines are unchanged
except in resets, where codeword 9045 was announced before the clk_dec reset
and its first decode had not finished, so it now leaves with the status of
readiness instead of being freed. The long traces also round-trip
(events_long 10,183 and fading_long 21,380 checks, no failure), with both
LLR histograms of events_long held to the upper bound only, because its
receive resets flush the bins after the HyperRAM is ready and its clk_sys
reset clears them afterwards.

## 2. Run against the image

A local build of the top-level testbench, not committed, wrote the reset,
pop, announce and done lines from an observer bound to the scheduler, and
ran the eight CI traces on the RTL of commit 5ae92d1 with this model. Every
desc, job and frame line matched, including the stale status of 9045 and the
restart on 9046 in resets. The one mismatch was frame 9013 of resets, which
the clk_sys reset cut 0.74 µs before its end and which the output monitor
still reported, with 130 payload bits wrong and a bad CRC.

| Run | Frame lines written | resets, frames |
|---|---|---|
| before | every decoded frame | 9013 fails, 130 payload bits |
| after | frames with a good CRC only (section 15.2) | not yet rerun, the testbench side is not written |

The statistics lines were not produced by that build, so about 250 checks
per trace failed as missing totals, registers, events and LLR frames. The
capture trace was not run, because the committed testbench rejects its
window and drain events.

## 3. Not run

The statistics, HyperRAM and host RTL were not built in this worktree, so
no total, register or record of the image has been compared with the
model. The busy-drop reach of three codewords, the staging load of 5 µs and
the readiness of the HyperRAM at about 1.05 ms after power-up are taken
from the specification and were checked only against the model's own
nominal capture writer.
