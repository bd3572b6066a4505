# Planted faults

table.csv is drawn by `tools/mutants.py draw` from a fixed operator list and a
fixed seed, one row per target, and is committed before any run. A target is
a file, or an area of a file (the reset area of the scheduler holds the lines
that name its reset and the statements of each `if (reset)` branch), and
`--target` limits a draw to the targets that match. Each row names the check
that must fail when the fault is planted in a copy of the tree. `make mutants`
plants every row in turn and fails unless each one is caught. Rows leave the
table only if their line no longer builds or its logic is deleted; a row
whose fault proves equivalent stays, marked `equivalent`, and another is
drawn with `tools/mutants.py draw --extra --target`.

## Equivalent rows

The rows below were run and not caught, and their faults cannot change any
output, for the reason given.

| Row | Fault | Reason |
|---|---|---|
| M9 | capture_writer port write_data widened to 33 bits | every assignment is 32 bits wide, so bit 32 is always zero, and the controller's 32-bit net drops it |
| M10 | capture_stage header slice [10:8] widened to [11:8] | header_data is cleared before the case, no other assignment of header word 2 touches bit 11, and OUTCOME_FAILED is three bits, so bit 11 stays zero |
| M11 | capture_writer port outstanding widened to 13 bits | the controller drives 12 bits, so bit 12 is zero, and the one comparison with a 12-bit constant gives the same result |
| M12 | capture_stage word_b widened to 33 bits | bit 32 is only ever ORed with zero, and the 32-bit write_data_b drops it |
| M13 | capture_writer port write_word widened to 7 bits | the controller drives 6 bits, so bit 6 is zero, and the sum and the two comparisons that use it give the same results |
| M14 | capture_stage header slice [7:0] widened to [8:0] | the next statement writes header bits 15:8, so bit 8 takes the same value as before |
| M16 | capture_stage write_address widened to 10 bits | both values assigned to it are 9 bits wide, so bit 9 is zero and every RAM index is unchanged |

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
