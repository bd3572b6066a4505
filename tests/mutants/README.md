<!--
============================================================================
README.md
Planted-fault table, runner rules and results
============================================================================
-->

# Planted faults

table.csv holds faults drawn by `tools/mutants.py` and is committed before
any run of a new row. Each row names a target line, its fault and the check
that must fail when the fault is planted in a copy of the tree. A generator
seeded with 2026 plus the table's row count picks the line and its fault
among every line of the target that an operator of a fixed list changes
(equality, logic, constant, bit_literal and compare for RTL,
lpf_frequency, lpf_site and lpf_standard for constraints). `make mutants` plants every live row marked for CI and fails unless
each one is caught.

## 1. Table

The columns of table.csv are listed below.

| Column | Content |
|---|---|
| id | M and the row number, in drawing order |
| file, line | target file and the line number at the draw |
| operator | the operator that made the fault |
| original, mutated | the whole line before and after the fault |
| check | command whose failure catches the fault |
| status | live, equivalent or invalid |
| area | the part of the file that the line was drawn from, empty for the whole file |
| replaces | the equivalent or invalid row that this row was drawn to replace |
| ci | yes for a row that `make mutants` plants |

Rows are only ever added. After a draw only status and ci change, and the
line, original and mutated fields when the target line is rewritten, in
which case they are rewritten to the same fault. A fault follows its line
by the line's text, at the match nearest the recorded line number.

## 2. Targets

A target is a file or an area of a file. An area holds the lines whose
code, outside string literals, names one of the identifiers given below,
and the reset area also holds the statements of each `if (reset)` branch.
The targets are listed in the following table with the live rows of the
table at its last commit.

| Target | Area | Check | Live, in CI | Live, outside CI |
|---|---|---|---|---|
| rtl/decoder/decoder_check_unit.sv | whole file | decoder-unit | M1 | |
| rtl/sched/scheduler.sv | whole file | sched-test | M2 | |
| constraints/figurehead.lpf | whole file | `tools/pinplan.py check` | M3 | |
| rtl/host/host_registers.sv | whole file | host-unit | M18 | |
| rtl/stats/stats_llr_histogram.sv | whole file | stats-unit | M5 | |
| rtl/hyperram/hyperram_controller.sv | whole file | hram-unit | M6 | |
| rtl/sched/scheduler.sv | reset: reset | sched-test | M7 | |
| rtl/link/link_trainer.sv | whole file | rx-unit | M8 | |
| rtl/hyperram/capture_writer.sv | whole file | hram-unit | M15, M20 | M21, M39 |
| rtl/capture/capture_stage.sv | whole file | capture-unit | M17, M23 | M31, M32, M37 |
| rtl/decoder/decoder_code_store.sv | rate_34: code_r34_pkg | decoder-unit | M45 | |
| rtl/sched/scheduler.sv | ledger: CYCLES_PER_PERIOD, JOB_SWITCH_CYCLES, ITERATION_CYCLES, iteration_cycles, GRANTS, grant, cycles | sched-test | M35 | |
| rtl/sched/scheduler.sv | mismatch: any name ending in mismatch, other_code | sched-test | M34 | |
| rtl/rank/branch_rank.sv | code: rate_34, code_columns, code_shift, frame_code, CODE_R34 | rx-unit | | M28 |
| rtl/sched/scheduler.sv | decision: consistent*, cleaner*, decided_*, *no_evidence, mismatch_code, quality_bin, evidence | sched-test | M46 | |
| rtl/sched/evidence_pkg.sv | whole file | sched-test | M47 | |
| rtl/sched/scheduler.sv | overruled: any name containing overruled | sched-test | M49 | |
| rtl/demap/soft_demapper.sv | modulation: modulation*, MOD_* | rx-unit | M57 | |
| rtl/demap/llr_regroup.sv | whole file | rx-unit | M58 | |
| rtl/sched/scheduler.sv | start: start_a, start_b, start_difference, waited*, wait_from_*, extra_wait, wait, waits | sched-test | M61 | |
| rtl/sched/scheduler.sv | target: any name containing credit, target or debt, *_age, age_floor, age, ages | sched-test | M63 | M54 |
| rtl/sched/scheduler.sv | profile: any name containing profile, decided_modulation | sched-test | M55 | |
| rtl/output/output_framer.sv | defer: any name containing defer | sched-test | | M64 |
| rtl/sched/scheduler.sv | defer: any name containing defer | sched-test | | M68 |
| rtl/sched/scheduler.sv | local: local_*, *_local_seq, jumped_since_data, copy_index | tb-short on tests/cases/mutant_traces.txt | | M69 |
| rtl/sched/scheduler.sv | stale: stale_*, after_data_*, since_data_* | tb-short on tests/cases/mutant_traces.txt | | M67 |

The last five targets were added for adaptive modulation: the demapper's
modulation select, the regrouping stage, the scheduler's matching on start
times, its ledger credit, debt and target choice by age, and its profile
decision. The ledger area's M56 (the QPSK credit with three job switches
instead of two) is missed by sched-test and kept live outside CI, because
no bench case makes the QPSK credit the limit of a grant. The rate_34 area holds the decoder code store's selects between the two
code packages. The ledger area holds the scheduler's capacity check and its
grant table, the elaboration-time form of min(8, floor((credit - J) / E)).
The mismatch area holds the code-mismatch test of a codeword whose copies
name different codes. The decision area holds the code decision from both
copies, and the overruled area the counts of overruled identifiers. Row M27
left the table in release 1.2, because its line (attempt_code, the retry
code of release 1.1's mismatch rule) was deleted; it had been invalid and
M34 had replaced it. Row M33 left the table with adaptive modulation,
because the grant table whose condition it changed was replaced by the
ledger's count of one iteration per cycle (specification 8.12). Rows M35
and M49 follow their rewritten lines with the same faults, the condition
that counts a grant's iterations and the overruled count of a codeword
whose profiles differ, and both were seen caught by sched-test after the
rewrite. New ids follow the largest id in the table.

## 3. Drawing

`tools/mutants.py draw` gives each target one new row for every equivalent
or invalid row of the target that no row replaces yet, and one row when the
target has no live row. `--target` limits the draw to targets whose name
(file, or file:area) matches an expression, `--outside-ci` draws rows with
ci set to no, and `--extra` draws one more row per target.
`tools/mutants.py redraw` first marks the rows that the last run found
invalid, then draws. A row is marked equivalent by hand, with the reason in
section 6, before its replacement is drawn.

`tools/mutants.py netlist --rows EXPR --top MODULE` elaborates the module
with Yosys (read_slang, proc, opt -full, opt_clean -purge, rename -hide,
write_verilog -noattr) in a copy of the unmodified tree and in a copy with
each row planted, and reports whether the written netlists are identical.
An identical netlist shows that the fault changes no output of the module.
A different netlist shows nothing, and the command then exits 1. It was
seen to fail on M2 (scheduler), M15 (capture_writer) and M37
(capture_stage), and on a probe outside the table that shortens the code
store's last_layer by one.

## 4. Counting

A row is planted in a copy of the tracked files under build/mutants and goes
through the steps below. Only a row that passes the first three and then
fails its check is caught.

| Step | RTL row | Constraint row |
|---|---|---|
| plant | the row's line replaced, at the match nearest its line number | as for RTL |
| lint | `make -s lint`, both configurations, with -Wall | every statement parsed by the pin plan checker's LPF parser |
| build | every compile and lint command (verilator, iverilog, g++, yosys, mkdir) that `make -n` lists for the check's targets | `nextpnr-ecp5 --pack-only` with the mutated LPF on the unmodified tree's netlist |
| check | the row's check, whose non-zero exit is the catch | as for RTL |

The outcomes are listed below. Each step has a limit of 900 s.

| Outcome | Meaning | Fails the run |
|---|---|---|
| caught | lint and build passed, the check failed | no |
| missed | lint and build passed, the check passed | yes, for a live row |
| invalid | lint or build failed | yes, for a live row, until it is marked invalid and replaced |
| undecided | a step reached its limit | yes |
| unplanted | the row's line was not found | yes |

Before the rows, the unmodified tree must pass `make lint` and every check
of the chosen rows, and the netlist for the constraint rows is synthesized
beside them. The run also fails when a target has no live row or an
equivalent or invalid row has no replacement. By default the live rows
marked for CI are run, `--live` runs every live row, and `--all` runs the
equivalent and invalid rows too, where an equivalent row must build, lint
and pass its check. `--jobs` (2 by default) runs rows, and the baseline
checks, side by side. Outcomes are written to build/mutants/results.csv.

The run was seen to fail on a copy of the table without its last row, M45:

    mutants: rtl/decoder/decoder_code_store.sv:rate_34 has no live row; draw one with tools/mutants.py redraw
    mutants: M44 is invalid and no row replaces it; draw one with tools/mutants.py draw
    0 passed, 2 failed

## 5. Full run

`tools/mutants.py run --all --jobs 2` ran all 48 rows at commit f91d135, the
release 1.2 RTL, from a fresh clone beside the release's other runs, in
32 min 35 s (1,954 s for the rows). The run failed on M37 alone, as at
ce2bd65. The 23 live rows apart from M37 were caught, M37 was missed, the 5
equivalent rows built, linted and passed their checks, and 19 rows were
invalid. Every baseline check passed on the unmodified tree. The rows below
M46 were drawn for release 1.2, and the seconds of the older rows are those
of the run at ce2bd65.

The outcomes are listed below. A row's replaces column names the row that
it was drawn for, and the failing check is the first failure in its log.

| Row | Target | Operator | Listed | CI | Replaces | Outcome | Failing check or step | s |
|---|---|---|---|---|---|---|---|---|
| M1 | decoder_check_unit | equality | live | yes |  | caught | decoder-unit: rate 5/6 lone sigma 30, 767 bits differ | 97 |
| M2 | scheduler | bit_literal | live | yes |  | caught | sched-test: 17 cases fail, the first nominal | 89 |
| M3 | figurehead.lpf | lpf_site | live | yes |  | caught | pin plan: hr_ck_n ball A3 in bank 0, the plan needs bank 4 | 7 |
| M4 | host_registers | constant | invalid |  |  | invalid | lint: SELRANGE | 30 |
| M5 | stats_llr_histogram | compare | live | yes |  | caught | stats-unit: window, 8 of 694 checks | 98 |
| M6 | hyperram_controller | equality | live | yes |  | caught | hram-unit: power_up_and_sweep, first CS# low 1.04 µs after power-on | 77 |
| M7 | scheduler (reset) | bit_literal | live | yes |  | caught | sched-test: resets | 91 |
| M8 | link_trainer | equality | live | yes |  | caught | rx-unit: tb_link_deskew, 2 errors | 151 |
| M9 | capture_writer | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 36 |
| M10 | capture_stage | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 32 |
| M11 | capture_writer | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 32 |
| M12 | capture_stage | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 30 |
| M13 | capture_writer | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 33 |
| M14 | capture_stage | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 32 |
| M15 | capture_writer | logic | live | yes |  | caught | hram-unit: power_up_and_sweep, capture released, not written | 79 |
| M16 | capture_stage | constant | invalid |  |  | invalid | lint: WIDTHEXPAND | 31 |
| M17 | capture_stage | logic | live | yes |  | caught | capture-unit: capture_decoder_priority, 26 record words differ | 69 |
| M18 | host_registers | logic | live | yes | M4 | caught | host-unit: irq_mask, 4 of 10 checks | 75 |
| M19 | capture_writer | constant | invalid |  | M9 | invalid | lint: WIDTHEXPAND | 33 |
| M20 | capture_writer | equality | live | yes | M11 | caught | hram-unit: hram_round_robin, 0 of 6 records written | 80 |
| M21 | capture_writer | constant | live | no | M13 | caught | hram-unit: hram_round_robin, 6 of 6 record bodies differ | 85 |
| M22 | capture_stage | constant | invalid |  | M10 | invalid | lint: WIDTHEXPAND | 31 |
| M23 | capture_stage | bit_literal | live | yes | M12 | caught | capture-unit: capture_load, 0 handovers | 75 |
| M24 | capture_stage | constant | invalid |  | M14 | invalid | lint: WIDTHEXPAND | 31 |
| M25 | capture_stage | constant | invalid |  | M16 | invalid | lint: WIDTHEXPAND | 34 |
| M26 | scheduler (ledger) | constant | equivalent |  |  | missed | check passed | 87 |
| M28 | branch_rank (code) | constant | live | no |  | caught | rx-unit: tb_rx_branch, 474 errors (syndrome weights differ) | 137 |
| M29 | capture_writer | constant | invalid |  | M19 | invalid | lint: WIDTHEXPAND | 34 |
| M30 | capture_stage | constant | invalid |  | M22 | invalid | lint: WIDTHEXPAND | 32 |
| M31 | capture_stage | logic | live | no | M24 | caught | capture-unit: capture_load, stage_busy low after a take | 70 |
| M32 | capture_stage | bit_literal | live | no | M25 | caught | capture-unit: capture_load, 0 handovers | 68 |
| M33 | scheduler (ledger) | compare | equivalent |  | M26 | missed | check passed | 82 |
| M34 | scheduler (mismatch) | logic | live | yes | M27 | caught | sched-test: 17 cases fail, mismatch flag set on matching codes (nominal) | 85 |
| M35 | scheduler (ledger) | logic | live | yes | M33 | caught | sched-test: 17 cases fail, done for unknown tag 61 (nominal) | 78 |
| M36 | capture_writer | constant | invalid |  | M29 | invalid | lint: WIDTHTRUNC | 33 |
| M37 | capture_stage | compare | live | no | M30 | missed | check passed | 68 |
| M38 | capture_writer | logic | equivalent |  | M36 | missed | check passed | 82 |
| M39 | capture_writer | bit_literal | live | no | M38 | caught | hram-unit: power_up_and_sweep, capture released, not written | 82 |
| M40 | decoder_code_store (rate_34) | equality | invalid |  |  | invalid | lint: internal error | 14 |
| M41 | decoder_code_store (rate_34) | constant | equivalent |  | M40 | missed | check passed | 92 |
| M42 | decoder_code_store (rate_34) | constant | invalid |  | M41 | invalid | lint: internal error | 14 |
| M43 | decoder_code_store (rate_34) | logic | equivalent |  | M42 | missed | check passed | 95 |
| M44 | decoder_code_store (rate_34) | constant | invalid |  | M43 | invalid | lint: internal error | 14 |
| M45 | decoder_code_store (rate_34) | equality | live | yes | M44 | caught | decoder-unit: rate 5/6 lone sigma 30, 888 bits differ | 101 |
| M46 | scheduler (decision) | bit_literal | live | yes |  | caught | sched-test: mismatch_a_first (the no-evidence row taken as evidence) | 98 |
| M47 | evidence_pkg | constant | live | yes |  | caught | sched-test: evidence_rows (QUALITY_SHIFT 12) | 91 |
| M48 | scheduler (overruled) | constant | invalid | yes |  | invalid | lint: WIDTHEXPAND | 36 |
| M49 | scheduler (overruled) | equality | live | yes | M48 | caught | sched-test: mismatch_a_first (B's overruled count) | 90 |

## 6. Equivalent rows

The rows listed as equivalent are given below with the way each was shown.
Each netlist comparison is `tools/mutants.py netlist` of section 3, and in
the full run of section 5 each of these rows built, linted and passed its
check.

| Row | Fault | Shown by |
|---|---|---|
| M26 | JOB_SWITCH_CYCLES 18 made 19 | identical scheduler netlist; the grant table is unchanged because no entry's remainder (731 - f x E) mod E' is 0 or 1; the parameter set to 25 as a control gives a different netlist |
| M33 | grant at cycles >= 0 instead of > 0 | identical scheduler netlist; at 0 cycles both forms grant 0 |
| M38 | capture_writer's stride check with && instead of \|\| | identical capture_writer netlist; the check is elaboration-time only and neither of its conditions holds |
| M41 | decoder code store's column count with the codes swapped | identical decoder_code_store netlist; both codes have 24 columns |
| M43 | the code store's geometry check with && for its first \|\| | identical decoder_code_store netlist; the check is elaboration-time only |
| M50 | the capacity check at <= instead of < | identical scheduler netlist; N - 2J = 731 lies above 8 x 88 = 704, so neither form fires |

## 7. CI set

The CI set was chosen from the row times of the full run, so that the
mutants stage stays near 14 minutes and `make test`, whose three groups run
side by side, near 20 minutes. The ten rows of the earlier set ran in 612 s
at commit 7fb7bbc. The three rate-3/4 rows that are cheap (M34 and M35 on
the scheduler bench, M45 on the decoder bench) and one replacement row per
capture file (M20, M23) join it, which adds about 215 s of row time at two
rows side by side. M28 stays outside because the receive bench takes about
135 s, and the other replacement rows of the capture files stay outside
because each of those files already has two rows in CI. The rows outside
CI are planted by `tools/mutants.py run --live`.

`make mutants` at commit 510fc1e planted the 15 rows of the CI set and
caught each of them (15 passed, 0 failed) in 14 min 29 s, with the baseline
checks and synthesis included, on the shared machine. The simulation and
implementation groups of `make test` were not run with it.

Release 1.3 adds the five caught rows M55, M57, M58, M61 and M63 to the
CI set, and `make mutants` plants three rows at a time to keep the group
near the others' time.

## 8. Misses and earlier findings

M54 (the ledger's age_floor widened to 14 bits) and M56 (the QPSK credit
less three job switches instead of two) are live rows that sched-test
misses. M54's scheduler netlist differs from the unmodified one, but no
bench case brings the floor near 2^12, so the widening changes no decision
that the bench sees; whether it can change one was not shown. M56 lowers
the QPSK credit by 18 cycles, and every QPSK grant of the bench is capped
at eight iterations before that credit binds. Both stay outside CI.


M37 (capture_stage, read_beyond set at > instead of >= STAGE_WORDS) is a
live row that capture-unit misses. Its capture_stage netlist differs, and
the capture writer reads the staging buffer up to word 783, so word 736,
the first past the staged area, would carry buffer data instead of zero.
The capture bench never reads that word. The row is listed as missed and
stays outside CI until the bench reads past the staged area.

M8 (link trainer, the pass count after a deskew out of range) was missed by
the receive bench until tb_link_deskew was added to `make rx-unit`, which
spreads the lanes over eight bit phases for one pass.

M7 (the scheduler's branch A head held through a clk_dec reset) was caught
when it was drawn, but the scheduler's later rule that a copy no newer than
its last announcement is discarded absorbed the stale head, and the row
passed the scheduler bench. The bench now checks that a descriptor waiting
at a clk_dec release is popped in the first cycle after it (case resets),
and the row fails there: "branch A descriptor not popped in the first cycle
after a clk_dec reset".

The full run at commit a604484 (17 rows, 12 min 18 s) caught 9 rows and
found M4 and the seven rows then listed as equivalent (M9 to M14, M16)
invalid, because each widens a declaration or slice that lint rejects.
Their equivalence had been judged by reading only. M18 replaced M4 then,
and M19 to M25 were drawn for the other seven.

## 9. Limits

The constant operator widens declarations and slices, which lint rejects,
so 19 of the 45 rows drawn so far are invalid, 16 of them by a widening.
The decoder code store's selects swap the two code packages, and a swap
that reaches a package function with the other code's row or position
indexes its table out of range at elaboration, which Verilator's lint
reports as an internal error (M40, M42, M44). An equivalent row is shown
only when its module's netlist is identical, and the netlist leaves out
the simulation-only code under `ifndef SYNTHESIS`, so a row in such code
cannot be shown equivalent this way. The detail that the runner
prints for a caught rx-unit row is its first line matching the failure
pattern, which for M8 and M28 is a NOTE line with the word error, so the
failing checks named in section 5 for those rows were read from their
logs. M3's check compares the whole LPF with the pin plan generator's
output, so any change of the LPF fails it. A constraint row is packed, not
placed or routed. The build step takes the check's compile commands from
make's dry run, so a check that compiles outside make (the pin plan
checker) has no build step of its own.

## 10. Rows of release 1.3

Rows M50 to M63 were drawn with `tools/mutants.py draw`, `redraw` and one
`draw --extra --target scheduler.sv:target`, each draw committed before its
rows ran, and run with `tools/mutants.py run --rows` on the integration
commits before the release. Row M33 left the table because its line, the
ledger's elaboration-time grant table, was deleted when the ledger began
counting its grants in steps.

| Row | Target | Operator | Listed | CI | Replaces | Outcome | Failing check or step | s |
|---|---|---|---|---|---|---|---|---|
| M50 | scheduler (ledger) | compare | equivalent |  | M26 | missed | check passed; the scheduler's netlist is identical, the capacity check never fires at either comparison | 101 |
| M51 | soft_demapper (modulation) | constant | invalid | yes |  | invalid | lint: WIDTHTRUNC | 30 |
| M52 | llr_regroup | constant | invalid | yes |  | invalid | lint: WIDTHEXPAND | 29 |
| M53 | scheduler (start) | constant | invalid | yes |  | invalid | lint: WIDTHTRUNC | 31 |
| M54 | scheduler (target) | constant | live | no |  | missed | check passed; the widened age_floor gives a different netlist | 102 |
| M55 | scheduler (profile) | equality | live | yes |  | caught | sched-test: misread_lower | 102 |
| M56 | scheduler (ledger) | constant | live | no | M50 | missed | check passed | 112 |
| M57 | soft_demapper (modulation) | constant | live | yes | M51 | caught | rx-unit: tb_soft_demapper, 7,544 errors | 173 |
| M58 | llr_regroup | compare | live | yes | M52 | caught | rx-unit (the first matching line is a note) | 190 |
| M59 | scheduler (start) | constant | invalid |  | M53 | invalid | lint: WIDTHEXPAND | 32 |
| M60 | scheduler (target) | constant | invalid |  |  | invalid | lint: WIDTHTRUNC | 33 |
| M61 | scheduler (start) | bit_literal | live | yes | M59 | caught | sched-test: nominal | 85 |
| M62 | scheduler (target) | constant | invalid |  | M60 | invalid | lint: WIDTHTRUNC | 28 |
| M63 | scheduler (target) | logic | live | yes | M62 | caught | sched-test: nominal | 89 |

## 11. Rows of release 1.3.1

Four targets were added with the mend of release 1.3's faults: the
framer's move of a frame to the longer period and the scheduler's mark
that calls for it, the local sequence number of table entries, job tags
and buffer slots, and the stale-copy rule. The local and stale areas are
checked by the top-level traces seq_jump and misread_gap
(tests/cases/mutant_traces.txt), because the scheduler bench has no jump
of 16 or more and no late copy inside a gap. Their rows were drawn with
`tools/mutants.py draw --target "defer|local|stale" --outside-ci` and one
`redraw --outside-ci`, and run with `tools/mutants.py run --rows ...
--live` on 1710855. Unlike the rows before them, the draws were not
committed before their rows ran; the table was staged and read by the
runner from the work tree, and it is committed as drawn. They are kept
outside CI, which stays within its twenty minutes with the 23 rows of
section 7; a tb-short row takes about three minutes. The first run of M67
stopped at the build step, because the runner's list of build tools left
out ar, which the model library needs; ar was added and the row run
again.

| Row | Target | Operator | Listed | CI | Replaces | Outcome | Failing check or step | s |
|---|---|---|---|---|---|---|---|---|
| M64 | output_framer (defer) | logic | live | no |  | caught | sched-test: misread_lower | 107 |
| M65 | scheduler (defer) | constant | invalid | no |  | invalid | lint: WIDTHEXPAND | 35 |
| M66 | scheduler (local) | constant | invalid | no |  | invalid | lint: WIDTHTRUNC | 35 |
| M67 | scheduler (stale) | logic | live | no |  | caught | tb-short: misread_gap | 178 |
| M68 | scheduler (defer) | equality | live | no | M65 | caught | sched-test: misread_higher | 106 |
| M69 | scheduler (local) | logic | live | no | M66 | caught | tb-short: seq_jump | 167 |

## 12. Rows of release 1.3.2

The mend of release 1.3.1's faults rewrote the lines of M64 (the framer's
registered mark, which no longer compares the next sequence number) and
M68 (the scheduler's mark, now the resolution compare defer_longer). Both
rows were rewritten to the same kind of fault on the new lines, the
framer's `&&` to `||` and the compare's `&&` to `||`, and run with
`tools/mutants.py run --rows "M64|M68" --live --jobs 2` on f61b3f8 plus the
uncommitted records of this section.

| Row | Target | Operator | Listed | CI | Replaces | Outcome | Failing check or step | s |
|---|---|---|---|---|---|---|---|---|
| M64 | output_framer (defer) | logic | live | no |  | caught | sched-test: misread_lower | 115 |
| M68 | scheduler (defer) | logic | live | no | M65 | caught | sched-test: misread_lower | 114 |

The rows of section 11 were otherwise not run again. No row was drawn for
the flush's discard count or the longer timeout; seq_jump_short and the
scheduler bench's misread_higher fail without them, as runs/release_1_3_1_faults
records, but not as planted rows.


## 13. Rows of release 1.3.4

The resolution of a codeword of two possible periods now takes the
reading nearest the next start, and the compare of M68 became the choice
between the two nearest distances. M68 was rewritten to the same kind of
fault on the new line, the tie term's `&&` to `||`, so that the
announcement alone takes the longer period. M65 (the width of
previous_defer) follows its line, whose spacing changed. Both were run
with `tools/mutants.py run --rows "^M6[58]$" --all` on the tree that
became 64d908a, before the bench case below was added, and M68 again
with it, on 64d908a's tree.

| Row | Target | Operator | Listed | CI | Replaces | Outcome | Failing check or step | s |
|---|---|---|---|---|---|---|---|---|
| M65 | scheduler (defer) | constant | invalid | no |  | invalid | lint: WIDTHEXPAND | 31 |
| M68 | scheduler (defer) | logic | live | no | M65 | missed, then caught | sched-test: misread_announced_long | 107 |

The first run of M68 was missed: no case of the scheduler bench had an
announcement that named the longer period while the shorter one was
right. The bench's misread_announced_long gives such a case (a wrong
64-QAM announcement for a 256-QAM air frame that A or B reads as 64-QAM),
and the second run caught the row with both of its frames 384 ticks late.
The slot counter of the receive framer has no planted row; the receive
unit bench fails with the counter's return at a reset removed (branch 1
descriptor seq 15 slot 2, expected 1), run by hand on a scratch copy.
