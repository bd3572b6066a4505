#!/usr/bin/env python3
# ============================================================================
# budgets.py
# HyperRAM and output link margins from the routed runs
# ============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from routed_timing import CellTiming, DelayFile, RoutedNetlist, fail  # noqa: E402

TOOL = "budgets"

# ----------------------------------------------------------------------------
# assumed figures (ns), not given by the Trellis database or nextpnr
# ----------------------------------------------------------------------------
HRAM_CLOCK_TERMS  = 0.6    # skew 0.2, phase step 0.1, duty cycle 0.2, jitter 0.1
HRAM_WRITE_TERMS  = 0.5    # trace mismatch 0.1, skew 0.2, phase step 0.1, jitter 0.1
HRAM_DUTY         = 0.2
HRAM_JITTER       = 0.1
HRAM_SETUP        = 1.0    # part's DQ setup to CK
HRAM_HOLD         = 1.0    # part's DQ hold after CK
HRAM_CS_SETUP     = 3.0
HRAM_CS_HOLD      = 0.0
HRAM_CS_HIGH      = 40.0
HRAM_FLIGHT       = (0.1, 0.5)
HRAM_CK_TO_VALID  = 5.5    # latest CK-to-valid of the part
HRAM_HOLD_OUT     = 0.5    # part's output hold after the next CK edge
HRAM_SAMPLE       = 15.0   # falling clk_sys edge of the next slot
HRAM_PART_DRIVE   = 0.0    # part drives DQ and RWDS no sooner after a CK edge
LINK_TERMS        = 0.65   # PLL phase 0.15, skew 0.2, jitter 0.05, duty 0.1, pins 0.1, board 0.05
LINK_RECEIVER     = 0.5    # receiver setup and hold, each
QSPI_TRACE        = 1.0    # each board trace between the controller and the image
QSPI_JITTER       = 0.2    # clk_sys jitter
QSPI_SLEW         = 2.0    # SLEWRATE=SLOW allowance, 8 mA into 15 pF
QSPI_HOST_SETUP   = 5.0    # controller's IO setup to SCLK rising
QSPI_SKEW         = 0.5    # board skew between SCLK, CS_N and IO
QSPI_PRESET       = 2.0    # asynchronous preset to output of an I/O cell register

# ----------------------------------------------------------------------------
# limits of the interface document, section 6.4 (ns)
# ----------------------------------------------------------------------------
QSPI_HALF_PERIOD  = 46.0   # SCLK high and low time, CS_N to SCLK and back
QSPI_HOST_VALID   = 40.0   # host IO valid after SCLK falls
QSPI_HOST_HOLD    = 12.0   # host IO held after SCLK rises
QSPI_TARGET_VALID = 41.0   # target IO valid after SCLK falls
QSPI_TARGET_HOLD  = 25.0   # target IO held after the next SCLK falling edge
QSPI_RELEASE      = 13.0   # target IO released after CS_N rises
QSPI_DUTY         = 0.46   # shortest SCLK phase, as a fraction of the period
QSPI_PERIOD       = 100.0  # SCLK period at its highest frequency, 10 MHz

# ----------------------------------------------------------------------------
# HyperRAM slots of the specification's transaction table
# ----------------------------------------------------------------------------
DQ_LEAD           = 1      # DQ driven a slot before the first command byte
RWDS_LEAD         = 2      # RWDS driven two slots before the first write byte

PERIOD = 10.0
QUARTER = PERIOD / 4


def io_type(placed, port):
    cell = placed.cells[placed.pad(port, TOOL)]
    value = cell["attributes"].get("IO_TYPE")
    if value is None:
        fail(TOOL, f"{port} has no IO_TYPE")
    return value


def clock_of(placed, port, expected):
    name = placed.io_logic(port, TOOL)
    net = placed.pin_net(name, "CLK")
    if net != f"$glbnet${expected}":
        fail(TOOL, f"{port}'s I/O register is clocked by {net}, not {expected}")
    return name


def require(placed, port, cell, settings):
    """Settings of an I/O logic or pad cell that the budget rests on."""
    parameters = placed.cells[cell]["parameters"]
    for key, value in settings.items():
        if str(parameters.get(key, "")).strip() != value:
            fail(TOOL, f"{port}: {cell} has {key} = {parameters.get(key)!r}, not {value}")


def output_path(placed, sdf, timing, port, clock, mode="ODDRX1F"):
    """Clock edge to pad: ODDRX1F or output register, the routed pad connection and the buffer."""
    clock_of(placed, port, clock)
    pad = placed.pad(port, TOOL)
    register = timing.iopath(f"IOLOGIC:MODE={mode}", "CLK", "IOLDO")
    route = sdf.route((pad, "IOLDO"))
    if route is None:
        fail(TOOL, f"no routed pad connection from {port}'s {mode}")
    buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, port)}", "PADDO", "PAD")
    return (register[0] + route[0] + buffer[0], register[1] + route[1] + buffer[1]), route


def enable_path(placed, sdf, timing, port):
    """Clock edge to the pad driving or released: tristate register, pad connection, buffer."""
    logic = clock_of(placed, port, "clk_sys")
    pad = placed.pad(port, TOOL)
    require(placed, port, logic, {"TSREG.OUTREGMODE": "FF", "TSREG.REGSET": "SET"})
    require(placed, port, pad, {"TRIMUX_TSREG": "IOLTO"})
    if placed.pin_net(pad, "T") is not None:
        fail(TOOL, f"{port}'s tristate control is driven from the fabric")
    register = timing.iopath("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    route = sdf.route((pad, "IOLTO"))
    if route is None:
        fail(TOOL, f"no routed pad connection from {port}'s tristate register")
    buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, port)}", "PADDT", "PAD")
    return (register[0] + route[0] + buffer[0], register[1] + route[1] + buffer[1])


def input_path(placed, sdf, timing, port, mode="IDDRX1F"):
    """Pad to the input register, and the register's setup and hold."""
    logic = clock_of(placed, port, "clk_sys")
    buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, port)}", "PAD", "PADDI")
    route = sdf.route((logic, "PADDI"))
    if route is None:
        fail(TOOL, f"no routed pad connection into {port}'s {mode}")
    setup, hold = timing.setuphold(f"IOLOGIC:MODE={mode}", "DI")
    return (buffer[0] + route[0], buffer[1] + route[1]), route, setup, hold


def ports(placed, pattern, count):
    found = sorted(port for port in placed.pads if re.fullmatch(pattern, port))
    if len(found) != count:
        fail(TOOL, f"expected {count} ports matching {pattern}, found {len(found)}")
    return found


def sink_check(sdf, sink):
    return sdf.checks.get(sink)


def spread(paths):
    return min(path[0] for path in paths), max(path[1] for path in paths)


def grade_budget(grade, report_path, sdf_path, placed_path, database):
    for path in (report_path,):
        if not os.path.isfile(path):
            fail(TOOL, f"missing {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    if "detailed_net_timings" not in report:
        fail(TOOL, f"{report_path} has no detailed net timings")
    sdf = DelayFile(sdf_path, TOOL)
    placed = RoutedNetlist(placed_path, TOOL)
    timing = CellTiming(database, grade, TOOL)
    rows = []

    def row(section, item, value, note=""):
        rows.append((section, item, value, note))

    # ========================================================================
    # CK level, clk_sys to the falling clk_sys90 edge and on to the ODDRX1F
    # ========================================================================
    step = []
    half = []
    for net in report["detailed_net_timings"]:
        for endpoint in net["endpoints"]:
            if net["event"] == "posedge $glbnet$clk_sys" and endpoint["event"].endswith("$glbnet$clk_sys90"):
                step.append((endpoint, net))
            if net["event"] == "negedge $glbnet$clk_sys90" and endpoint["event"] == "posedge $glbnet$clk_sys90":
                half.append((endpoint, net))
    if not step:
        fail(TOOL, f"{report_path}: no clk_sys to clk_sys90 path")
    if not half:
        fail(TOOL, f"{report_path}: no path from the falling to the rising clk_sys90 edge")
    margins = []
    for endpoint, net in step:
        falling = endpoint["event"].startswith("negedge")
        check = sdf.checks.get((endpoint["cell"], endpoint["port"]))
        if check is None:
            fail(TOOL, f"no setup check on {endpoint['cell']}.{endpoint['port']}")
        available = 3 * QUARTER if falling else QUARTER
        setup_margin = available - HRAM_CLOCK_TERMS - endpoint["delay"][1] - check[1]
        hold_margin = (PERIOD - available) + endpoint["delay"][0] - check[2] - HRAM_CLOCK_TERMS
        margins.append((setup_margin, hold_margin, endpoint, net, available))
    setup_margin, hold_margin, endpoint, net, available = min(margins, key=lambda item: item[0])
    row("ck", "Routed delay, clk_sys register to the clk_sys90 register",
        f"{endpoint['delay'][0]:.2f} to {endpoint['delay'][1]:.2f}", f"{net['driver']} to {endpoint['cell']}")
    row("ck", "Time to the capturing edge", f"{available:.2f}")
    row("ck", "Setup margin after the clock terms", f"{setup_margin:.2f}")
    row("ck", "Hold margin after the clock terms", f"{min(item[1] for item in margins):.2f}")
    half_delay = max(endpoint["delay"][1] for endpoint, _ in half)
    half_min = min(endpoint["delay"][0] for endpoint, _ in half)
    half_checks = [sdf.checks.get((endpoint["cell"], endpoint["port"])) for endpoint, _ in half]
    if None in half_checks:
        fail(TOOL, "no setup check on a CK ODDRX1F input")
    half_setup = max(check[1] for check in half_checks)
    half_setup_margin = QUARTER * 2 - HRAM_DUTY - HRAM_JITTER - half_delay - half_setup
    half_hold_margin = QUARTER * 2 + half_min - HRAM_DUTY - HRAM_JITTER
    row("ck", "Routed delay, falling clk_sys90 register to the CK ODDRX1F", f"{half_min:.2f} to {half_delay:.2f}")
    row("ck", "Setup margin of the half period", f"{half_setup_margin:.2f}")
    row("ck", "Hold margin of the half period", f"{half_hold_margin:.2f}")
    checks = [("CK step setup", setup_margin), ("CK step hold", min(item[1] for item in margins)),
              ("CK half period setup", half_setup_margin), ("CK half period hold", half_hold_margin)]

    # ========================================================================
    # HyperRAM write at the part
    # ========================================================================
    data_ports = ports(placed, r"hr_dq\[\d\]", 8) + ports(placed, r"hr_rwds", 1)
    data_out = [output_path(placed, sdf, timing, port, "clk_sys")[0] for port in data_ports]
    ck_ports = ports(placed, r"hr_ck_[pn]", 2)
    ck_out = [output_path(placed, sdf, timing, port, "clk_sys90")[0] for port in ck_ports]
    cs_out = [output_path(placed, sdf, timing, port, "clk_sys")[0] for port in ports(placed, r"hr_cs_n", 1)]
    data_min, data_max = spread(data_out)
    ck_min, ck_max = spread(ck_out)
    cs_min, cs_max = spread(cs_out)
    row("write", "DQ and RWDS, clk_sys to pad", f"{data_min:.2f} to {data_max:.2f}")
    row("write", "CK and CK#, clk_sys90 to pad", f"{ck_min:.2f} to {ck_max:.2f}")
    row("write", "CS#, clk_sys to pad", f"{cs_min:.2f} to {cs_max:.2f}")
    write_setup = QUARTER + ck_min - data_max - HRAM_WRITE_TERMS - HRAM_SETUP
    write_hold = 3 * QUARTER + data_min - ck_max - HRAM_WRITE_TERMS - HRAM_HOLD
    cs_terms = HRAM_WRITE_TERMS + HRAM_DUTY
    cs_setup = 3 * QUARTER + ck_min - cs_max - cs_terms - HRAM_CS_SETUP
    cs_hold = QUARTER + cs_min - ck_max - cs_terms - HRAM_CS_HOLD
    cs_high = 5 * PERIOD - (cs_max - cs_min) - HRAM_JITTER - HRAM_CS_HIGH
    row("write", "DQ setup slack at the part", f"{write_setup:.2f}")
    row("write", "DQ hold slack at the part", f"{write_hold:.2f}")
    row("write", "CS# setup slack to the first CK edge", f"{cs_setup:.2f}")
    row("write", "CS# hold slack after the last CK edge", f"{cs_hold:.2f}")
    row("write", "CS# high slack (5 cycles)", f"{cs_high:.2f}")
    checks += [("write setup", write_setup), ("write hold", write_hold), ("CS# setup", cs_setup),
               ("CS# hold", cs_hold), ("CS# high", cs_high)]

    # ========================================================================
    # HyperRAM read capture at the IDDRX1F
    # ========================================================================
    inputs = [input_path(placed, sdf, timing, port) for port in data_ports]
    in_min = min(item[0][0] for item in inputs)
    in_max = max(item[0][1] for item in inputs)
    in_setup = max(item[2] for item in inputs)
    in_hold = max(item[3] for item in inputs)
    latest = QUARTER + ck_max + HRAM_FLIGHT[1] + HRAM_CK_TO_VALID + HRAM_FLIGHT[1] + in_max + in_setup
    earliest = 5 * QUARTER + ck_min + HRAM_FLIGHT[0] + HRAM_HOLD_OUT + HRAM_FLIGHT[0] + in_min - in_hold
    read_setup = HRAM_SAMPLE - latest - HRAM_CLOCK_TERMS
    read_hold = earliest - HRAM_SAMPLE - HRAM_CLOCK_TERMS
    row("read", "Pad to IDDRX1F", f"{in_min:.2f} to {in_max:.2f}")
    row("read", "IDDRX1F setup, hold", f"{in_setup:.2f}, {in_hold:.2f}")
    row("read", "Latest valid", f"{latest:.2f}")
    row("read", "Earliest invalid", f"{earliest:.2f}")
    row("read", "Setup slack after the clock terms", f"{read_setup:.2f}")
    row("read", "Hold slack after the clock terms", f"{read_hold:.2f}")
    checks += [("read setup", read_setup), ("read hold", read_hold)]

    # ========================================================================
    # HyperRAM bus turnaround, DQ and RWDS enables in their tristate registers
    # ========================================================================
    enables = [enable_path(placed, sdf, timing, port) for port in data_ports]
    enable_min, enable_max = spread(enables)
    part_drive = QUARTER + ck_min + HRAM_FLIGHT[0] + HRAM_PART_DRIVE + HRAM_FLIGHT[0]
    dq_lead = DQ_LEAD * PERIOD + QUARTER + ck_min - enable_max - HRAM_WRITE_TERMS - HRAM_SETUP
    rwds_lead = RWDS_LEAD * PERIOD + QUARTER + ck_min - enable_max - HRAM_WRITE_TERMS - HRAM_SETUP
    release = part_drive - enable_max - HRAM_WRITE_TERMS
    row("turn", "DQ and RWDS enable, clk_sys to pad driven or released", f"{enable_min:.2f} to {enable_max:.2f}")
    row("turn", "DQ driven, slack to the first command CK edge", f"{dq_lead:.2f}")
    row("turn", "RWDS driven, slack to the first write data CK edge", f"{rwds_lead:.2f}")
    row("turn", "Earliest drive by the part after the command, at the pins", f"{part_drive:.2f}")
    row("turn", "DQ released, slack to the earliest drive by the part", f"{release:.2f}")
    checks += [("DQ drive lead", dq_lead), ("RWDS drive lead", rwds_lead), ("DQ read release", release)]

    # ========================================================================
    # QSPI pins, sampled, launched and enabled in their I/O cells
    # ========================================================================
    select_pad = placed.pad("qspi_cs_n", TOOL)
    select_net = placed.pin_net(select_pad, "O")
    sclk_logic = clock_of(placed, "qspi_sclk", "clk_sys")
    require(placed, "qspi_sclk", sclk_logic, {"FF.INREGMODE": "FF"})
    if placed.pin_net(sclk_logic, "INFF") is None:
        fail(TOOL, "qspi_sclk's input register drives nothing")
    sclk_in, _, ireg_setup, ireg_hold = input_path(placed, sdf, timing, "qspi_sclk", "IREG")
    io_in, io_out, io_enable, presets = [], [], [], []
    for port in ports(placed, r"qspi_io\[\d\]", 4):
        logic = clock_of(placed, port, "clk_sys")
        require(placed, port, logic, {"FF.INREGMODE": "FF", "OUTREG.OUTREGMODE": "FF", "SRMODE": "ASYNC",
                                      "LSROMUX": "LSRMUX"})
        require(placed, port, placed.pad(port, TOOL), {"DATAMUX_OREG": "IOLDO"})
        if placed.pin_net(logic, "LSR") != select_net:
            fail(TOOL, f"{port}'s I/O registers are not preset by the CS_N pad")
        preset = sdf.route((logic, "LSR"))
        if preset is None:
            fail(TOOL, f"no routed connection from the CS_N pad to {port}'s I/O registers")
        presets.append(preset)
        io_in.append(input_path(placed, sdf, timing, port, "IREG")[0])
        io_out.append(output_path(placed, sdf, timing, port, "clk_sys", "OREG")[0])
        io_enable.append(enable_path(placed, sdf, timing, port))
    io_in_min, io_in_max = spread(io_in)
    out_min, out_max = spread(io_out)
    on_min, _ = spread(io_enable)
    _, off_max = spread(io_enable)
    preset_max = max(preset[1] for preset in presets)
    select_buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, 'qspi_cs_n')}", "PAD", "PADDI")

    # The falling SCLK is seen by the first sampling edge after it, and the
    # output register takes the new nibble two clk_sys edges later.
    seen_late = QSPI_TRACE + sclk_in[1] + ireg_setup + PERIOD + QSPI_JITTER
    seen_early = QSPI_TRACE + sclk_in[0] - ireg_hold - QSPI_JITTER
    valid = seen_late + 2 * PERIOD + out_max + QSPI_SLEW + QSPI_TRACE
    held = seen_early + 2 * PERIOD + out_min + QSPI_TRACE
    low_needed = valid + QSPI_HOST_SETUP
    host_hold = seen_late + ireg_hold - (QSPI_TRACE + io_in_min) + QSPI_SKEW
    host_setup = QSPI_TRACE + io_in_max + ireg_setup - seen_early + QSPI_SKEW
    release_route = max(sdf.route((placed.pad(port, TOOL), "IOLTO"))[1] for port in ports(placed, r"qspi_io\[\d\]", 4))
    release_buffer = timing.iopath(f"PIO:IOTYPE={io_type(placed, 'qspi_io[0]')}", "PADDT", "PAD")[1]
    released = QSPI_TRACE + select_buffer[1] + preset_max + QSPI_PRESET + release_route + release_buffer + QSPI_TRACE

    # CS_N is sampled in the fabric, and must be seen low no later than the
    # first rising SCLK and high no sooner than the last.
    select_sinks = [(sink, delay) for sink, delay in sdf.fanout.get((select_pad, "O"), []) if sink[1] != "LSR"]
    if len(select_sinks) != 1 or sink_check(sdf, select_sinks[0][0]) is None:
        fail(TOOL, f"the CS_N pad must drive one register besides the presets, found {select_sinks}")
    (select_sink, select_route) = select_sinks[0]
    _, select_setup, select_hold = sink_check(sdf, select_sink)
    select_late = QSPI_TRACE + select_buffer[1] + select_route[1] + select_setup + PERIOD + QSPI_JITTER
    select_early = QSPI_TRACE + select_buffer[0] + select_route[0] - select_hold - QSPI_JITTER
    select_lead = select_late - seen_early + QSPI_SKEW
    select_lag = seen_late - select_early + QSPI_SKEW
    turnaround = 2 * QSPI_PERIOD + seen_early + 2 * PERIOD + on_min + QSPI_TRACE - QSPI_HOST_VALID
    row("qspi", "SCLK input buffer and pad connection", f"{sclk_in[0]:.3f} to {sclk_in[1]:.3f}")
    row("qspi", "IO input buffers and pad connections", f"{io_in_min:.3f} to {io_in_max:.3f}")
    row("qspi", "Input register setup, hold", f"{ireg_setup:.3f}, {ireg_hold:.3f}")
    row("qspi", "IO output registers, clock to pad", f"{out_min:.3f} to {out_max:.3f}")
    row("qspi", "IO tristate registers, clock to pad", f"{on_min:.3f} to {off_max:.3f}")
    row("qspi", "CS_N pad connection to the IO registers' preset", f"{min(p[0] for p in presets):.3f} to {preset_max:.3f}")
    row("qspi", "Target IO valid after SCLK falls", f"{valid:.3f}")
    row("qspi", "SCLK low time needed", f"{low_needed:.3f}")
    row("qspi", f"Highest SCLK with a {QSPI_DUTY * 100:.0f} % phase (MHz)", f"{QSPI_DUTY * 1000 / low_needed:.2f}")
    row("qspi", "Target IO held after the next SCLK falls", f"{held:.3f}")
    row("qspi", "Host IO hold needed after SCLK rises", f"{host_hold:.3f}")
    row("qspi", "Host IO setup needed before SCLK rises", f"{host_setup:.3f}")
    row("qspi", "Target IO released after CS_N rises", f"{released:.3f}")
    row("qspi", "Gap from the host's release to the target's drive", f"{turnaround:.3f}")
    row("qspi", "CS_N pad connection to its synchronizer", f"{select_route[0]:.3f} to {select_route[1]:.3f}")
    row("qspi", "CS_N fall needed before the first SCLK rise", f"{select_lead:.3f}")
    row("qspi", "CS_N rise needed after the last SCLK rise", f"{select_lag:.3f}")
    checks += [("QSPI target valid", QSPI_TARGET_VALID - valid), ("QSPI SCLK low time", QSPI_HALF_PERIOD - low_needed),
               ("QSPI target hold", held - QSPI_TARGET_HOLD), ("QSPI host hold", QSPI_HOST_HOLD - host_hold),
               ("QSPI host setup", QSPI_HALF_PERIOD - QSPI_HOST_VALID - host_setup),
               ("QSPI release", QSPI_RELEASE - released), ("QSPI turnaround", turnaround),
               ("QSPI CS_N lead", QSPI_HALF_PERIOD - select_lead), ("QSPI CS_N lag", QSPI_HALF_PERIOD - select_lag)]

    # ========================================================================
    # output link, data against the forwarded clock
    # ========================================================================
    link_data = [output_path(placed, sdf, timing, port, "clk_sys")[0]
                 for port in ports(placed, r"txo_data_p\[\d\]", 2)]
    link_clock = [output_path(placed, sdf, timing, port, "clk_sys90")[0] for port in ports(placed, r"txo_clk_p", 1)]
    link_data_min, link_data_max = spread(link_data)
    link_clock_min, link_clock_max = spread(link_clock)
    early = link_clock_min - link_data_max
    late = link_clock_max - link_data_min
    link_setup = QUARTER + early - LINK_TERMS - LINK_RECEIVER
    link_hold = QUARTER - late - LINK_TERMS - LINK_RECEIVER
    row("link", "Data, clk_sys to pad", f"{link_data_min:.3f} to {link_data_max:.3f}")
    row("link", "Clock, clk_sys90 to pad", f"{link_clock_min:.3f} to {link_clock_max:.3f}")
    row("link", "Clock against data, routed", f"{early:+.3f} to {late:+.3f}")
    row("link", "Setup margin at the receiver", f"{link_setup:.3f}")
    row("link", "Hold margin at the receiver", f"{link_hold:.3f}")
    checks += [("link setup", link_setup), ("link hold", link_hold)]
    return rows, checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, nargs=5,
                        metavar=("GRADE", "SEED", "REPORT", "SDF", "PLACED"),
                        help="one routed run: speed grade, seed, report.json, delay file, routed netlist")
    parser.add_argument("--seed", default="1", help="committed seed, whose figures are tabled in full")
    parser.add_argument("--database", required=True, help="Trellis database folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = []
    for grade, seed, report, sdf, placed in args.run:
        if grade not in ("6", "7", "8"):
            fail(TOOL, f"unknown speed grade {grade}")
        results.append((grade, seed) + grade_budget(grade, report, sdf, placed, args.database))
    committed = [result for result in results if result[1] == args.seed]
    if not committed:
        fail(TOOL, f"no run of the committed seed {args.seed}")

    # ========================================================================
    # committed seed, every figure
    # ========================================================================
    sections = {"ck": "CK level from clk_sys to clk_sys90 (ns)", "write": "HyperRAM write at the part (ns)",
                "read": "HyperRAM read at the IDDRX1F (ns)", "turn": "HyperRAM bus turnaround (ns)",
                "qspi": "QSPI at the controller's pins (ns)", "link": "Output link at the receiver (ns)"}
    lines = ["<!-- Generated by flow/budgets.py from the routed runs and the Trellis database -->", "",
             f"Figures of seed {args.seed}.", ""]
    for section, title in sections.items():
        lines += [f"| {title} | " + " | ".join(f"Grade {grade}" for grade, _, _, _ in committed) + " |",
                  "|---|" + "---|" * len(committed)]
        items = [item for rowsection, item, _, _ in committed[0][2] if rowsection == section]
        for index, item in enumerate(items):
            values = [[value for rowsection, _, value, _ in rows if rowsection == section][index]
                      for _, _, rows, _ in committed]
            lines.append(f"| {item} | " + " | ".join(values) + " |")
        lines.append("")

    # ========================================================================
    # every run, margins only
    # ========================================================================
    lines += ["Margin of every check on every run (ns).", "",
              "| Check | " + " | ".join(f"{grade}/{seed}" for grade, seed, _, _ in results) + " |",
              "|---|" + "---|" * len(results)]
    for index, (name, _) in enumerate(results[0][3]):
        lines.append(f"| {name} | " + " | ".join(f"{checks[index][1]:.3f}" for _, _, _, checks in results) + " |")
    lines.append("")
    problems = [f"grade {grade} seed {seed}: {name} margin {value:.3f} ns is negative"
                for grade, seed, _, checks in results for name, value in checks if value < 0]
    lines += [f"- {problem}" for problem in problems] or ["Every margin is positive on every run."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for problem in problems:
        print(f"{TOOL}: {problem}", file=sys.stderr)
    worst = min(value for _, _, _, checks in results for _, value in checks)
    print(f"{len(results)} runs, worst margin {worst:.3f} ns, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
