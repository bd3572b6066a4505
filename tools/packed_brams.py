#!/usr/bin/env python3
# ============================================================================
# packed_brams.py
# Verilog netlist of the block RAMs in a packed design
# ============================================================================

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# port ties of the place-and-route tool's bitstream writer
# ----------------------------------------------------------------------------
# An unconnected clock, write enable, reset or chip select reads 0 unless its
# MUX parameter names the port itself, a clock enable reads 1 unless its MUX
# is INV, and an address or data input reads the value of its MUX parameter.
LOW_BY_DEFAULT = re.compile(r"^(CLK[AB]|WE[AB]|RST[AB]|CS[AB][0-2])$")
HIGH_BY_DEFAULT = re.compile(r"^(CE[AB]|OCE[AB])$")

KNOWN_CELLS = {"DP16KD", "TRELLIS_IO"}
CONSTANT_CELLS = {"$PACKER_GND": "1'b0", "$PACKER_VCC": "1'b1"}


def fail(message):
    print(f"packed_brams: {message}", file=sys.stderr)
    sys.exit(1)


def port_name(cell_name):
    match = re.match(r"^(.*)\$tr_io$", cell_name)
    if not match:
        fail(f"I/O cell {cell_name} is not named after a port")
    return match.group(1)


def split_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def tie_value(cell, port):
    mux = str(cell["parameters"].get(port + "MUX", "")).strip()
    if LOW_BY_DEFAULT.match(port):
        return "1'b1" if mux == port else "1'b0"
    if HIGH_BY_DEFAULT.match(port):
        return "1'b0" if mux == "INV" else "1'b1"
    return "1'b1" if mux == "1" else "1'b0"


def parameter_text(value):
    text = str(value)
    if re.fullmatch(r"[01]{32}", text):
        return str(int(text, 2))
    if re.fullmatch(r"[01x]+", text) and len(text) > 32:
        return f"{len(text)}'b{text}"
    return '"' + text.strip() + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="JSON written by nextpnr-ecp5 --pack-only --write")
    parser.add_argument("--module", required=True, help="name of the Verilog module to write")
    parser.add_argument("--out", required=True)
    parser.add_argument("--exchange", default=None,
                        help="regular expression of cells whose DOA and DOB pins are exchanged")
    args = parser.parse_args()

    with open(args.packed) as handle:
        design = json.load(handle)
    if len(design["modules"]) != 1:
        fail("expected exactly one module in the packed netlist")
    module = next(iter(design["modules"].values()))
    cells = module["cells"]

    # Nets driven by constants or by an input pad, and nets that drive an
    # output pad, are named by the port bit or constant they carry.
    drivers = {}
    outputs = {}
    ports = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if name in CONSTANT_CELLS:
            for bits in cell["connections"].values():
                for bit in bits:
                    drivers[bit] = CONSTANT_CELLS[name]
            continue
        if kind not in KNOWN_CELLS:
            fail(f"cell {name} of type {kind} is outside a memory-only design")
        if kind != "TRELLIS_IO":
            continue
        port = port_name(name)
        direction = str(cell["parameters"].get("DIR", "")).strip()
        base, index = split_bit(port)
        width = ports.get(base, (direction, 0))[1]
        ports[base] = (direction, max(width, (index or 0) + 1) if index is not None else 0)
        if direction == "INPUT":
            for bit in cell["connections"]["O"]:
                drivers[bit] = port
        elif direction == "OUTPUT":
            for bit in cell["connections"]["I"]:
                outputs.setdefault(bit, []).append(port)
        else:
            fail(f"I/O cell {name} has direction '{direction}'")

    memories = sorted(name for name, cell in cells.items() if cell["type"] == "DP16KD")
    if not memories:
        fail("no DP16KD in the packed netlist")
    exchange = re.compile(args.exchange) if args.exchange else None
    if exchange and not any(exchange.search(name) for name in memories):
        fail(f"--exchange '{args.exchange}' matches no DP16KD")

    lines = ["// Written by tools/packed_brams.py from " + args.packed, f"module {args.module} ("]
    declarations = []
    for base, (direction, width) in sorted(ports.items()):
        keyword = "input " if direction == "INPUT" else "output"
        vector = f"[{width - 1}:0] " if width else ""
        declarations.append(f"  {keyword} wire {vector}{base}")
    lines.append(",\n".join(declarations))
    lines.append(");")

    assigned = set()
    for index, name in enumerate(memories):
        cell = cells[name]
        swapped = bool(exchange and exchange.search(name))
        lines.append(f"  // {name}{' (DOA and DOB exchanged)' if swapped else ''}")
        parameters = [f"    .{key}({parameter_text(value)})" for key, value in sorted(cell["parameters"].items())
                      if not key.endswith("MUX") or key in ("CLKAMUX", "CLKBMUX")]
        lines.append("  DP16KD #(\n" + ",\n".join(parameters) + f"\n  ) memory_{index} (")
        connections = []
        for port, bits in sorted(cell["connections"].items()):
            direction = cell["port_directions"][port]
            pin = port
            if swapped and re.match(r"^DO[AB]\d+$", port):
                pin = ("DOB" if port.startswith("DOA") else "DOA") + port[3:]
            if direction == "input":
                if not bits:
                    connections.append(f"    .{pin}({tie_value(cell, port)})")
                    continue
                if bits[0] not in drivers:
                    fail(f"{name}.{port} is driven by logic, not by a port or a constant")
                signal = drivers[bits[0]]
                if cell["parameters"].get(port + "MUX", "").strip() == "INV" and port not in ("CLKA", "CLKB"):
                    signal = "~" + signal
                connections.append(f"    .{pin}({signal})")
            else:
                if not bits:
                    continue
                targets = outputs.get(bits[0], [])
                if len(targets) != 1:
                    fail(f"{name}.{port} drives {len(targets)} output ports, not one")
                if targets[0] in assigned:
                    fail(f"output {targets[0]} is driven twice")
                assigned.add(targets[0])
                connections.append(f"    .{pin}({targets[0]})")
        lines.append(",\n".join(connections))
        lines.append("  );")
    lines.append("endmodule")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"packed_brams: {len(memories)} DP16KD written to {args.out}"
          + (f", DOA and DOB exchanged on cells matching '{args.exchange}'" if exchange else ""))


if __name__ == "__main__":
    main()
