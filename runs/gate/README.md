# Netlist smoke run

The synthesized netlist of the whole image (`make synth`, Yosys 0.69
synth_ecp5) is written back as Verilog and simulated in Verilator 5.046 with
`--timing`. Each trace drives the RTL and the netlist through the same pin
driver and the same host session over QSPI, with the HyperRAM model on the
hr_* pins. Every output frame is compared bit for bit, together with the time
of its first bit to the picosecond, and so are every host register access,
the other output pins and the HyperRAM transactions. The runs are started
with

    make gate-smoke                          # GATE_CASE, clean by default
    make gate-smoke GATE_CASE="clean resets"
    make gate-smoke-all                      # clean, resets and fading
    make gate-fault                          # a planted netlist fault

Each case ends with a line `N passed, N failed`, and the target ends with the
sum over its cases. It exits non-zero on any difference, on a missing file or
tool, and when a build or run exceeds its time limit (1,800 s per build,
300 s for the RTL run, 900 s for the netlist run). `GATE_FRAMES=N` stops both
runs after N frames and skips the readout.

## Release 1.2

`make gate-smoke-all` from a fresh clone of 0a0396c, whose RTL is that of
release 1.2 (f91d135 changes only the placement regions), ran clean,
resets, fading and code_switch on the synthesized netlist against the RTL in
18 minutes, synthesis included, beside the release's other runs: 308 checks
passed and none failed. In code_switch B's identifier is wrong on three
codewords, so the netlist decides their code from both copies (one with
evidence, one without) and sends header bit 45 as the RTL does.

## Release 1.1

`make gate-smoke-all` from a fresh clone of 91aaab3 (the RTL of release 1.1)
ran the traces clean, resets, fading and code_switch on the synthesized
netlist against the RTL in 23 minutes on a shared machine: 308 checks
passed and none failed. code_switch carries both codes, a run of rate 3/4
and a wrong identifier on B, so the decoder's code-store ROMs, which Yosys
inferred into block RAM, decode both codes in the netlist simulation. Each
trace compares every output frame, host access, output pin, IRQ_N change
and HyperRAM transaction with the RTL run.

## 1. Set-up

The driver (tb/gate/gate_main.cpp) is compiled with pin_sources.cpp,
output_monitor.cpp and trace_file.cpp of the top-level testbench and with the
board-controller driver and HyperRAM model of tb/common. It follows the
testbench's refill schedule and host session, so up to the end of the trace
it gives the same stimulus. The readout differs from the testbench's, as the
list below shows.

| Step                  | Host action                                                           |
|-----------------------|-----------------------------------------------------------------------|
| reset event           | RESET_REQUEST written with the domain's bit, STATUS read 1.2 µs later |
| window event          | HIST_OFFSET(h) and HIST_SHIFT(h) written                              |
| drain event           | STATS_CONTROL written with DRAIN set                                  |
| end of trace + 200 µs | clk_dec reset, HRAM_READY polled, drain, DRAIN_BUSY polled            |
| readout               | totals of the five histograms by block reads of HRAM_BUFFER           |
| readout               | every register of 0x000 to 0x050 and 0x100 to 0x1C0 read once         |

The capture records are not read back over QSPI, because each takes about
0.7 ms of simulated time. Their contents reach the comparison through the
digest of the HyperRAM transactions. The QSPI driver runs at 10 MHz with its
default seed, and the HyperRAM model starts from its seeded power-on fill, so
both are the same in both runs. Both simulators are built with
`--pins-inout-enables` and without FIGUREHEAD_SIM, as the synthesized image
is, so the reset requests travel the real register path.

The run file of each simulator holds the lines below, and
tb/gate/compare_frames.py compares them.

| Line       | Content                                                            | Must agree           |
|------------|--------------------------------------------------------------------|----------------------|
| `frame`    | index, first-bit time in ps, sequence number, CRC flag, 1,984 bits | every field          |
| `host`     | completion time in ps, read or write, address, value               | every line, in order |
| `stimulus` | FNV-1a hash and count of the pin events applied, end time          | all three            |
| `pins`     | hash and count of the changes of hr_*, qspi_io and irq_n           | both                 |
| `hyperram` | hash and count of the HyperRAM transactions with their data        | both                 |
| `irq`      | time in ps and new level of each change of irq_n                   | every line, in order |
| `error`    | a protocol error of the QSPI driver or the HyperRAM model          | none in either run   |

The stimulus hash covers the link, reference clock and reset pins and the
QSPI pins that the host drives. The HyperRAM model's drive of hr_dq and
hr_rwds answers the image, so it is left out of that hash and covered by the
transaction digest instead.

The source files (rtl/files.f, the RTL, flow/synth.tcl and sim/primitives)
are hashed before synthesis and checked again after the runs. The check
fails if any of them changed in between, because the netlist and the RTL
simulator could then come from different sources.

Each netlist cell type is simulated with exactly one model, as listed below.
tb/gate/check_cells.py writes this table on every build and fails if a cell
type has no model or more than one.

| Cell            | Count  | Model                                    |
|-----------------|--------|------------------------------------------|
| LUT4            | 29,403 | Yosys lattice/common_sim.vh              |
| TRELLIS_FF      | 27,369 | Yosys lattice/common_sim.vh              |
| CCU2C           | 3,359  | Yosys lattice/ccu2c_sim.vh               |
| TRELLIS_DPR16X4 | 631    | Yosys lattice/common_sim.vh              |
| PDPW16KD        | 52     | sim/primitives/PDPW16KD.sv               |
| DP16KD          | 36     | sim/primitives/DP16KD.sv                 |
| IDDRX1F         | 17     | sim/primitives/IDDRX1F.sv                |
| ODDRX1F         | 15     | sim/primitives/ODDRX1F.sv                |
| $_TBUF_         | 14     | Yosys simcells.v                         |
| DELAYF          | 8      | sim/primitives/DELAYF.sv                 |
| MULT18X18D      | 8      | sim/primitives/MULT18X18D.sv             |
| EHXPLLL         | 1      | sim/primitives/EHXPLLL.sv                |

DP16KD is the only module that both libraries define. In the tool's
lattice/cells_sim_ecp5.v it is declared with `(* blackbox *)` and has no
behaviour, so the project's model is used. That file is not read itself,
because its only module of its own is that black box. Its includes are read
in place from `yosys-config --datdir` instead. check_cells.py fails if the
file ever defines anything else or if DP16KD loses the black-box attribute.
The tool's library has no model of PDPW16KD or MULT18X18D at all. The 14
tristate drivers are hr_dq (8), hr_rwds, qspi_io (4) and irq_n, and all of
them are now driven by the HyperRAM controller and the QSPI target.

The netlist of every run below was synthesized from commit 19cd9d5. The
working tree held uncommitted edits of tb/gate only, so build/synth/commit.txt
recorded 19cd9d5-dirty, and the source check confirmed that rtl/, flow/ and
sim/ were those of 19cd9d5 throughout. The runs used the driver and
scripts of commit 5144449. Main was not merged, so the statistics and
HyperRAM changes made there later are not in this netlist.

## 2. Release netlist

`make gate-smoke-all` ran in a fresh clone of commit 91e5d23, the code of
release 1.0, on its synthesized netlist (the netlist of runs 14 and 16):
clean, resets and fading passed every check, 219 of 219 (61, 81 and 77),
with 45, 65 and 61 frames, the other output pins, irq_n and the HyperRAM
transactions compared, and the planted comparisons rejected on each trace.
The netlist runs took 63, 90 and 69 s, the whole target 707 s with the
netlist build, beside the CI run and the full-size run.

The previous release candidate's netlist (commit da95a70, synthesized in
the tree of a411b03 while its README was being edited) had passed the same
219 checks.

Before that it ran on the netlist of commit a039bf7, whose RTL is that of
e258f93 (the RTL of run 7 and run 11, with one comment line changed), after the ranking's decision stage, the framer's header
decision on the byte after the CRC byte, the Gray-code FIFO flags, the
output framer's registered next-head distance and the statistics unit's
registered drain launch and taken count. All three traces passed, the other
output pins and the HyperRAM transactions included, with the same frame and
host-access counts as below (219 checks). The run's source check had failed
once before, at d0f863e, because RTL files were edited while the run was in
progress; its comparisons had passed, and the run was repeated, at
the netlists of 683ae5b and 972c3e8 (RTL not kept) and of a039bf7, each with every check
passing.

### irq_n changes on all three traces, release netlist

The pin digest held irq_n among the other output pins, and only the clean
trace had been run after irq_n became an inout. Each run file now lists
every change of irq_n with its time, compare_frames.py compares the lists
line by line and fails when the RTL run never asserts the pin, and the
planted comparisons include the first assertion moved 1 ps later.
`make gate-smoke-all` ran on the netlist synthesized from commit 6543643,
whose rtl/, sim/ and flow/synth.tcl are those of release 91e5d23, with the
driver and scripts of the commit that adds this section. Every check passed,
225 of 225. The figures of each trace are given below.

| Trace  | Frames | Host accesses | irq_n changes | Assertions | Netlist run | Checks    |
|--------|--------|---------------|---------------|------------|-------------|-----------|
| clean  | 45     | 337           | 8             | 4          | 66 s        | 63 passed |
| resets | 65     | 499           | 18            | 9          | 99 s        | 83 passed |
| fading | 61     | 324           | 8             | 4          | 72 s        | 79 passed |

The comparison rejected the moved assertion on each trace:

    ok   comparison rejects the first irq_n assertion 1 ps late
    gate-smoke on clean resets fading: 225 passed, 0 failed

The target took 13 min 25 s with the netlist build, beside the planted-fault
runs and other engineers' jobs. The comparison's failure message was also
seen on a hand-made pair of run files whose first change differs by 1 ps
(`irq_n change 0 differs: netlist level 0 at 2001 ps, RTL level 0 at 2000
ps`) and on one without an assertion (`irq_n never asserted, so the pin was
not compared`). The netlist run cannot read IRQ_STATUS and IRQ_MASK inside
the image, so the pin is checked against those registers in the RTL by the
top-level testbench only.

### irq_n at its pin, netlist of ac010b7

irq_n became an inout, so both simulators see its output enable, and the
driver models the board's pull-up and serves the interrupt between the host
actions as the top-level testbench does (read IRQ_STATUS, clear what was
read, change IRQ_MASK every third service). The `pins` digest now holds
irq_n's enable and output, and a run in which irq_n never asserts fails.
`make gate-smoke` (clean only) ran on the netlist of commit ac010b7, which
also holds the PLL_LOST flag and the held receive reset request, with the
driver of the commit after it. resets and fading were not run on it.

```
ok   rtl run, 11 s: rtl on trace clean: 1280.7 us simulated in 11.0 s, 45 frames, stopped at the end of the readout
ok   netlist run, 98 s: netlist on trace clean: 1280.7 us simulated in 97.8 s, 45 frames, stopped at the end of the readout
compared 45 frames, seq 1202 to 1246, and 337 host accesses
gate-smoke on clean: 61 passed, 0 failed
```

Both runs logged `irq_n asserted 4 times and released 4 times, 4 services`
and the same pin digest, cd1fec58c8fab358 over 93,417 changes. The netlist
build took about 14 minutes beside other runs.

### Earlier, the netlist of run 5

`make gate-smoke-all` was repeated on the netlist of run 5 (runs/full/run5,
RTL of commit 42e0398), with the statistics, HyperRAM and host changes of
runs 3 and 4 and RESET# held low from configuration. All three traces
passed, the other output pins included.

    == clean
    compared 45 frames, seq 1202 to 1246, and 327 host accesses
    61 passed, 0 failed
    == resets
    compared 65 frames, seq 9002 to 9066, and 472 host accesses
    81 passed, 0 failed
    == fading
    compared 61 frames, seq 302 to 362, and 312 host accesses
    77 passed, 0 failed
    gate-smoke on clean resets fading: 219 passed, 0 failed

The netlist runs took 117, 205 and 128 s. On the netlist of dd0b1f9 the same
run had failed only on the digest of the other output pins, by one change:
the RTL drove hr_reset_n high for one clk_sys cycle at power-up before the
board reset took hold, because the HyperRAM block's reset register had no
initial value, while the netlist kept it low. The driver's pin log
(GATE_PIN_LOG) showed the first difference at 650 ns. RESET# now starts low
in both. The capture trace and the planted fault were not repeated on the
release netlist.

The sections below record the first runs, on the netlist of 19cd9d5.

## 3. Result, netlist of 19cd9d5

All four traces passed. These lines are from the report of
`make gate-smoke-all`.

    == resets
    ok   rtl run, 18 s: rtl on trace resets: 1980.1 us simulated in 18.4 s, 65 frames, stopped at the end of the readout
    ok   netlist run, 155 s: netlist on trace resets: 1980.1 us simulated in 155.0 s, 65 frames, stopped at the end of the readout
    compared 65 frames, seq 9002 to 9066, and 502 host accesses
    compare: 73 passed, 0 failed
    ...
    81 passed, 0 failed
    gate-smoke on clean resets fading: 219 passed, 0 failed

The capture trace was run afterwards with `make gate-smoke GATE_CASE=capture`
(77 passed, 0 failed). The figures of each trace are given below. Both runs
of a trace agreed in every column.

| Trace   | Frames | Host accesses | Pin events | Stimulus hash    | HyperRAM transactions | Checks        |
|---------|--------|---------------|------------|------------------|-----------------------|---------------|
| clean   | 45     | 349           | 2,092,044  | 1f0672c2d632391b | 2,082                 | 61 passed     |
| resets  | 65     | 502           | 3,077,795  | c4253d17db9463e1 | 3,183                 | 81 passed     |
| fading  | 61     | 336           | 2,272,889  | a20f472125e9fe64 | 2,424                 | 77 passed     |
| capture | 61     | 255           | 3,598,031  | 908509d908d8a9f9 | 2,426                 | 77 passed     |

The resets trace resets clk_rx_a, clk_rx_b, clk_sys and clk_dec alone in
mid-traffic, each by a RESET_REQUEST write over QSPI, and reads STATUS in the
first transaction after each reset ends. The capture trace carries out five
window events before its first frame, five during an outage and one drain,
and it wrote 7 records and dropped 5 for a busy staging buffer
(CAPTURE_WRITE_INDEX 7, CAPTURE_DROPPED_BUSY 5 at the readout). In clean,
resets and fading both capture registers read 0. Clean has no failed
codeword, and the 3 failures of resets and the 9 of fading (outcome totals of
the readout) all fall before HRAM_READY, while capture_enable is held low, so
the capture path is exercised by the capture trace alone.

The wall times of the steps are given below. The netlist build dominates.
Its C++ is 134 MB and is compiled in two jobs, so that the RTL build and the
netlist build together stay within three.

| Step                                                | Wall time                 |
|-----------------------------------------------------|---------------------------|
| `make synth` and the model build                    | under 5 min               |
| RTL simulator build (one job)                       | under 3 min               |
| Netlist written, cells checked and built (two jobs) | 17 min 42 s               |
| RTL run, clean / resets / fading / capture          | 13 / 18 / 15 / 25 s       |
| Netlist run, clean / resets / fading / capture      | 109 / 155 / 119 / 195 s   |
| `make gate-smoke-all`, simulators kept              | 7 min 18 s                |

## 4. Before and after

The earlier smoke run drove the pins only. It refused traces with reset
events, because the host reset request then existed only as a simulation
hook, and it left the HyperRAM and QSPI pins idle. The driver now carries out
the host session through the real QSPI target, so resets, the statistics
flush, the HyperRAM controller and the register file are in the comparison.

| Run                  | Netlist from  | Traces                         | Compared                                        | Result               |
|----------------------|---------------|--------------------------------|-------------------------------------------------|----------------------|
| earlier, 2nd attempt | af9bea8-dirty | clean                          | 38 frames                                       | 46 passed, 0 failed  |
| this run             | 19cd9d5       | clean, resets, fading, capture | 232 frames, 1,442 host accesses, pins, HyperRAM | 296 passed, 0 failed |

## 5. Showing that the check fails

Every smoke run writes five copies of the netlist's run file with one planted
difference each, and it passes only if the comparison rejects all five. The
copies have bit 100 of the middle frame inverted, that frame's first bit 1 ps
late, bit 0 of the first host read inverted, and one bit changed in the pins
digest and in the HyperRAM digest. Every run of section 2 rejected all five.

Two faults were planted, each in its own copy of the netlist, with the
commands below. Each is caught only if the faulted netlist runs to the end of
its trace and the comparison then finds a difference.

    make gate-fault
    make gate-fault GATE_FAULT_INSTANCE='hyperram.pads.dq_lane[2].in_cell' \
      GATE_FAULT_PIN=D GATE_FAULT_VALUE=0 GATE_FAULT_DIR=build/gate/fault_hram

The first ties pin DIA5 of payload_buffer.payload_array.0.0 (one of the two
DP16KD of the output payload buffer) to zero. On the clean trace the faulted
netlist ran to the end of the readout, and 38 of 45 frames differed, which is
every data frame. The first difference was at bit 53 (payload bit 5) or a
multiple of 72 bits later, as expected of that pin. The 7 empty frames, the
host session and both digests were equal, because the fault lies on the
output path alone. The target reported
`ok   the smoke run caught payload_buffer.payload_array.0.0.DIA5 stuck at 0`.

The second ties the D pin of hyperram.pads.dq_lane[2].in_cell, the input
cell of hr_dq[2], to zero, so the controller reads bit 2 of every HyperRAM
byte as 0. On the clean trace the faulted netlist ran to the end of the
readout with all 45 frames equal to the RTL's, so the frame comparison alone
would have missed it. The new comparisons caught it, as these lines of its
report show. The statistics flush reads each total before adding to it, so
the corrupted reads reach both the memory and the host.

    FAIL other output pins differ: ('7c30b196b1066125', 89299) against ('e5c298ab7dfd5632', 89295)
    FAIL HyperRAM transactions differ: ('dc14dfb8314fd412', 2082) against ('71779d70696cf8fa', 2082)
    FAIL host access 154 differs: netlist read 0x23C = 0x00014A00 at 1089011278 ps, RTL read 0x23C = 0x00015600 at 1089011278 ps
    58 passed, 3 failed
    ok   the smoke run caught hyperram.pads.dq_lane[2].in_cell.D stuck at 0

Each gate-fault run took about 20 minutes, almost all of it the build of the
faulted netlist.

The failure paths of tb/gate/run_gate.sh were run once more with the new
driver on the clean trace. A netlist run limited to 5 s failed with
`FAIL netlist run hit the time limit of 5 s`, a missing netlist simulator
failed with `FAIL netlist run: no simulator at ...`, and both ended with a
non-zero exit. A copy of a run file with one `error` line added was rejected
with `FAIL ...: 1 run errors, the first: HyperRAM model: planted`.

## 6. Differences between the RTL and the netlist simulation

Initial values differ before reset. Verilator starts every RTL variable that
has no initializer at zero. In the netlist, each TRELLIS_FF starts at its
REGSET value (`initial Q = srval` in the tool's model), so the 796 flip-flops
with REGSET "SET" start at one. Initial values declared in the RTL (the reset
synchronizers, the link trainer's local reset, the reset request hold
counters and the time base) are carried into REGSET by synthesis, which
leaves no init attribute in the netlist, and agree in both runs.

Unknown values are not seen by either run, because Verilator is a two-state
simulator. A released tristate pin reads as the level that the driver puts on
it. In the runs on the netlist of 19cd9d5 irq_n was an output, not an
inout, so Verilator gave it no enable and showed its released state as 0 in
both designs. It is an inout since commit ac010b7 (section 2).

Memories are only partly compared. The 52 PDPW16KD are instantiated by the
RTL (the decoder memories), so both runs use the same project model and this
run cannot find a fault in it. The 36 DP16KD are inferred by Yosys in their
36-bit pseudo dual-port form: 28 for the soft-bit banks, 2 for the output
payload buffer, 2 for the capture staging RAM, 2 for the statistics flush
FIFO, 1 for the codeword bin RAM and 1 for the statistics event FIFO. There
the RTL run uses behavioural arrays and the netlist run the project's DP16KD
model, so the model and Yosys's port mapping agree on these traces. The order
that the place-and-route tool gives PDPW16KD is not exercised here. runs/bram
checks it on a reduced design packed by nextpnr, where the PDPW16KD's read
halves come out exchanged against the inferred block's. The 8
MULT18X18D are likewise inferred from the demapper's products, so the
project's multiplier model is compared with the RTL operators.

Timing is not simulated. The specify blocks of the tool's library are ignored
(Verilator warning SPECIFYIGN), and every cell is zero-delay. First-bit times
and HyperRAM transaction times agree to the picosecond because both designs
drive their pins through the same ODDRX1F model on clocks from the same
EHXPLLL model. The QSPI driver's added pad and trace delays are the same
figures in both runs.

The RTL run keeps its simulation-only assertions (`ifndef SYNTHESIS`), which
the netlist does not have.

## 7. Not checked

- The dead_a, outage, drift, crc and wrap traces and the long traces were not
  run on the netlist. No trace with a stopped forwarded clock was run, so a
  clock stop on the netlist is not shown.
- Main was not merged before the runs. The netlist lacks the later changes
  of the statistics and HyperRAM units, and the smoke run must be repeated
  on them.
- The capture path was exercised by the capture trace alone (7 records
  written, 5 dropped busy). No ring-full drop occurred in any run.
- The capture records are compared through the HyperRAM digest, not read
  back over QSPI.
- irq_n is compared with the RTL run, not with the registers behind it
  (section 2).
- The HyperRAM model's timing checks see zero-delay pins in both runs, so
  they do not check the routed image. The same holds for the QSPI driver.
- The run shows equal behaviour on four traces and is no proof of
  equivalence.

`make synth` writes build/synth, which other targets also read. The source
check catches an edit during the run, but two synthesis runs started at the
same time would still write the same netlist file.
