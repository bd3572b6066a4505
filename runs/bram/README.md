<!--
============================================================================
README.md
Record of the 36-bit block RAM lowering check
============================================================================
-->

# 36-bit block RAM halves

The image uses 88 block RAMs in the 512 x 36 pseudo dual-port form, reached
by two routes. The 36 inferred memories (28 soft-bit bank blocks, 2 output
payload, 2 capture staging, 2 statistics flush FIFO, 1 codeword bin RAM and
1 statistics event FIFO) are mapped by Yosys straight to DP16KD cells. The
decoder's 52 blocks are PDPW16KD instances in decoder_ram, which nextpnr-ecp5
converts to DP16KD in its packer. Both routes end in the same site
configuration (MODE PDPW16KD, DATA_WIDTH_R 36), so they can only differ in
which DP16KD pins carry which bits of the word.

They do differ. Both routes write bits 17:0 of the word through DIA and bits
35:18 through DIB, but Yosys reads bits 17:0 from DOA, while nextpnr's
conversion connects DO[35:18] of the PDPW16KD to DOA and DO[17:0] to DOB. On
the device one of the two groups therefore returns its words with the halves
exchanged. The simulation models follow Yosys, and the RTL instantiates the
decoder's PDPW16KD directly, so no RTL or netlist simulation of the image can
show it.

Which group is right on silicon was not settled here. The device's order of
the read halves is not in the Trellis database (its EBR tile lists the mode
and width bits, not the data path), and no vendor document or hardware was
available. The tools' own history points at the decoder's blocks. Before its
memory library mapper, Yosys mapped inferred 36-bit memories to PDPW16KD with
memory bit k on DO[k + 18] and bit k + 18 on DO[k], which nextpnr's
conversion turned back into bits 17:0 on DOA. That is the pin use that Yosys
0.69 now writes directly, so inferred memories have kept bits 17:0 on DOA
through both mappers, and a PDPW16KD instantiated by hand receives the
opposite order. This is inference from the tools' sources, not a measurement.

## 1. Sources read

| Tool | What was read | Finding |
|---|---|---|
| Yosys 0.69, installed share files | the lattice block RAM library (`$__PDPW16KD_` in brams_16kd.txt) and its techmap to DP16KD | DI[17:0] to DIA, DI[35:18] to DIB, DO[17:0] from DOA, DO[35:18] from DOB, WEA tied high, byte enables on ADA3:0 |
| Yosys, public repository history | the ECP5 block RAM mapping before the memory library mapper (PDPW16KD with generated connections) | memory bit k on DO[k + 18], bit k + 18 on DO[k] |
| nextpnr-ecp5, public repository (one stored version, not tied to 0.11.1) | the ECP5 packer's PDPW16KD conversion and its EBR bitstream writer | DI[17:0] to DIA, DI[35:18] to DIB, DO[35:18] to DOA, DO[17:0] to DOB; no later remapping of DOA or DOB |
| nextpnr-ecp5 0.11.1, on this machine | the packed netlist and the text configuration of the reduced design below | the same connections as read in the source; both cells configured MODE PDPW16KD, DATA_WIDTH_R 36 |
| Trellis database, LFE5U-85F | EBR tile bits | DP16KD widths 1 to 18, PDPW16KD read widths 1 to 36; no data bit order |

## 2. Reduced design and runs

tb/bram/bram_pair.sv holds one inferred 512 x 36 dual-clock memory, written
and read as the banks do, and one decoder_ram of width 36 (the decoder's own
PDPW16KD wrapper with OUTREG). tb/bram/run.sh synthesizes it with the
project's Yosys settings, packs it with `nextpnr-ecp5 --85k --package CABGA554
--speed 8 --pack-only --write`, and tools/packed_brams.py turns the two
DP16KD cells of the packed netlist into Verilog with the parameters and
connections that nextpnr gave them. Unconnected pins take the values that
the bitstream writer ties them to. The testbench drives the RTL (the
project's PDPW16KD model for the decoder block) and the packed netlist (the
project's DP16KD model) with the same writes and reads, 100 MHz writes and
75 MHz reads, and compares both read ports every cycle. No read meets a
write of its own word.

The packed netlist connects the two cells as follows.

| Cell | DIA0 | DIB0 | DOA0 | DOB0 |
|---|---|---|---|---|
| store.0.0 (inferred) | write_data[0] | write_data[18] | inferred_data[0] | inferred_data[18] |
| decoder_memory.block[0].ebr (PDPW16KD) | write_data[0] | write_data[18] | decoder_data[18] | decoder_data[0] |

The runs were made with Yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046.

| Run | Command | Result |
|---|---|---|
| packed netlist against the RTL | `make bram-halves` | fails: inferred memory 3,263 of 3,263 reads equal; decoder memory 0 of 4,352 equal, all 4,352 with the halves exchanged |
| DOA and DOB exchanged on the inferred cell | `make bram-halves-plant` | inferred memory 3,262 of 3,263 reads exchanged (the one equal read is the zero word before the first read), decoder exchanged as before; seen |
| DOA and DOB exchanged on the decoder cell | `make bram-halves-plant` | both memories equal in every read; the check passes |
| DOA and DOB exchanged on both cells (silicon with the other order) | `make bram-halves-plant` | inferred memory exchanged, decoder memory equal |

Lines from the logs:

```
packed: inferred memory: 3263 compared, 3263 equal, 0 halves exchanged, 0 other
packed: decoder memory:  4352 compared, 0 equal, 4352 halves exchanged, 0 other
bram: the two lowerings disagree
all_exchanged: inferred memory: 3263 compared, 1 equal, 3262 halves exchanged, 0 other
all_exchanged: decoder memory:  4352 compared, 4352 equal, 0 halves exchanged, 0 other
bram: planted exchanges found as expected
```

Whichever order the silicon has, exactly one of the two memories fails, so
`make bram-halves` is a listed miss until both routes use one order. It is
not part of CI.

## 3. Not run

The whole image's packed netlist, simulated with its DP16KD cells against
the RTL on the clean trace, was not run. Packed
cells other than DP16KD (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW) have no
simulation model in the project, and the reduced design isolates the only
property in question. Nothing was run on a device.

## 4. Fix

decoder_ram now instantiates DP16KD in the 36-bit form and pin order that
Yosys writes for an inferred 512 x 36 memory (DATA_WIDTH_A and DATA_WIDTH_B
36, bits 17:0 on DIA and DOA, byte enables on ADA3:0, REGMODE_B OUTREG), so
nextpnr converts no PDPW16KD and all 88 blocks of the image share one order.
The black box of DP16KD is in the tool's simulation library only, so
flow/cell_boxes.tcl copies that one module into the build folder for
read_slang. tb/bram/run.sh now expects DP16KD cells alone and planted
exchanges that show on each memory by itself.

    packed: inferred memory: 3263 compared, 3263 equal, 0 halves exchanged, 0 other
    packed: decoder memory:  4352 compared, 4352 equal, 0 halves exchanged, 0 other
    bram: both lowerings return the words as written

    all_exchanged: inferred memory: 3263 compared, 1 equal, 3262 halves exchanged, 0 other
    all_exchanged: decoder memory:  4352 compared, 0 equal, 4352 halves exchanged, 0 other
    bram: planted exchanges found as expected

| Run | Before (decoder PDPW16KD) | After (decoder DP16KD) |
|---|---|---|
| `make bram-halves` | fails, decoder 4,352 reads exchanged | passes, both memories equal in every read |
| `make bram-halves-plant` | passes | passes, each planted exchange seen on its own memory |
| decoder unit bench (`make decoder-unit`) | 130 of 130 | 130 of 130 |

The order shared by every block is Yosys's, which kept inferred 36-bit
memories with bits 17:0 on DOA through both of its mappers. That it is also
the silicon's order rests on that history and was not measured on a device.

## 5. Output register of the low half

The fix above set REGMODE_B to OUTREG and left REGMODE_A at NOREG with OCEA
low. In the 36-bit form the low half leaves on DOA, which has port A's
output register setting: nextpnr timed DOA with the unregistered
clock-to-out (4.85 ns on the hard-decision memory in the out-of-context
decoder run at 9166c31), so in the device the low half would arrive one
cycle before the high half. The simulations above did not see it, because
the DP16KD model read the whole 36-bit word through port B's latch and
register. A PDPW16KD has one REGMODE, and nextpnr copies it to both ports
and connects OCER to OCEB, leaving OCEA at its tie of 1 (ecp5/pack.cc of
nextpnr, read in the stored source, not in the installed binary).

Commit 8e45ced sets REGMODE_A to OUTREG with OCEA tied high, like port B.
The DP16KD model now stops on a 36-bit form whose REGMODEs differ and
reports an error when OCEA is low under OUTREG; the PDPW16KD model lowers
as nextpnr does. The primitive tests' refused cases 0 and 1 show the two
messages under Verilator and Icarus, and `make bram-halves` on a clone of
8e45ced with decoder_ram set back to NOREG and OCEA low stops in the packed
netlist's simulation:

    %Fatal: ... packed_netlist.memory_0: REGMODE NOREG/OUTREG in the 36-bit form, whose halves would differ in latency
    bram: packed stopped with an error
    bram: the two lowerings disagree

Which register the silicon applies to DOA in the 36-bit form was not
measured on a device; with both ports set alike and both clock enables
high, either reading gives a latency of two cycles for the whole word.
