# ============================================================================
# routed_timing.py
# Routed netlist, delay file and cell timing readers
# ============================================================================

import json
import os
import re
import sys


def fail(tool, message):
    print(f"{tool}: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# delay file written by nextpnr-ecp5 --sdf from the routed netlist
# ----------------------------------------------------------------------------
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$")
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) \((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       r"\((\d+):(\d+):(\d+)\) \((\d+):(\d+):(\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
IGNORED = re.compile(r"^\s*(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(TIMESCALE|"
                     r"\(CELL$|\(CELLTYPE|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\)+$)")


def split_pin(text):
    cell, pin = unescape(text).rsplit("/", 1)
    return cell, pin


class DelayFile:
    """Routed delays in ns: nets by sink pin, cell arcs and setup checks."""

    def __init__(self, path, tool):
        if not os.path.isfile(path):
            fail(tool, f"missing delay file {path}")
        self.fanout = {}
        self.driver = {}
        self.arcs = {}
        self.checks = {}
        instance = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = INTERCONNECT.match(line)
                if match:
                    source = split_pin(match.group(1))
                    sink = split_pin(match.group(2))
                    delay = (int(match.group(3)) / 1000.0, int(match.group(5)) / 1000.0)
                    self.fanout.setdefault(source, []).append((sink, delay))
                    self.driver[sink] = (source, delay)
                    continue
                match = IOPATH.match(line)
                if match:
                    delay = (int(match.group(3)) / 1000.0, int(match.group(5)) / 1000.0)
                    self.arcs.setdefault((instance, match.group(1)), []).append((match.group(2), delay))
                    continue
                match = SETUPHOLD.match(line)
                if match:
                    setup = int(match.group(7)) / 1000.0
                    hold = int(match.group(10)) / 1000.0
                    key = (instance, match.group(2))
                    old = self.checks.get(key, (match.group(4), 0.0, 0.0))
                    self.checks[key] = (match.group(4), max(old[1], setup), max(old[2], hold))
                    continue
                match = INSTANCE.match(line)
                if match:
                    instance = unescape(match.group(1))
                    continue
                if not IGNORED.match(line):
                    fail(tool, f"{path}:{number}: unparsed line: {line.strip()[:120]}")
        if not self.fanout:
            fail(tool, f"{path} holds no routed net")

    def route(self, sink):
        if sink not in self.driver:
            return None
        return self.driver[sink][1]


# ----------------------------------------------------------------------------
# routed netlist written by nextpnr-ecp5 --write
# ----------------------------------------------------------------------------
class RoutedNetlist:
    def __init__(self, path, tool):
        if not os.path.isfile(path):
            fail(tool, f"missing routed netlist {path}")
        with open(path) as handle:
            design = json.load(handle)
        modules = design.get("modules", {})
        if "top" not in modules or "cells" not in modules["top"]:
            fail(tool, f"{path} has no top module")
        self.cells = modules["top"]["cells"]
        self.net_name = {}
        for name, net in modules["top"]["netnames"].items():
            for bit in net["bits"]:
                if bit not in self.net_name or name.startswith("$glbnet$"):
                    self.net_name[bit] = name

        # Pads are found by the port on their B pin, because a pad that the
        # RTL instantiates keeps its instance name.
        self.pads = {}
        for name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_IO":
                port = self.pin_net(name, "B")
                if port is not None:
                    self.pads[port] = name

    def pin_net(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return self.net_name.get(bits[0])

    def pad(self, port, tool):
        if port not in self.pads:
            fail(tool, f"no pad cell for {port}")
        return self.pads[port]

    def io_logic(self, port, tool):
        name = self.pad(port, tool) + "$IOL"
        if name not in self.cells:
            fail(tool, f"{port} has no I/O logic cell, so none of its registers is in its I/O cell")
        return name


# ----------------------------------------------------------------------------
# cell timing of the Trellis database, one corner per speed grade
# ----------------------------------------------------------------------------
class CellTiming:
    def __init__(self, database, grade, tool):
        path = os.path.join(database, "ECP5", "timing", f"speed_{grade}", "cells.json")
        if not os.path.isfile(path):
            fail(tool, f"missing cell timing {path}")
        with open(path) as handle:
            self.cells = json.load(handle)
        self.tool = tool
        self.path = path

    def iopath(self, cell_type, from_pin, to_pin):
        """Minimum and maximum delay of an arc in ns."""
        for entry in self.cells.get(cell_type, []):
            if entry["type"] == "IOPath" and entry["from_pin"] == from_pin and entry["to_pin"] == to_pin:
                values = entry["rising"] + entry["falling"]
                return min(values) / 1000.0, max(values) / 1000.0
        fail(self.tool, f"{self.path}: no {cell_type} arc {from_pin} to {to_pin}")

    def setuphold(self, cell_type, pin):
        for entry in self.cells.get(cell_type, []):
            if entry["type"] == "SetupHold" and entry["pin"] == pin:
                return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
        fail(self.tool, f"{self.path}: no {cell_type} setup and hold on {pin}")
