# Run 12: memory crossings and interface budgets

`make full-report RUN=run12` at commit 933d1f9 read run 12's routed
netlists of grade 8 and grade 7, seed 1. nextpnr-ecp5 0.11.1 read each
routed netlist back without placing or routing and wrote its delay file
(`make full-sdf`, about 90 s each), and flow/crossings.py and
flow/budgets.py took their figures from it, from the nextpnr report and
from the Trellis cell timing. crossings.md (grade 8), crossings_grade7.md
and budgets.md are their outputs. figures.md and the other files of this
run were not regenerated.

The routed-crossing check had covered only the inputs of synchronizers and
the held request-and-acknowledge words. The data of the dual-clock FIFOs'
LUT RAM and of the dual-clock EBR never pass a synchronizer, so they were
not in it, and the script matched clk_sys90 as clk_sys, so the CK level
step was skipped as a path inside one clock. The script now finds every
dual-clock memory in the routed netlist, follows each LUT RAM's read output
through the routed nets and logic to the read-side registers, and checks
the delay from the write edge against the separation that the memory's
structure guarantees (specification, section 14.1). The first version of
that derivation gave async_fifo two destination periods; reading the output
framer showed registers without an enable (before_next, next_empty) that
take the FIFO head on the edge after the second synchronizer stage, so the
bound is one period. The CK step is listed
with its 5.0 ns bound. The HyperRAM and output link margins, which had been
computed by hand from the database, are now computed from the routed pad
connections and the report's clk_sys to clk_sys90 paths.

    grade 8: 56 synchronized crossings, 12 memory paths, 0 problems
    grade 7: 56 synchronized crossings, 12 memory paths, 0 problems
    2 grades, worst margin 0.703 ns, 0 problems

| Check | Before | After |
|---|---|---|
| Synchronized crossings, routed | 55, grade 8 only | 56 on each grade, the CK step included (0.77 and 1.06 ns against 5.0) |
| Dual-clock memory data paths | not checked | 12 on each grade: 4 LUT RAM and 8 EBR memories, worst LUT RAM path 3.84 ns (grade 8) and 4.44 ns (grade 7) against 10 ns |
| CK step | out of context only, 0.79 ns | routed image of both grades, setup margin 6.13 and 5.84 ns, hold 2.38 and 2.61 ns |
| HyperRAM write setup slack | 0.71 ns, by hand | 0.70 and 0.72 ns |
| HyperRAM read setup and hold slack, grade 8 | 1.38 and 0.73 ns, by hand | 1.23 and 0.88 ns, with the pad connections |
| HyperRAM read setup and hold slack, grade 7 | 1.04 and 0.99 ns, by hand | 0.89 and 1.14 ns |
| Output link clock against data | +/-0.006 ns, by hand | +/-0.006 ns routed, margins 1.344 ns |

Each check was seen to fail on a bad input made from the grade-8 delay
file:

| Bad input | Result |
|---|---|
| One read net of the announce FIFO set to 9.5 ns | `announce_fifo.storage: 10.22 ns from the write edge to framer.frame_TRELLIS_FF_Q_39.DI exceeds its separation of 10.00 ns`, exit 1 |
| The crossing script without the status memory's structure | `dual-clock memory payload_buffer.status_memory (LUT RAM, clk_dec -> clk_sys) in output_buffer.sv is not a known structure`, exit 1 |
| hr_dq[0]'s pad connection set to 0.9 ns | `grade 8: write setup margin -0.097 ns is negative`, exit 1 |
| hr_dq[0]'s pad connection removed | `no routed pad connection from hr_dq[0]'s ODDRX1F`, exit 1 |
| `make full-report` with TRELLIS_DB set to a missing folder | both crossing runs and the budget run report the missing cell timing, and make stops with `Error 1` after all three ran |

Not checked: seeds 2 to 4. The EBR array time is the block's
clock-to-output delay, taken because the database gives no write-to-read
figure. The separations of section 14.1 were derived by reading the RTL,
and no proof or assertion covers them except the quasi-static one of the
output buffer. nextpnr gives global clock nets no delay, so clock-tree skew
is only in the assumed terms. The setup of an ODDRX1F data input is
nextpnr's placeholder of 0.1 ns, because the database has none. The DQ and
RWDS output enables reach their pads from fabric flip-flops through an
inverter (about 2.8 ns at grade 8 and 3.2 ns at grade 7 before the
buffer) and are not in the budget.
