<!--
============================================================================
README.md
Record of the eye training and rejoin runs
============================================================================
-->

# Eye training, rejoin and descriptor drops

One training pass could take 446 µs, because every tap step at which any lane
was bad waited for the full timeout of 1,280 cycles. A returning clock that
glitched through its first pass therefore needed two passes, and the rejoin
bound came to 1,012 µs against the 1 ms limit. The tap of a lane whose eye
was cut by the sweep sat at the centre of its good run, which could leave it
0.8 ns from a transition. The descriptor FIFO's full flag was open, so a full
FIFO would have lost a descriptor silently.

The trainer now judges a step as soon as an idle gap shows itself. A lane is
good when it matches the idle pattern for 16 periods, and bad when another
lane matched and it did not follow within eight cycles. Only a step with no
matching lane waits for the timeout. A good run that reaches one end of the
sweep sets the tap 84 taps from its other end. A full FIFO now pulses
desc_dropped and counts the loss. The rules, bounds and margins are in
specification sections 3.6.2, 3.6.6 and 3.7.

## 1. Runs

The simulation figures below were made on the final RTL with Verilator
5.046, and the out-of-context figures on the RTL of commit a8bbc85 with Yosys
0.69 and nextpnr-ecp5 0.11.1, before the four-cycle hold of section 3.

| Run | Command | Result |
|---|---|---|
| receive unit bench | `make -f tb/unit/rx/rx.mk rx-unit` | PASS, 4 descriptors dropped, flagged and counted on B, 4 and 8 sweeps checked |
| CI traces, top level | `make tb-short` | 9 of 9 pass, model bit-exact, rejoin_glitch included |
| long traces, top level | `make tb-long` | 2 of 2 pass, model bit-exact, events_long rejoins in 107.9 µs (A) and 15.3 µs (B) |
| lane cell delays | `flow/ooc/rx.insertion.sh` | insertion_grade8.txt and insertion_grade7.txt in runs/ooc/rx |
| receive path out of context | `flow/ooc/rx.sh`, grades 8 and 7 | runs/ooc/rx/record.rst, four seeds on a8bbc85, seed 1 only on the final RTL (grade 7 127.4 MHz, below the 133 MHz aim) |
| planted faults | `tb/unit/rx/mutants.sh` | see section 3 |

The figures before and after the change are listed below. "Before" is commit
5ae92d1.

| Figure | Before | After | Source |
|---|---:|---:|---|
| one training pass, bound | 44,589 cycles, 446 µs | 23,973 cycles, 240 µs | specification 3.6.2 |
| rejoin after a glitching return, bound | 1,012 µs | 600.4 µs | specification 3.6.2 |
| lock from a reset or a loss of lock, unit bench | 119 to 161 µs | 37 to 81 µs | unit bench log |
| closest trained sampling point to a transition, unit bench | not measured, check at 0.6 ns | 1.65 ns, check at 1.4 ns | unit bench log |
| tap margin after drift, grade 7, worst case | 0.233 ns | 0.816 ns | specification 3.7 |
| rejoin in trace rejoin_glitch | not run | 130.9 µs | tb-short log |
| rejoin in trace dead_a | not recorded | 106.4 µs | tb-short log |
| link_rx, Yosys alone | 890 LUT4, 160 CCU2C, 935 FF | 1,140 LUT4, 225 CCU2C, 1,026 FF | rx.tcl |
| rx_branch, Yosys alone | 2,957 LUT4, 395 CCU2C, 3,448 FF | 3,229 LUT4, 472 CCU2C, 3,556 FF | rx.tcl |

Lines from the unit bench log:

```
NOTE closest sampling point to a transition: 1650 ps on A, 2000 ps on B
NOTE longest relock: 80646 ns on A, 75732 ns on B, 4 and 8 sweeps checked
NOTE descriptors dropped: 4 seen, 4 flagged, count 0 on A and 4 on B
PASS tb_rx_branch
```

Lines from the rejoin_glitch run, with +training_log:

```
226170207 ps ...branch_a.link.trainer: pass 1 swept, maps ffffffbf ffffff3f ffffffbf ffffff3f
236369187 ps ...branch_a.link.trainer: pass 1 aligned, taps 112 116 112 116, bit delays 2 1 2 1
259421882 ps ...branch_a.link.trainer: pass ends in ALIGNED, retraining
286919132 ps ...branch_a.link.trainer: pass 2 swept, maps ffffffbf ffffff3f ffffffbf ffffff3f
297838040 ps ...branch_a.link.trainer: pass 2 aligned, taps 112 116 112 116, bit delays 1 0 1 0
ok   branch rejoin within 1 ms of its clock restarting                             1 passed      0 failed
     longest rejoin 130.9 us against 1,000 us
```

The clock returned at 178.24 µs and glitched until 285.24 µs. Pass 1 aligned
on a slipped clock and lost the link at the next glitch, and pass 2 ran past
the last glitch, met a step that was bad on every lane (step 6) and took
38 µs. Before the four-cycle hold of section 3 the same trace lost two passes
and rejoined in 211.6 µs.

## 2. Checks seen to fail

Each new check was run once on an input that must fail it.

| Check | Bad input | Result |
|---|---|---|
| descriptor FIFO bound, rx_branch under FIGUREHEAD_SIM | unit bench built with FIGUREHEAD_SIM, B's pops held | `Assertion failed in tb_rx_branch.branch_b: rx_branch 1: descriptor pushed onto 2 waiting, above the bound of 1`, exit 1 |
| glitch during a frame, fhtrace | rejoin_glitch.cfg with dead_a = 8-20 | `fhtrace: clock glitch during a frame sent by that branch`, exit 1 |
| rejoin within 1 ms, checks.cpp | rejoin_glitch.cfg with glitches for 970 µs and dead_a = 8-97 | `FAIL branch rejoin ... no descriptor within 1 ms of the restart`, model still bit-exact |
| +lane_skew option, pin source | `+lane_skew_b=600,x,3` on the clean trace | `FAIL trace, pins and observers ... +lane_skew_b= needs four skews in ps` |

The unit bench's new checks (drops, LLR port, sweep map, eye margin, relock
time and status fields) are covered by the planted faults of section 3.

## 3. Planted faults

tb/unit/rx/mutants.sh plants each fault in a copy of the receive RTL and
runs the unit bench on it. The rows added for this change are eye_centre
(rewritten with the rule), edge_offset, grace_restart, grace_short,
guard_short, step_timeout, drop_flag, drop_count, margin_fold and
status_layout.

The full run caught 19 of 20 faults. grace_restart, which stops a step from
restarting when its gap ends, survived, because in the bench's long idle gaps
a step that lost its gap finished in the next one with the right result. A
burst of 30 frames only 30 idle bytes apart was then added to branch A's
power-up training. It did not catch grace_restart, but on the unchanged RTL
it judged five good steps bad:

```
ERROR 280684251 ps: branch 0 lane 1 step 12 judged bad 250 ps from a transition, map fefb2fff
ERROR 280684251 ps: branch 0 lane 2 step 12 judged bad 1200 ps from a transition, map fefbefff
```

The lanes see the end of a gap a cycle or two apart, so a decision taken in
between marked the lanes that had already lost the pattern as bad. The
result is now held for four cycles and dropped when every lane judged good
loses the pattern, and the bench passes. The rerun of the changed rows is
given below.

| Fault | Result |
|---|---|
| grace_restart, on the final RTL | survived |
| guard_short (GUARD_CYCLES 4 to 1) | survived |

Both survivors stay listed. In the burst no step with a bad lane can finish,
because each gap ends before its grace does, and every restart clears the
step's timer, so a step never meets the case that each fault breaks. That
case is a step that loses a short gap (16 to 30 idle bytes, after a far-end
timing step) during its grace or hold while its timer is already past about
400 cycles, so that the timeout, or a decision one cycle before the last
lane leaves the gap, marks good lanes bad. A schedule that alternates normal
and short gaps during training would reach it, and was not built in the time
available.

## 4. Not run or not checked

The netlist smoke test, the line coverage and `make lint` of the whole image
were not rerun. The whole-image lint fails until the top level connects the
new rx_branch outputs. The rejoin
bound rests on the assumed 100 µs of glitches and on a front-end that sends no
frames while its clock glitches, and the traces keep that contract, so a
frame damaged by a glitch is not tested. The drift allowance after training
and the DELAYF tap are assumed, and nextpnr does not model the global clock
network. The primitive models have no setup or hold window, so in simulation
the bad window is the jitter alone.

## 5. Short gaps late in a tap step

The unit bench now ends branch A's schedule with eight domain resets, each
followed by 22 frames of training in which one far-end timing step shortens
the gap after frame 1 + pass to 22 + pass idle bytes. The step that such a
gap meets started in the gap before that frame, so its timer stands near 900
cycles. With +timing_steps=2 a second step shortens the gap after frame
6 + pass to 29 - pass bytes. The two surviving faults were planted in copies
of the RTL and the bench was run on each, with one build job per copy.

| Run | One step per pass (CI) | Two steps per pass |
|---|---|---|
| unchanged RTL | PASS, 0 errors, 12 sweeps of A checked | PASS, 0 errors |
| grace_restart | caught, 10 errors, first at 2,818 µs in the new passes | caught, 10 errors, first at 2,826 µs |
| guard_short | caught, 1 error, at 282 µs in the power-up burst | caught, the same error |

```
grace_restart: ERROR 2817806805 ps: branch 0 lane 0 step 6 judged bad 1200 ps from a transition, map fffbffbf
guard_short:   ERROR 282384387 ps: branch 0 lane 1 step 24 judged bad 950 ps from a transition, map feff3fff
```

grace_restart is caught by the new passes, where a step whose gap ended in
its grace runs on to the timeout in the next frame and is judged bad on
every lane. guard_short is caught only in the power-up burst of 30 frames
30 idle bytes apart. That burst is unchanged, but the longer schedule draws
more random numbers before the run, so the jitter of the lanes differs from
the earlier runs in which guard_short survived. The new passes do not catch
guard_short, so its catch rests on one jitter draw and could be lost to a
change of the schedule. The full fault list of tb/unit/rx/mutants.sh was not
rerun.

A schedule that alternates normal gaps with short ones during training
(+alternate_gaps, outside CI) fails on the unchanged RTL, as listed below.
Such a schedule breaks the front-end contract of specification 3.6.2,
under which a codeword period holds a gap of at least 273 cycles and a
timing step shortens one gap. The first two rows were run with an earlier
layout of four passes of 30 alternating frames.

| Gaps | Layout | Result on the unchanged RTL |
|---|---|---|
| 16 to 30 bytes | four passes | 36 errors: false bad steps on one to four lanes, taps 0.5 to 0.9 ns from a transition, no relock within 250 µs once |
| 20 to 30 bytes | four passes | 9 errors: 7 false bad steps in two sweeps, two taps closer than 1.4 ns to a transition |
| 16 to 30 bytes | eight passes of 22 frames | 69 errors: false bad steps on one to four lanes in most sweeps, taps 0.5 to 0.9 ns from a transition |
| 20 to 30 bytes | eight passes of 22 frames | 39 errors: false bad steps in six sweeps, two relocks over 250 µs (358 µs the longest) |
A step that meets a short gap in which no lane matches does not restart, so
its timeout falls in the next frame and it is judged bad on every lane. A
false bad step on some lanes only was also seen, and its cause was not
found. Specification 3.6.2 says a timing step that shortens one gap to 16
bytes costs at most one more period; a single 16-byte gap late in a step
was not run, and by the reasoning above it would be judged bad on every lane
rather than wait.

## 6. One 16-byte gap, a jitter-free guard case and the fault list again

The receive bench's schedule for branch A now ends with a ninth domain
reset, whose training meets one gap shortened to 16 idle bytes after the
third frame. No lane can match in such a gap, and the step that met it had
started in the gap before, so on the trainer of commit afa4eef it ran on to
its timeout in the following frame and was judged bad on three lanes. This
confirmed the finding by reasoning of section 5: the time cost stayed
within one period, but the step was falsely bad, against the specification's
claim that the short gap costs only time.

```
ERROR 4825227386 ps: branch 0 lane 1 step 17 judged bad 250 ps from a transition, map fffd3fff
ERROR 4825227386 ps: branch 0 lane 2 step 17 judged bad 700 ps from a transition, map fefdffff
ERROR 4825227386 ps: branch 0 lane 3 step 17 judged bad 450 ps from a transition, map fffdcfff
```

The trainer now starts the timer of TRAIN_MEASURE and LOCK_WAIT again when
a gap that began after the step shows four good windows on two lanes at once
and ends with no lane matching, once per step (specification 3.6.2). A first
version that did not require the gap to begin after the step still failed
the same way: the step had started near the end of the previous gap, whose
tail used up the one restart. Commit e99e969 required the four windows on
one lane. Random payload gives that about once in 150 frames, so 01d16fd
requires two lanes at once, with the same bench figures. The figures of the
receive bench (`make -f tb/unit/rx/rx.mk rx-unit`) before and after are
listed below.

| Figure | afa4eef with the ninth reset | 01d16fd |
|---|---|---|
| false bad steps | 3 (step 17, lanes 1 to 3) | 0 |
| relock of the ninth reset | 87.7 µs | 87.7 µs |
| relocks of the other resets and losses of lock | 37.4 to 87.8 µs | 37.4 to 87.8 µs |
| closest sampling point to a transition, branch A | 1,450 ps | 1,650 ps |
| sweeps of branch A checked | 13 | 13 |
| stamps against the pin time | 0 to +1 tick | 0 to +1 tick |
| +alternate_gaps (16 to 30 bytes, outside CI) | not run | PASS, 0 errors, relock up to 132.7 µs |

tb_trainer_guard is the deterministic case for the hold of four cycles. It
drives the trainer's lane inputs directly, with the inverted pattern outside
a gap so that a gap starts and ends exactly where it is placed. Lane 3 never
shows the pattern, and lanes 0 to 2 see gaps of 24 to 48 cycles whose end
lane 0 sees one or two cycles before the others. Each of the 50 trials must
record lanes 0 to 2 good at the first step, and at least one trial must
lose every judged lane in the hold. On the final RTL 8 trials do. With
GUARD_CYCLES at 1 it fails without any random draw:

```
ERROR 346775000 ps: gap 32, lane 0 ending 2 early: step recorded lanes 3 to 0 as 0110, 0111 expected
```

It passes on grace_restart and grace_short, which the branch bench
catches. `make rx-unit` runs it first, so that guard_short is caught by it
and not by a jitter draw of the branch bench.

tb/unit/rx/mutants.sh now plants every copy before any run and runs
RX_MUTANT_JOBS copies side by side. margin_fold follows its rewritten line,
and short_gap_off (the restart disabled) is a new row. The whole list was
run with `RX_MUTANT_JOBS=2 tb/unit/rx/mutants.sh` on commit e99e969, with
the result below. The list was run before tb_trainer_guard was moved to the
front of `make rx-unit`, so guard_short was still reported by the branch
bench's power-up burst; planted alone with the final rx.mk it fails in
tb_trainer_guard (second guard_short row).

| Fault | Unit | Result | First error |
|---|---|---|---|
| demap_boundary | demapper | caught | tb_soft_demapper: LLR 7 of output 695: got 14, expected 15 |
| slot_wrap | framer | caught | branch 1 descriptor seq 65501 slot 21, expected slot 0 |
| seq_window | framer | caught | branch 0 llr_valid outside an accepted frame |
| header_failures | framer | caught | branch 0 lost lock unexpectedly |
| hunt_limit | framer | caught | branch 0: lock lost 0 times in window 0, once expected |
| rank_rotation | ranking | caught | branch 1 descriptor seq 65480 syndrome weight 197, expected 181 |
| deskew_parity | trainer | caught | branch 0: lock lost 0 times in window 0, once expected |
| bank_address | bank | caught | read source 1 slots 0/1 column 0 position 0: -15, expected 15 |
| combiner_sum | combiner | caught | read source 1 slots 0/0 column 0 position 0: 0, expected -15 |
| stamp_latency | rx_branch | caught | branch 1 seq 65481 stamp 29799, pin time 29801 ticks |
| eye_centre | trainer | caught | branch 1 lane 0 tap 0 samples 500 ps from a transition |
| edge_offset | trainer | caught | branch 1 lane 2 tap 76 samples 100 ps from a transition |
| grace_restart | trainer | caught | branch 0 lane 0 step 6 judged bad 1200 ps from a transition |
| guard_short | trainer | caught | branch 0 lane 1 step 24 judged bad 950 ps from a transition (power-up burst) |
| guard_short, final rx.mk | trainer | caught | tb_trainer_guard: gap 32, lane 0 ending 2 early: step recorded lanes 3 to 0 as 0110 |
| grace_short | trainer | caught | branch 0 lane 0 step 5 judged bad 1300 ps from a transition |
| step_timeout | trainer | caught | branch 0 lane 0 step 0 judged bad 1800 ps from a transition |
| drop_flag | rx_branch | caught | branch 1 push onto a full FIFO not flagged |
| drop_count | rx_branch | caught | descriptor drops not counted exactly |
| margin_fold | trainer | caught | branch 1 training status shows margin 31 steps, runs give 20 |
| status_layout | trainer | caught | branch 0 training status shows lane 0 delay 1, trainer 2 |
| short_gap_off (new) | trainer | caught | branch 0 lane 1 step 17 judged bad 250 ps from a transition |

All 21 rows of the list were caught (`mutants.sh: every planted fault
caught`), 20 of them already listed and short_gap_off new.

Row M8 of the planted-fault table (tests/mutants/table.csv), the pass
count after a deskew out of range, names its line by number, and the runner
takes the nearest line with the same text. The trainer's new lines had moved
the LOCK_WAIT timeout's identical statement nearer to the old number, so the
row now names line 556, where DESKEW_APPLY's statement is. `python3
tools/mutants.py run` on a table of that row alone passed its baseline and
reported `M8: caught by 'make -s rx-unit' (rtl/link/link_trainer.sv:556
equality)`.

## 7. Not run or not checked

The full-size runs of the final RTL are listed in runs/full/receive_paths.
The netlist smoke test, the line coverage, the long traces and `make
mutants` as a whole were not run on this RTL; only row M8 was. The
restart's assumption that a lane in its bad window shows no four good
windows on two lanes at once is not measured, because the primitive models
have no setup or hold window.
