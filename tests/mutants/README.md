<!--
============================================================================
README.md
Planted-fault table, runner rules and results
============================================================================
-->

# Planted faults

table.csv is drawn by `tools/mutants.py draw` from a fixed operator list and a
fixed seed, one row per target, and is committed before any run. A target is
a file, or an area of a file (the reset area of the scheduler holds the lines
that name its reset and the statements of each `if (reset)` branch), and
`--target` limits a draw to the targets that match. Each row names the check
that must fail when the fault is planted in a copy of the tree. `make mutants`
plants every live row in turn and fails unless each one is caught. Rows are
only ever added. A row whose fault proves equivalent stays, marked
`equivalent`, and one whose mutated tree does not build or lint stays, marked
`invalid`; in both cases another row is drawn for its target. A fault follows
its line by the line's text, so a line that is rewritten needs its row's
`original` and `mutated` fields rewritten to the same fault.

## 1. Counting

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
| invalid | lint or build failed | yes, until the row is marked invalid and another drawn |
| undecided | a step reached its limit | yes |
| unplanted | the row's line was not found | yes |

Before the rows, the unmodified tree must pass `make lint` and every check,
and the netlist for the constraint rows is synthesized beside them. The run
also fails when a target has no live row. `--all` runs the equivalent and
invalid rows too, and an equivalent row must then build, lint and pass its
check. `tools/mutants.py redraw` marks the rows that the last run found
invalid and draws a row for each target left without a live one. Outcomes
are written to build/mutants/results.csv. `--jobs` (2 by default) runs
rows, and the baseline checks, side by side.

The runner was seen to fail on an invalid row: `tools/mutants.py run --rows
M4` reported M4 invalid from its lint and exited 1.

    M4: invalid (live, 24 s) rtl/host/host_registers.sv:281 constant: lint: exit status 2:
        %Warning-SELRANGE: rtl/host/host_registers.sv:281:52: Selection index out of range: 16:8 outside 15:0
    0 passed, 1 failed

## 2. Full run of every row

`tools/mutants.py run --all --jobs 2` ran all 17 rows of the table at commit
a604484 on four cores shared with other jobs, in 12 min 18 s (737 s for the
rows after the baseline). It failed with 9 rows caught and 8 invalid. The
outcomes are listed below, with the first failing line of each check.

| Row | Target | Operator | Listed | Outcome | Failing check or step | s |
|---|---|---|---|---|---|---|
| M1 | decoder_check_unit | equality | live | caught | decoder-unit: `lone sigma 30 ... 767 bits differ` | 77 |
| M2 | scheduler | bit_literal | live | caught | sched-test: cases nominal, retries, all_fail, skew_loss | 63 |
| M3 | figurehead.lpf | lpf_site | live | caught | pinplan check: hr_ck_n ball A3 in bank 0, LVCMOS18 at 3.3 V, not hr_ck_p's pair, and the file differs from the generator | 7 |
| M4 | host_registers | constant | live | invalid | lint: SELRANGE, reg_address[16:8] | 22 |
| M5 | stats_llr_histogram | compare | live | caught | stats-unit: window, 8 of 694 checks | 86 |
| M6 | hyperram_controller | equality | live | caught | hram-unit: power_up_and_sweep, access 1.04 µs after power-on | 67 |
| M7 | scheduler (reset area) | bit_literal | live | caught | sched-test: resets, descriptor not popped in the first cycle after a clk_dec reset | 65 |
| M8 | link_trainer | equality | live | caught | rx-unit: tb_link_deskew, 2 errors | 190 |
| M9 | capture_writer | constant | equivalent | invalid | lint: WIDTHEXPAND, write_data widened | 20 |
| M10 | capture_stage | constant | equivalent | invalid | lint: WIDTHEXPAND, header_data[11:8] | 21 |
| M11 | capture_writer | constant | equivalent | invalid | lint: WIDTHEXPAND, outstanding widened | 20 |
| M12 | capture_stage | constant | equivalent | invalid | lint: WIDTHEXPAND and WIDTHTRUNC, word_b widened | 19 |
| M13 | capture_writer | constant | equivalent | invalid | lint: WIDTHEXPAND, write_word widened | 21 |
| M14 | capture_stage | constant | equivalent | invalid | lint: WIDTHEXPAND, header_data[8:0] | 22 |
| M15 | capture_writer | logic | live | caught | hram-unit: capture handed over in the sweep released, not written | 59 |
| M16 | capture_stage | constant | equivalent | invalid | lint: WIDTHEXPAND, write_address widened | 22 |
| M17 | capture_stage | logic | live | caught | capture-unit: capture_decoder_priority, record words differ | 49 |

Every caught row failed in its bench or checker, after its tree had linted
and built. The earlier runner had counted M4 as caught. `redraw` then marked
M4 and the seven rows listed as equivalent invalid and drew M18 for the host
registers (logic operator, line 192), and the table was committed before M18
ran.

`make mutants` on the ten live rows at commit d553376 passed, 10 of 10,
in 12 min 26 s on four cores (745 s for the rows, with the baseline checks
one at a time), and at commit 7fb7bbc, with the baseline checks two at a
time, in 10 min 13 s (612 s for the rows). M18 failed the host bench:

    host-unit miss: irq_mask                      10 checks,    4 failed,     36.2 us simulated
    host-unit miss: irq_sources                  108 checks,   65 failed,    311.2 us simulated

## 3. Rows once listed as equivalent

No row is listed as equivalent. The seven rows so listed before were judged
by reading the RTL, with the reasons below, and no tool or simulation showed
their equivalence. Each of them widens a declaration or a slice, which make
lint rejects, so they are now invalid.

| Row | Fault | Reason given by reading |
|---|---|---|
| M9 | capture_writer port write_data widened to 33 bits | every assignment is 32 bits wide, so bit 32 is always zero, and the controller's 32-bit net drops it |
| M10 | capture_stage header slice [10:8] widened to [11:8] | header_data is cleared before the case, no other assignment of header word 2 touches bit 11, and OUTCOME_FAILED is three bits, so bit 11 stays zero |
| M11 | capture_writer port outstanding widened to 13 bits | the controller drives 12 bits, so bit 12 is zero, and the one comparison with a 12-bit constant gives the same result |
| M12 | capture_stage word_b widened to 33 bits | bit 32 is only ever ORed with zero, and the 32-bit write_data_b drops it |
| M13 | capture_writer port write_word widened to 7 bits | the controller drives 6 bits, so bit 6 is zero, and the sum and the two comparisons that use it give the same results |
| M14 | capture_stage header slice [7:0] widened to [8:0] | the next statement writes header bits 15:8, so bit 8 takes the same value as before |
| M16 | capture_stage write_address widened to 10 bits | both values assigned to it are 9 bits wide, so bit 9 is zero and every RAM index is unchanged |

## 4. Earlier findings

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

## 5. Limits

The constant operator widens declarations and slices, which lint rejects,
so 8 of the 18 rows drawn so far are invalid, and further draws will give
more. M3's check also compares the whole file with the pin plan generator's
output, so any change of the LPF fails it, whatever the rules find; M3 broke
three rules of the plan as well. A constraint row is packed, not placed or
routed. The build step takes the check's compile commands from make's dry
run, so a check that compiles outside make (the pin plan checker) has no
build step of its own.
