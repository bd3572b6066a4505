# Four-state run

`make four-state` compiles the whole image with Icarus 13 (tb/icarus) and runs
60 µs from power-up: the 25 MHz reference, a 1 µs board reset, both forwarded
clocks at 100 MHz ±100 ppm and the idle pattern on every lane. From 5 µs on,
every clk_sys cycle checks the image's outputs and the main control nets of
the top level (domain resets, announce push and pop) for x, and every clk_dec
cycle the decoder job handshake, the channel read, the descriptor pops and the
output buffer writes. A released tristate pin may be z but never x.

## Run 1, commit cf7cd97 (image without statistics, HyperRAM controller and registers)

Icarus had rejected the image for two reasons: the unpacked array parameters
of the generated code package, and a member select of an element of an
unpacked struct array (the decoder's stage registers). The generator now
writes packed tables read through functions, and the stage registers are
separate variables. Yosys and Verilator build the same logic from both forms.

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

The check was seen to fail once: `+plant_x` forces txo_data_p[0] to x for
100 ns at 6 µs.

    FAIL 6040000 ps: txo_data_p = 0000000000000000000000000000000x
    four-state: 5500 clk_sys cycles checked, 10 unknown values

Not covered: the link does not lock within 60 µs, so no frame is decoded in
this run (Icarus simulates the image at about 0.3 µs per second, and a locked
link needs about 150 µs), and internal data paths are not checked.

## Run 2, commits dd0b1f9 and 42e0398 (the whole image)

The same run, at both commits with the same result, on the image with the
statistics, HyperRAM controller, capture
staging, QSPI target and register file. The QSPI pins are idle (CS_N high)
and the HyperRAM pins float to their pull-downs, so the controller spends
the run in its 150 µs power-up wait with every pin at its rest level.

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

Not covered: the HyperRAM transactions and QSPI accesses, which start only
after 150 µs or with a host, and every internal data path.

## Run 3, commit 642d59f (restructured ranking, framer, FIFO flags and statistics drain)

The same run on the RTL of run 7, after the ranking's per-row decision
stage, the framer's header decision on the byte after the CRC byte, the
Gray-code FIFO flags, the output framer's registered next-head distance and
the statistics unit's registered drain launch and taken count.

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

Not covered: as in run 2.

## Run 4, commit da95a70 (the release)

The same run on the release RTL, run 3's with the statistics bin RAM's
request bit found without the adder.

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

## Run 5 (commit e0266e3)

From a fresh clone of the release's RTL (commit 9166c31) Icarus 13 stopped
at compilation with "sorry: unpacked array parameters are not supported
yet" on two tables of the statistics unit (reset shifts and bin counts),
whose lines had not changed since run 4's commit; why run 4 compiled them
was not found. The tables are now packed vectors. Yosys gives the same
cells with the same types, parameters and connections from both forms
(flow/compare_runs.py on the two netlists), and the statistics bench passes
on both widths. The run on the packed tables:

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

## Run 6, release 1.0 (commit 1b888d5)

On a new machine with the same Icarus 13.0 (v13_0), a fresh clone of
commit 8e45ced stopped at compilation on two more constructs of the
statistics unit: "the type of the variable 'upper' doesn't match the
context type" (the LLR histogram's whole-array assignment lower <= upper)
and "sorry: Array slices are not yet supported for continuous assignment"
(offset[2:4] and shift[2:4] on the codeword histograms' ports). Run 5 had
compiled the same lines on the earlier machine; the difference between the
two installations was not found. Both are now written element by element.
This time the synthesized netlist changed (flow/compare_runs.py: 22 fewer
LUT4, one fewer CCU2C, the same flip-flops and block RAMs), so the release's
full-size run was made on the new netlist (runs/full/run15). The run on
commit 1b888d5, and again from the release's fresh clone:

    four-state: 5500 clk_sys cycles checked, 0 unknown values
    four-state: pass

## Run 7, release 1.2 (commit 0a0396c)

`make four-state` from a fresh clone of 0a0396c (the RTL of release 1.2)
checked 5,500 clk_sys cycles and found no unknown value on any checked net
(70 s).
