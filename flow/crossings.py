#!/usr/bin/env python3
# ============================================================================
# crossings.py
# Routed delay of every clock-domain crossing against its bound
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import CellTiming, DelayFile, RoutedNetlist, fail  # noqa: E402

TOOL = "crossings"

# Periods of the specification's clocks in ns. clk_sys90 is tested first,
# because its name contains clk_sys; the receive clocks carry their pin names
# in the full image and their port names out of context.
CLOCKS = [("clk_sys90", r"clk_sys90", 10.0), ("clk_dec", r"clk_dec", 15.0),
          ("clk_sys", r"clk_sys(?!90)", 10.0), ("rxa_clk_p", r"rxa_clk_p|clk_rx_a", 10.0),
          ("rxb_clk_p", r"rxb_clk_p|clk_rx_b", 10.0)]
PERIOD = {name: period for name, _, period in CLOCKS}
BOARD_INPUT = "<async>"

# ----------------------------------------------------------------------------
# synchronized crossings
# ----------------------------------------------------------------------------
# A synchronized crossing must settle within one destination period.
SYNCHRONIZER = re.compile(r"\.stage1_TRELLIS_FF")
# A Gray-coded bus moves one step every source cycle, and a sample stays
# within one step only while its bits' delays differ by less than a source
# period, so its bound is the shorter of the two periods. These buses are the
# synchronizers of gray_time_sync and rx_branch (time base) and of async_fifo
# and stats_dual_clock_fifo (pointers, either direction).
GRAY_SYNCHRONIZER = re.compile(r"\.(gray|time|read_pointer|write_pointer)_synchronizer\.stage1_TRELLIS_FF")
# Words taken by request and acknowledge are held in their source register
# from the request until the acknowledge has crossed back, so they too must
# only settle within one destination period.
HANDSHAKE_DATA = re.compile(r"(_snapshot\.captured|\.histogram\.(offset|shift|enable))_TRELLIS_FF")
# The HyperRAM CK level steps from clk_sys to the falling clk_sys90 edge
# 7.5 ns later; the routed path is held to 5.0 ns (specification, HyperRAM
# timing budget).
PHASE_STEP = re.compile(r"^hyperram\.pads\.ck_staged_TRELLIS_FF")
PHASE_STEP_BOUND = 5.0
# A board pin sampled in its own I/O cell has its first synchronizer stage
# there. nextpnr's report does not list the pad connection, so these are
# found in the routed netlist, and each must feed one flip-flop.
# The CS_N pad presets the QSPI IO tristate and output registers
# asynchronously. Its delay is part of the release budget of flow/budgets.py,
# not a synchronizer bound.
PRESET = re.compile(r"^board_controller\.io_registers\[\d\]\.pad\$IOL$")
PRESET_SOURCE = "qspi_cs_n"

# ----------------------------------------------------------------------------
# dual-clock memories
# ----------------------------------------------------------------------------
# Each structure is known by the RTL file of the memory's parent instance
# and the memory's name. The separation is the least time from the write
# edge of an entry to the first read-side edge that uses it, in destination
# periods or in ns (specification, clock crossings).
STRUCTURES = {
    ("async_fifo.sv", "storage"): ("Gray pointers, LUT RAM", "periods", 1),
    ("stats_dual_clock_fifo.sv", "storage"): ("Gray pointers, EBR", "periods", 3),
    ("softbit_bank.sv", "store"): ("descriptor FIFO", "periods", 3),
    ("capture_stage.sv", "ram_a"): ("handover toggle", "periods", 3),
    ("capture_stage.sv", "ram_b"): ("handover toggle", "periods", 3),
    ("output_buffer.sv", "payload_array"): ("quasi-static", "ns", 1000.0),
    ("output_buffer.sv", "status_memory"): ("quasi-static", "ns", 1000.0),
}
DPRAM_CELL = re.compile(r"^(.*)\.\d+\.\d+\$DPRAM_COMB\d$")
EBR_CELL = re.compile(r"^(.*)\.\d+\.\d+$")
MAX_LEVELS = 40


def clock_name(text):
    if text == BOARD_INPUT or text.endswith(BOARD_INPUT):
        return BOARD_INPUT
    for name, pattern, _ in CLOCKS:
        if re.search(pattern, text):
            return name
    return text


def parent_files(netlist_path):
    """RTL file of every instance, from the src attributes of its own cells."""
    with open(netlist_path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top") in (1, "00000000000000000000000000000001")]
    if len(tops) != 1:
        fail(TOOL, f"{netlist_path}: expected one top module, found {len(tops)}")
    files = collections.defaultdict(collections.Counter)
    for name, cell in tops[0]["cells"].items():
        for source in cell.get("attributes", {}).get("src", "").split("|"):
            if source.startswith("rtl/"):
                parent = name.rsplit(".", 1)[0] if "." in name else ""
                files[parent][os.path.basename(source.split(":")[0])] += 1
    return {parent: counts.most_common(1)[0][0] for parent, counts in files.items()}


def parent_of(memory, files):
    """The instance that declares a memory, and the memory's own name."""
    for split in range(len(memory), 0, -1):
        if memory[split - 1] == "." and memory[:split - 1] in files:
            return memory[:split - 1], memory[split:]
    return None, memory


def check_memories(args, problems):
    """Write-to-read paths of every dual-clock LUT RAM and EBR."""
    sdf = DelayFile(args.sdf, TOOL)
    placed = RoutedNetlist(args.placed, TOOL)
    cell_timing = CellTiming(args.database, args.grade, TOOL)
    files = parent_files(args.netlist)

    # LUT RAM write clock to read output, and the EBR array time
    write_to_output = max(cell_timing.iopath("SDPRAME", "WCK", pin)[1] for pin in ("F0", "F1"))
    ebr_array = cell_timing.iopath("DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", "CLKB", "DOB0")[1]

    def endpoint_clock(cell, pin):
        check = sdf.checks.get((cell, pin))
        if check is None:
            return None
        return clock_name(placed.pin_net(cell, check[0]) or "unconnected")

    def forward(start_cell, start_pin, start_time):
        """Worst arrival and setup at every register input reached from a pin."""
        reached = {}
        frontier = [((start_cell, start_pin), start_time, 0)]
        best = {}
        while frontier:
            (cell, pin), time, level = frontier.pop()
            if level > MAX_LEVELS:
                problems.append(f"path from {start_cell} runs past {MAX_LEVELS} levels at {cell}")
                continue
            for sink, (_, delay) in sdf.fanout.get((cell, pin), []):
                arrival = time + delay
                if sink in sdf.checks:
                    total = arrival + sdf.checks[sink][1]
                    if total > reached.get(sink, -1.0):
                        reached[sink] = total
                    continue
                arcs = sdf.arcs.get(sink)
                if not arcs:
                    # A carry cell whose outputs drive nothing is the end of a
                    # chain, not a lost path.
                    outputs = [pin for pin, direction in placed.cells[sink[0]]["port_directions"].items()
                               if direction == "output" and (sink[0], pin) in sdf.fanout]
                    if outputs:
                        problems.append(f"path from {start_cell} ends at {sink[0]}.{sink[1]}, "
                                        "which has no timing")
                    continue
                for output, (_, arc) in arcs:
                    node = (sink[0], output)
                    if arrival + arc > best.get(node, -1.0):
                        best[node] = arrival + arc
                        frontier.append((node, arrival + arc, level + 1))
        return reached

    memories = collections.defaultdict(dict)
    for name, cell in placed.cells.items():
        if cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
            match = DPRAM_CELL.match(name)
            memory = match.group(1) if match else name
            write_clock = clock_name(placed.pin_net(name, "WCK") or "unconnected")
            for (sink_cell, sink_pin), total in forward(name, "F", write_to_output).items():
                read_clock = endpoint_clock(sink_cell, sink_pin)
                if read_clock == write_clock:
                    continue
                key = ("LUT RAM", write_clock, read_clock)
                worst = memories[memory].get(key)
                if worst is None or total > worst[0]:
                    memories[memory][key] = (total, f"{sink_cell}.{sink_pin}")
        elif cell["type"] == "DP16KD":
            write_clock = clock_name(placed.pin_net(name, "CLKA") or "unconnected")
            read_clock = clock_name(placed.pin_net(name, "CLKB") or "unconnected")
            if write_clock == read_clock:
                continue

            # A ROM that Yosys maps to one port has its other clock unconnected,
            # so it has no second clock to cross into.
            if "unconnected" in (write_clock, read_clock):
                continue
            match = EBR_CELL.match(name)
            memory = match.group(1) if match else name
            memories[memory][("EBR", write_clock, read_clock)] = (ebr_array, f"{name} array")

    memory_rows = []
    for memory, paths in sorted(memories.items()):
        parent, variable = parent_of(memory, files)
        structure = STRUCTURES.get((files.get(parent), variable))
        for (kind, write_clock, read_clock), (delay, endpoint) in sorted(paths.items()):
            if structure is None:
                problems.append(f"dual-clock memory {memory} ({kind}, {write_clock} -> {read_clock}) "
                                f"in {files.get(parent, 'an unknown file')} is not a known structure")
                memory_rows.append((memory, kind, write_clock, read_clock, "unknown", len(paths), delay, None, endpoint))
                continue
            label, unit, value = structure
            if read_clock not in PERIOD:
                problems.append(f"{memory} is read by {read_clock}, which has no period")
                bound = None
            else:
                bound = value * PERIOD[read_clock] if unit == "periods" else value
            memory_rows.append((memory, kind, write_clock, read_clock, label, len(paths), delay, bound, endpoint))
            if bound is not None and delay > bound:
                problems.append(f"{memory}: {delay:.2f} ns from the write edge to {endpoint} "
                                f"exceeds its separation of {bound:.2f} ns")

    if not any(row[1] == "LUT RAM" for row in memory_rows):
        problems.append("no dual-clock LUT RAM found, so the netlist cannot be right")
    if not any(row[1] == "EBR" for row in memory_rows):
        problems.append("no dual-clock EBR found, so the netlist cannot be right")
    return memory_rows, write_to_output, ebr_array


def check_pin_registers(args, problems):
    """Board pins whose first synchronizer stage is the input register of their I/O cell."""
    sdf = DelayFile(args.sdf, TOOL)
    placed = RoutedNetlist(args.placed, TOOL)
    sinks = collections.defaultdict(list)
    for name, cell in placed.cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                for bit in bits:
                    sinks[bit].append((name, pin))
    found = {}
    for name, cell in placed.cells.items():
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        if str(cell["parameters"].get("FF.INREGMODE", "")).strip() != "FF":
            continue
        destination = clock_name(placed.pin_net(name, "CLK") or "unconnected")
        bits = cell["connections"].get("INFF", [])
        loads = sinks.get(bits[0], []) if bits else []
        if len(loads) != 1 or placed.cells[loads[0][0]]["type"] != "TRELLIS_FF" or loads[0][1] not in ("DI", "M"):
            problems.append(f"the input register of {name} feeds {loads or 'nothing'}, not one flip-flop, "
                            "so its sample is used unsynchronized")
        route = sdf.route((name, "PADDI"))
        if route is None:
            problems.append(f"no routed pad connection into {name}")
            continue
        bound = PERIOD.get(destination)
        if bound is None:
            problems.append(f"{name}'s input register is clocked by {destination}, which has no period")
        elif route[1] > bound:
            problems.append(f"pad connection into {name}: {route[1]:.2f} ns exceeds {bound:.2f} ns")
        found[(BOARD_INPUT, destination, name + " input register")] = (route[1], bound)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report written with --detailed-timing-report")
    # The memory paths need all five; without them only the synchronized
    # crossings are checked, as for a unit out of context.
    parser.add_argument("--sdf", help="delay file of the same routed run")
    parser.add_argument("--placed", help="routed netlist of the same run")
    parser.add_argument("--netlist", help="synthesized netlist, for the RTL file of each memory")
    parser.add_argument("--grade", choices=["6", "7", "8"])
    parser.add_argument("--database", help="Trellis database folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    memory_arguments = [args.sdf, args.placed, args.netlist, args.grade, args.database]
    if any(memory_arguments) and not all(memory_arguments):
        fail(TOOL, "the memory paths need --sdf, --placed, --netlist, --grade and --database together")
    for path in (args.report, args.netlist):
        if path is not None and not os.path.isfile(path):
            fail(TOOL, f"missing {path}")
    with open(args.report) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        fail(TOOL, "the report has no detailed net timings")

    period = PERIOD

    # ========================================================================
    # Synchronizers, handshakes and the CK phase step
    # ========================================================================
    groups = collections.defaultdict(list)
    problems = []
    for net in report["detailed_net_timings"]:
        source = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            destination = clock_name(endpoint["event"])
            if destination == source:
                continue
            cell = endpoint["cell"]
            if destination == BOARD_INPUT or cell.endswith("$tr_io"):
                continue
            delay = endpoint["delay"][1]
            instance = re.sub(r"_TRELLIS_FF.*$", "", cell)
            bound = period.get(destination)
            if PRESET.search(cell) and endpoint["port"] == "LSR":
                if source != BOARD_INPUT or not net["driver"].startswith(PRESET_SOURCE + "$"):
                    problems.append(f"{net['net']} presets {cell} but comes from {net['driver']}, not the CS_N pad")
                groups[(source, destination, cell + " preset")].append((delay, None))
                continue
            if PHASE_STEP.search(cell) and source == "clk_sys" and destination == "clk_sys90":
                bound = PHASE_STEP_BOUND
                if "TRELLIS_FF" not in net["driver"]:
                    problems.append(f"{net['net']} into {cell} is driven by logic ({net['driver']})")
            elif HANDSHAKE_DATA.search(cell):
                if "TRELLIS_FF" not in net["driver"]:
                    problems.append(f"{net['net']} into {cell} is driven by logic ({net['driver']}), "
                                    "so the held word is not a register")
            elif not SYNCHRONIZER.search(cell):
                problems.append(f"unsynchronized crossing {source} -> {destination}: {net['net']} into {cell}")
                bound = None
            elif "TRELLIS_FF" not in net["driver"] and not net["driver"].endswith("$tr_io"):
                problems.append(f"{net['net']} into {cell} is driven by logic ({net['driver']}), "
                                "so a glitch can be synchronized")
            if bound is None and SYNCHRONIZER.search(cell):
                problems.append(f"{net['net']} into {cell}: no period for {destination}")
            elif bound is not None and GRAY_SYNCHRONIZER.search(cell):
                if source not in period:
                    problems.append(f"{net['net']} into {cell}: no period for {source}, the Gray bus source")
                else:
                    bound = min(bound, period[source])
            groups[(source, destination, instance)].append((delay, bound))
            if bound is not None and delay > bound:
                problems.append(f"{net['net']} into {cell}: {delay:.2f} ns exceeds {bound:.2f} ns")

    if not groups:
        problems.append("no synchronized crossing found, so the report cannot be right")

    # ========================================================================
    # Dual-clock memories
    # ========================================================================
    memory_rows = []
    if all(memory_arguments):
        memory_rows, write_to_output, ebr_array = check_memories(args, problems)
        for key, entry in check_pin_registers(args, problems).items():
            groups[key].append(entry)

    # ========================================================================
    # Table
    # ========================================================================
    lines = ["<!-- Generated by flow/crossings.py from the outputs of a routed nextpnr run -->", ""]
    if args.grade:
        lines += [f"Speed grade {args.grade}.", ""]
    lines += ["| From | To | Synchronizer | Bits | Worst routed delay (ns) | Bound (ns) |",
              "|---|---|---|---|---|---|"]
    for (source, destination, instance), entries in sorted(groups.items()):
        delay = max(entry[0] for entry in entries)
        bounds = [entry[1] for entry in entries if entry[1] is not None]
        bound = f"{min(bounds):.2f}" if bounds else ("release budget" if instance.endswith(" preset") else "none")
        lines.append(f"| {source} | {destination} | {instance} | {len(entries)} | {delay:.2f} | {bound} |")
    if all(memory_arguments):
        lines += ["",
                  "Dual-clock memories, from the write edge of an entry to the read-side register that takes it. "
                  f"A LUT RAM path starts with the write clock to output delay ({write_to_output:.3f} ns) and "
                  "adds the routed nets, the logic and the setup time. An EBR has no routed segment in the "
                  f"crossing, and its array is taken to need one read clock to output delay ({ebr_array:.3f} ns, "
                  "assumed).", "",
                  "| Memory | Kind | From | To | Structure | Worst delay (ns) | Separation (ns) | Worst endpoint |",
                  "|---|---|---|---|---|---|---|---|"]
        for memory, kind, write_clock, read_clock, label, _, delay, bound, endpoint in memory_rows:
            shown = f"{bound:.2f}" if bound is not None else "none"
            lines.append(f"| {memory} | {kind} | {write_clock} | {read_clock} | {label} | {delay:.2f} | {shown} | "
                         f"{endpoint} |")
    else:
        lines += ["", "Memory data paths not checked: no delay file, routed netlist or synthesized netlist given."]
    lines.append("")
    lines += [f"- {problem}" for problem in problems] or \
        ["Every crossing ends in a synchronizer, a held word or a known memory structure, and settles "
         "within its bound."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"{TOOL}: {problem}", file=sys.stderr)
    print(f"{'grade ' + args.grade + ': ' if args.grade else ''}{len(groups)} synchronized crossings, {len(memory_rows)} memory paths, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
