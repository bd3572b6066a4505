#!/usr/bin/env python3
# ============================================================================
# pinplan.py
# Pin and bank plan generator and checker
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
from dataclasses import dataclass, field
from fractions import Fraction

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASE = pathlib.Path("/usr/local/share/trellis/database/ECP5") / DEVICE / "iodb.json"
REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
LPF_PATH = REPOSITORY / "constraints" / "figurehead.lpf"
DOC_PATH = REPOSITORY / "doc" / "pinplan.rst"
GENERATOR = "tools/pinplan.py"

# ----------------------------------------------------------------------------
# Board facts
# ----------------------------------------------------------------------------

VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 4: 1.8, 6: 2.5, 7: 2.5}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
STANDARD_VOLTAGE = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVDS": 2.5}
SIDE_BANKS = {2, 3, 6, 7}
REFERENCE_BANK = 0

CLOCK_FREQUENCY = {"ref_clk": 25, "rxa_clk_p": 100, "rxb_clk_p": 100}

ATTRIBUTE_ORDER = ["IO_TYPE", "DIFFRESISTOR", "DRIVE", "SLEWRATE", "OPENDRAIN", "PULLMODE"]
ATTRIBUTE_VALUES = {
    "IO_TYPE": set(STANDARD_VOLTAGE),
    "DIFFRESISTOR": {"100"},
    "DRIVE": {"4", "8", "12", "16"},
    "SLEWRATE": {"FAST", "SLOW"},
    "OPENDRAIN": {"ON", "OFF"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
}

# PLL targets
PLL_REFERENCE = Fraction(25)
PLL_VCO = Fraction(600)
PLL_VCO_RANGE = (Fraction(400), Fraction(800))
PLL_PFD_RANGE = (Fraction(10), Fraction(400))
PLL_OUTPUTS = [
    ("CLKOP", "clk_sys", Fraction(100), 0, True),
    ("CLKOS", "clk_sys90", Fraction(100), 90, True),
    ("CLKOS2", "clk_dec", Fraction(200, 3), 0, True),
    ("CLKOS3", "spare", Fraction(75), 0, False),
]

# Loop filter settings, as ecppll emits them. The open database gives no rule
# for them, and nextpnr writes zero charge pump current when they are missing.
PLL_LOOP_ATTRIBUTES = [
    ("ICP_CURRENT", "12"),
    ("LPF_RESISTOR", "8"),
    ("MFG_ENABLE_FILTEROPAMP", "1"),
    ("MFG_GMCREF_SEL", "2"),
]


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Device database
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Pad:
    ball: str
    bank: int
    row: int
    column: int
    pio: str
    function: str
    dqs: str


def load_pads(path):
    if not path.is_file():
        raise PlanError(f"I/O database not found: {path}")
    data = json.loads(path.read_text())
    if PACKAGE not in data.get("packages", {}):
        raise PlanError(f"package {PACKAGE} missing from {path}")
    metadata = {(item["col"], item["row"], item["pio"]): item for item in data["pio_metadata"]}
    pads = {}
    for ball, site in data["packages"][PACKAGE].items():
        item = metadata.get((site["col"], site["row"], site["pio"]))
        if item is None:
            raise PlanError(f"ball {ball} has no PIO metadata")
        pads[ball] = Pad(ball, item["bank"], site["row"], site["col"], site["pio"],
                         item.get("function", ""), item.get("dqs", ""))
    return pads


def complement(pads, pad):
    partner = {"A": "B", "C": "D"}.get(pad.pio)
    if partner is None:
        return None
    for other in pads.values():
        if (other.row, other.column, other.pio) == (pad.row, pad.column, partner):
            return other
    return None


def dqs_group(pad):
    match = re.fullmatch(r"([LR])DQ(?:SN?)?(\d+)", pad.dqs)
    return f"{match.group(1)}DQ{match.group(2)}" if match else ""


def is_reference_input(pad):
    return "GPLL" in pad.function and pad.function.endswith("T_IN")


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

@dataclass
class Assignment:
    port: str
    direction: str
    pad: Pad
    attributes: dict
    partner: Pad = None


@dataclass
class Interface:
    title: str
    bank: int
    assignments: list = field(default_factory=list)


def lvcmos(voltage):
    return {3.3: "LVCMOS33", 2.5: "LVCMOS25", 1.8: "LVCMOS18"}[voltage]


def pick_reference(pads):
    candidates = [pad for pad in pads.values()
                  if is_reference_input(pad) and VCCIO.get(pad.bank) in (3.3, 2.5)]
    if not candidates:
        raise PlanError("no GPLL reference input in a 3.3 V or 2.5 V bank")
    candidates.sort(key=lambda pad: (pad.bank != REFERENCE_BANK, -VCCIO[pad.bank], pad.bank, pad.row, pad.column))
    return candidates[0]


def link_receiver(pads, bank, prefix, lanes, used):
    clock_function = f"PCLKT{bank}_0"
    clocks = [pad for pad in pads.values() if pad.function == clock_function]
    if len(clocks) != 1:
        raise PlanError(f"expected one {clock_function} ball, found {len(clocks)}")
    clock = clocks[0]

    def usable(pad):
        partner = complement(pads, pad)
        if partner is None or pad.ball in used or partner.ball in used:
            return False
        return not any(word in pad.function + partner.function for word in ("VREF", "GPLL"))

    # Lanes stay in the clock's DQS group and prefer C/D pairs, which keeps
    # the A/B pairs (the only true LVDS outputs) free.
    group = [pad for pad in pads.values()
             if pad.bank == bank and dqs_group(pad) == dqs_group(clock) and pad.pio in "AC"
             and pad is not clock and usable(pad)]
    group.sort(key=lambda pad: (abs(pad.row - clock.row), pad.pio != "C", pad.row))
    if len(group) < lanes:
        raise PlanError(f"bank {bank} group {dqs_group(clock)} has {len(group)} free pairs for {lanes} lanes")

    interface = Interface(f"Branch {prefix[2].upper()} link", bank)
    attributes = {"IO_TYPE": "LVDS", "DIFFRESISTOR": "100"}
    interface.assignments.append(
        Assignment(f"{prefix}_clk_p", "in", clock, dict(attributes), complement(pads, clock)))
    for lane, pad in enumerate(group[:lanes]):
        interface.assignments.append(
            Assignment(f"{prefix}_data_p[{lane}]", "in", pad, dict(attributes),
                       complement(pads, pad)))
    return interface


def link_transmitter(pads, bank, used):
    eligible = []
    for pad in pads.values():
        partner = complement(pads, pad)
        if (pad.bank == bank and pad.pio == "A" and partner is not None and not pad.function
                and not partner.function and pad.ball not in used and partner.ball not in used):
            eligible.append(pad)
    eligible.sort(key=lambda pad: pad.row)

    windows = []
    for group in sorted({dqs_group(pad) for pad in eligible}):
        members = [pad for pad in eligible if dqs_group(pad) == group]
        for start in range(len(members) - 2):
            window = members[start:start + 3]
            windows.append((window[-1].row - window[0].row, window[0].row, window))
    if not windows:
        raise PlanError(f"bank {bank} has no three plain A/B pairs in one DQS group")
    window = min(windows, key=lambda entry: entry[:2])[2]

    interface = Interface("Output link", bank)
    order = [("txo_data_p[0]", window[0]), ("txo_clk_p", window[1]), ("txo_data_p[1]", window[2])]
    for port, pad in order:
        interface.assignments.append(
            Assignment(port, "out", pad, {"IO_TYPE": "LVDS"}, complement(pads, pad)))
    interface.assignments.sort(key=lambda item: item.port)
    return interface


def hyperram(pads, bank, used):
    members = sorted((pad for pad in pads.values() if pad.bank == bank and pad.ball not in used),
                     key=lambda pad: (pad.column, pad.pio))
    pairs = [pad for pad in members if pad.pio == "A" and complement(pads, pad) in members]
    if len(members) < 13 or not pairs:
        raise PlanError(f"bank {bank} has {len(members)} free balls, HyperRAM needs 13")
    clock = pairs[len(pairs) // 2]
    clock_partner = complement(pads, clock)

    rest = [pad for pad in members if pad not in (clock, clock_partner)]
    rest.sort(key=lambda pad: (abs(pad.column - clock.column), pad.column, pad.pio))
    names = ["hr_rwds"] + [f"hr_dq[{bit}]" for bit in range(8)] + ["hr_cs_n", "hr_reset_n"]

    standard = lvcmos(VCCIO[bank])
    interface = Interface("HyperRAM", bank)
    interface.assignments.append(Assignment(
        "hr_ck_p", "out", clock, {"IO_TYPE": standard, "SLEWRATE": "FAST", "PULLMODE": "NONE"}))
    interface.assignments.append(Assignment(
        "hr_ck_n", "out", clock_partner, {"IO_TYPE": standard, "SLEWRATE": "FAST", "PULLMODE": "NONE"}))
    for name, pad in zip(names, rest):
        if name == "hr_rwds" or name.startswith("hr_dq"):
            direction, attributes = "inout", {"IO_TYPE": standard, "SLEWRATE": "FAST", "PULLMODE": "DOWN"}
        elif name == "hr_cs_n":
            direction, attributes = "out", {"IO_TYPE": standard, "SLEWRATE": "FAST", "PULLMODE": "UP"}
        else:
            direction, attributes = "out", {"IO_TYPE": standard, "SLEWRATE": "SLOW", "PULLMODE": "UP"}
        interface.assignments.append(Assignment(name, direction, pad, attributes))
    return interface


def board_controller(pads, bank, used):
    clock_function = f"PCLKT{bank}_0"
    clocks = [pad for pad in pads.values() if pad.function == clock_function]
    if len(clocks) != 1:
        raise PlanError(f"expected one {clock_function} ball, found {len(clocks)}")
    sclk = clocks[0]
    plain = [pad for pad in pads.values() if pad.bank == bank and not pad.function and pad.ball not in used]
    plain.sort(key=lambda pad: (abs(pad.column - sclk.column), pad.column, pad.pio))

    standard = lvcmos(VCCIO[bank])
    interface = Interface("Board controller", bank)
    interface.assignments.append(Assignment(
        "qspi_sclk", "in", sclk, {"IO_TYPE": standard, "PULLMODE": "DOWN"}))
    rows = [("qspi_cs_n", "in", {"PULLMODE": "UP"})]
    rows += [(f"qspi_io[{bit}]", "inout", {"DRIVE": "8", "SLEWRATE": "SLOW", "PULLMODE": "DOWN"})
             for bit in range(4)]
    rows += [("irq_n", "inout", {"DRIVE": "8", "SLEWRATE": "SLOW", "OPENDRAIN": "ON", "PULLMODE": "NONE"}),
             ("reset_n", "in", {"PULLMODE": "UP"})]
    if len(plain) < len(rows):
        raise PlanError(f"bank {bank} has {len(plain)} plain balls for {len(rows)} signals")
    for (name, direction, extra), pad in zip(rows, plain):
        interface.assignments.append(Assignment(name, direction, pad, {"IO_TYPE": standard, **extra}))
    return interface


def build_plan(pads):
    used = set()

    def claim(interface):
        for item in interface.assignments:
            used.add(item.pad.ball)
            if item.partner is not None:
                used.add(item.partner.ball)
        return interface

    reference = pick_reference(pads)
    clock = Interface("Board reference clock", reference.bank)
    clock.assignments.append(Assignment(
        "ref_clk", "in", reference, {"IO_TYPE": lvcmos(VCCIO[reference.bank]), "PULLMODE": "NONE"}))
    plan = [claim(clock)]
    plan.append(claim(link_receiver(pads, 7, "rxa", 4, used)))
    plan.append(claim(link_receiver(pads, 2, "rxb", 4, used)))
    plan.append(claim(link_transmitter(pads, 6, used)))
    plan.append(claim(hyperram(pads, 4, used)))
    plan.append(claim(board_controller(pads, 1, used)))
    return plan


# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------

def pll_parameters():
    primary = PLL_OUTPUTS[0][2]
    found = None
    for input_divider in range(1, 129):
        pfd = PLL_REFERENCE / input_divider
        if not PLL_PFD_RANGE[0] <= pfd <= PLL_PFD_RANGE[1]:
            continue
        for feedback_divider in range(1, 81):
            if pfd * feedback_divider == primary:
                found = (input_divider, feedback_divider)
                break
        if found:
            break
    if found is None:
        raise PlanError("no CLKI_DIV and CLKFB_DIV give the primary output exactly")
    if not PLL_VCO_RANGE[0] <= PLL_VCO <= PLL_VCO_RANGE[1]:
        raise PlanError(f"VCO {PLL_VCO} MHz out of range")

    outputs = []
    for port, clock, frequency, phase, enabled in PLL_OUTPUTS:
        divider = PLL_VCO / frequency
        eighths = Fraction(phase, 360) * divider * 8
        if divider.denominator != 1 or eighths.denominator != 1 or not 1 <= divider <= 128:
            raise PlanError(f"{port}: {frequency} MHz at {phase} degrees is not reachable from the VCO")
        divider, eighths = int(divider), int(eighths)
        outputs.append({"port": port, "clock": clock, "frequency": frequency, "phase": phase, "enabled": enabled,
                        "divider": divider, "cphase": divider - 1 + eighths // 8, "fphase": eighths % 8})
    return {"CLKI_DIV": found[0], "CLKFB_DIV": found[1], "outputs": outputs}


# ----------------------------------------------------------------------------
# Constraint file
# ----------------------------------------------------------------------------

RULE = "# " + "=" * 76
SUBRULE = "# " + "-" * 76


def format_attributes(attributes):
    return " ".join(f"{key}={attributes[key]}" for key in ATTRIBUTE_ORDER if key in attributes)


def write_lpf(plan):
    lines = [RULE, "# figurehead.lpf", "# Pins, I/O standards and input clocks", RULE,
             f"# Generated by {GENERATOR} from the Trellis I/O database of the",
             f"# {DEVICE} in {PACKAGE}. Edit the generator, not this file.", ""]
    lines += ["# Differential ports are constrained on their true ball only, and the",
              "# complement ball follows from IO_TYPE=LVDS. PLL outputs take their",
              "# frequencies from the PLL parameters, so no FREQUENCY NET is given.", ""]
    width = max(len(item.port) for interface in plan for item in interface.assignments) + 3
    for interface in plan:
        voltage = VCCIO[interface.bank]
        lines += [SUBRULE, f"# {interface.title}, bank {interface.bank} ({voltage:.1f} V)", SUBRULE]
        for item in interface.assignments:
            quoted = f'"{item.port}"'.ljust(width)
            lines.append(f'{"LOCATE COMP":<15}{quoted}SITE "{item.pad.ball}";')
        lines.append("")
        for item in interface.assignments:
            quoted = f'"{item.port}"'.ljust(width)
            lines.append(f"{'IOBUF PORT':<15}{quoted}{format_attributes(item.attributes)};")
        clocks = [item.port for item in interface.assignments if item.port in CLOCK_FREQUENCY]
        if clocks:
            lines.append("")
        for port in clocks:
            quoted = f'"{port}"'.ljust(width)
            lines.append(f"{'FREQUENCY PORT':<15}{quoted}{CLOCK_FREQUENCY[port]} MHZ;")
        lines.append("")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Specification fragment
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [border, line(header), border] + [line(row) for row in rows] + [border]


def heading(text, character):
    return [text, character * len(text), ""]


def frequency_text(value):
    if value.denominator == 1:
        return f"{value.numerator} MHz"
    return f"{float(value):.1f} MHz"


def write_doc(pads, plan, pll, section):
    out = [".. " + "=" * 76, ".. pinplan.rst", ".. Pin and bank plan", ".. " + "=" * 76,
           f".. Generated by {GENERATOR} from the Trellis I/O database. Edit the generator.", ""]
    out += heading(f"{section}. Pin and bank plan", "=")
    out += [
        f"Every port of figurehead_top is placed on an {DEVICE} ball in {PACKAGE} by",
        f"{GENERATOR}, which reads the Trellis I/O database and writes both",
        "constraints/figurehead.lpf and this section. The board fixes the branch sides,",
        "the HyperRAM bank and the bank voltages. The balls within each bank follow the",
        "rules of section " + f"{section}.3.", ""]

    used = {item.pad.ball for interface in plan for item in interface.assignments}
    used |= {item.partner.ball for interface in plan for item in interface.assignments if item.partner}
    balls = {}
    for pad in pads.values():
        balls.setdefault(pad.bank, []).append(pad.ball)
    idle = sorted(bank for bank in balls if bank not in VCCIO)
    idle_text = " and ".join(f"{bank} ({len(balls[bank])} balls)" for bank in idle)

    out += heading(f"{section}.1 Banks", "-")
    out += ["The banks in use, their supply and their balls in the package are listed in",
            "the following table. A ball not listed in section " + f"{section}.2 is left to the",
            "tools' default for an unused pad. Banks " + idle_text,
            "carry no project signal, and bank 8 keeps its configuration function.", ""]
    rows = []
    for bank in sorted(VCCIO):
        users = ", ".join(interface.title for interface in plan if interface.bank == bank)
        taken = sum(1 for ball in balls[bank] if ball in used)
        free = sorted(ball for ball in balls[bank] if ball not in used)
        rows.append((str(bank), BANK_SIDE[bank], f"{VCCIO[bank]:.1f} V", users, str(len(balls[bank])),
                     str(taken), str(len(free)) + (f" ({', '.join(free)})" if len(free) <= 4 else "")))
    out += rst_table(("Bank", "Side", "VCCIO", "Signals", "Balls", "Used", "Free"), rows) + [""]

    out += heading(f"{section}.2 Ball assignment", "-")
    out += ["The ball, bank, pad function and I/O settings of every port are listed in the",
            "following table. A differential port occupies two balls, and the complement",
            "ball is listed beside the true one. The pad function is the database's name",
            "for the ball, and a dash marks a plain I/O.", ""]
    rows = []
    for interface in plan:
        for item in interface.assignments:
            balls = item.pad.ball if item.partner is None else f"{item.pad.ball} / {item.partner.ball}"
            settings = format_attributes({key: value for key, value in item.attributes.items()
                                          if key != "IO_TYPE"})
            rows.append((item.port, item.direction, balls, str(item.pad.bank),
                         item.pad.function or "-", dqs_group(item.pad) or "-", item.attributes["IO_TYPE"],
                         settings or "-"))
    out += rst_table(("Port", "Dir", "Ball", "Bank", "Function", "DQS group", "Standard", "Settings"),
                     rows) + [""]

    out += heading(f"{section}.3 Placement rules", "-")
    out += [
        "The generator applies the following rules, and the checker in the same script",
        "rejects a constraint file that breaks any of them.", "",
        "* A branch clock is placed on the true ball of the bank's PCLKT_0 pair, so it",
        "  reaches the primary clock network without fabric routing. The four lanes use",
        "  the pairs nearest to it in the same DQS group. C/D pairs are preferred to",
        "  keep A/B pairs free, and pairs with a VREF or GPLL function are skipped.",
        "* The output link uses three A/B pairs of one DQS group in a side bank,",
        "  because true LVDS outputs exist only on the A pad of a side bank. The",
        "  forwarded clock takes the middle pair.",
        "* HyperRAM CK and CK# share the middle A/B pair of bank 4. RWDS and DQ take",
        "  the balls nearest to it, then CS# and RESET#. One ball of the bank is left.",
        "* The board reference clock is placed on the true ball of a GPLL input in a",
        "  3.3 V or 2.5 V bank, bank 0 first.",
        "* The QSPI clock is placed on PCLKT1_0, so a clock-network route stays",
        "  available, and the other controller signals use the plain balls nearest to it.",
        "* Every standard matches its bank's VCCIO, and no ball is used twice,",
        "  including the complement ball of a differential pair.", ""]

    out += heading(f"{section}.4 Differential ports", "-")
    out += [
        "A differential port exists at the top level only as its positive side",
        "(rxa_clk_p, rxa_data_p, rxb_clk_p, rxb_data_p, txo_clk_p and txo_data_p).",
        "The port is located on the true ball with IO_TYPE=LVDS, and nextpnr-ecp5",
        "configures the complement pad itself. The negative names exist only on the",
        "board. A top level that also declares the _n ports goes wrong in three ways:",
        "nextpnr-ecp5 stops with \"cannot place differential IO at location PIOB\" when",
        "the _n port is located with IO_TYPE=LVDS, stops with \"unconstrained in LPF\"",
        "when it is not located, and silently programs the complement pad as a second",
        "single-ended buffer when it is located with a single-ended standard.", "",
        "The LVDS inputs use the on-die 100 ohm differential termination",
        "(DIFFRESISTOR=100), so the board must not fit its own termination. The",
        "HyperRAM clock is not an LVDS port. hr_ck_p and hr_ck_n are two LVCMOS18",
        "outputs driven in opposite phase by the RTL.", ""]

    out += heading(f"{section}.5 Clock inputs", "-")
    out += ["The three input clocks and their constraints are listed in the following",
            "table. The routes were read from a test design routed by nextpnr-ecp5, and",
            "none of them passes through fabric routing.", ""]
    clock_rows = []
    routes = {"ref_clk": "REFCLK input of the upper-left PLL",
              "rxa_clk_p": "primary clock network", "rxb_clk_p": "primary clock network"}
    for interface in plan:
        for item in interface.assignments:
            if item.port in CLOCK_FREQUENCY:
                clock_rows.append((item.port, item.pad.ball, item.pad.function,
                                   f"{CLOCK_FREQUENCY[item.port]} MHz", routes[item.port]))
    out += rst_table(("Port", "Ball", "Function", "FREQUENCY PORT", "Route"), clock_rows) + [""]

    out += heading(f"{section}.6 PLL", "-")
    out += [
        f"One EHXPLLL makes every internal clock from the {PLL_REFERENCE} MHz reference with",
        f"the VCO at {PLL_VCO} MHz. The feedback is taken from CLKOP (FEEDBK_PATH=\"CLKOP\",",
        "CLKFB driven by clk_sys), and nextpnr-ecp5 derives the output constraints from",
        "the parameters. The parameter set is given in the following table.", ""]
    rows = [("CLKI_DIV", str(pll["CLKI_DIV"])), ("CLKFB_DIV", str(pll["CLKFB_DIV"])),
            ("FEEDBK_PATH", '"CLKOP"')]
    for output in pll["outputs"]:
        rows += [(f"{output['port']}_ENABLE", '"ENABLED"' if output["enabled"] else '"DISABLED"'),
                 (f"{output['port']}_DIV", str(output["divider"])),
                 (f"{output['port']}_CPHASE", str(output["cphase"])),
                 (f"{output['port']}_FPHASE", str(output["fphase"]))]
    rows += [("OUTDIVIDER_MUXA to MUXD", '"DIVA" to "DIVD"'),
             ("PLLRST_ENA, INTFB_WAKE", '"DISABLED"'),
             ("STDBY_ENABLE, DPHASE_SOURCE", '"DISABLED"')]
    out += rst_table(("Parameter", "Value"), rows) + [""]
    out += ["The outputs are listed in the following table. CPHASE counts VCO cycles from",
            "DIV - 1, which is zero degrees, and FPHASE adds eighths of a VCO cycle.", ""]
    rows = []
    for output in pll["outputs"]:
        rows.append((output["port"], output["clock"], str(output["divider"]),
                     frequency_text(output["frequency"]), f"{output['phase']}°"))
    out += rst_table(("Output", "Clock", "DIV", "Frequency", "Phase"), rows) + [""]
    out += ["The loop filter attributes below must be set on the instance. They are not",
            "derived from the open database, and they are the values that the Trellis",
            "ecppll tool emits for every configuration. If they are left off, nextpnr-ecp5",
            "programs ICP_CURRENT and LPF_RESISTOR as zero, which leaves the loop filter",
            "unset. Their effect on lock and jitter has not been measured.", ""]
    out += rst_table(("Attribute", "Value"), [(name, f'"{value}"') for name, value in PLL_LOOP_ATTRIBUTES])
    out += [""]
    out += ["CLKOS3 is a disabled spare at 75 MHz, the next faster clk_dec candidate.",
            "The FREQUENCY_PIN attributes on the instance repeat the reference and the",
            "enabled outputs in MHz, and the netlist check compares them with the table",
            "above to within 1 kHz. nextpnr-ecp5 places the PLL in the upper-left",
            "corner next to its reference input.", "",
            "Note that nextpnr-ecp5 does not model PLL phase. It reports clk_sys to",
            "clk_sys90 paths as a cross-domain delay and checks them against no",
            "requirement, so such paths are budgeted by hand against the 2.5 ns offset.", ""]

    out += heading(f"{section}.7 Database checks and tool limits", "-")
    out += ["The I/O database supports every bank choice of section " + f"{section}.1. Bank 0 holds",
            "a GPLL input (A2, ULC_GPLL1T_IN), bank 4 has 14 balls and no clock-capable",
            "pad, and both PCLK pairs of banks 2 and 7 lie in DQS group 41. The following",
            "limits of the open flow apply.", "",
            "* DRIVE can be set only on 3.3 V pads, so the LVCMOS18 HyperRAM pins keep",
            "  the default drive strength and only their slew rate is set.",
            "* nextpnr-ecp5 accepts an LVDS output on a C pad or in a top or bottom bank,",
            "  and only ecppack rejects it. The checker enforces the A-pad rule itself.",
            "* nextpnr-ecp5 ignores an LPF line whose port is not in the design, and it",
            "  accepts a PLL without loop filter attributes. The netlist check of the",
            "  same script therefore compares the synthesized top-level ports with the",
            "  constraint file, and the EHXPLLL instance with the tables of section " + f"{section}.6.", ""]
    return "\n".join(out)


# ----------------------------------------------------------------------------
# Checker
# ----------------------------------------------------------------------------

def parse_lpf(text):
    locations, attributes, frequencies, errors = {}, {}, {}, []
    statement = ""
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].split("//", 1)[0].strip()
        if not line:
            continue
        statement += " " + line
        while ";" in statement:
            command, statement = statement.split(";", 1)
            words = command.split()
            if len(words) == 5 and words[:2] == ["LOCATE", "COMP"] and words[3] == "SITE":
                locations[words[2].strip('"')] = words[4].strip('"')
            elif len(words) >= 4 and words[:2] == ["IOBUF", "PORT"]:
                port = words[2].strip('"')
                for setting in words[3:]:
                    if "=" not in setting:
                        errors.append(f"line {number}: bad IOBUF setting '{setting}'")
                        continue
                    key, value = setting.split("=", 1)
                    attributes.setdefault(port, {})[key] = value
            elif len(words) == 5 and words[:2] == ["FREQUENCY", "PORT"] and words[4].upper() == "MHZ":
                frequencies[words[2].strip('"')] = float(words[3])
            else:
                errors.append(f"line {number}: unparsed statement '{command.strip()}'")
    if statement.strip():
        errors.append("file ends inside a statement")
    return locations, attributes, frequencies, errors


def expected_ports(plan):
    return {item.port: (item.direction, interface.bank)
            for interface in plan for item in interface.assignments}


def check_lpf(text, pads, plan):
    locations, attributes, frequencies, errors = parse_lpf(text)
    expected = expected_ports(plan)
    balls = {}

    for port in sorted(set(locations) | set(attributes) | set(expected)):
        if port not in expected:
            errors.append(f"{port}: not a top-level port of the plan")
            continue
        direction, bank = expected[port]
        ball = locations.get(port)
        settings = attributes.get(port, {})
        if ball is None:
            errors.append(f"{port}: no LOCATE")
            continue
        pad = pads.get(ball)
        if pad is None:
            errors.append(f"{port}: ball {ball} is not in {PACKAGE}")
            continue
        balls.setdefault(ball, []).append(port)

        standard = settings.get("IO_TYPE")
        if standard is None:
            errors.append(f"{port}: no IO_TYPE")
        for key, value in settings.items():
            if key not in ATTRIBUTE_VALUES or value not in ATTRIBUTE_VALUES[key]:
                errors.append(f"{port}: unsupported setting {key}={value}")
        if port != "ref_clk" and pad.bank != bank:
            errors.append(f"{port}: ball {ball} is in bank {pad.bank}, the plan needs bank {bank}")
        if pad.bank not in VCCIO:
            errors.append(f"{port}: bank {pad.bank} has no assigned VCCIO")
        elif standard in STANDARD_VOLTAGE and STANDARD_VOLTAGE[standard] != VCCIO[pad.bank]:
            errors.append(f"{port}: {standard} in bank {pad.bank} at {VCCIO[pad.bank]:.1f} V")
        if "DRIVE" in settings and standard != "LVCMOS33":
            errors.append(f"{port}: DRIVE is only honoured on LVCMOS33")
        if direction == "in" and ({"DRIVE", "SLEWRATE", "OPENDRAIN"} & set(settings)):
            errors.append(f"{port}: output setting on an input")

        if standard == "LVDS":
            partner = complement(pads, pad)
            if partner is None:
                errors.append(f"{port}: ball {ball} is not the true ball of a bonded pair")
            else:
                balls.setdefault(partner.ball, []).append(port + " (complement)")
            if direction == "out" and (pad.pio != "A" or pad.bank not in SIDE_BANKS):
                errors.append(f"{port}: true LVDS output needs an A pad in banks 2, 3, 6 or 7")
            if "DIFFRESISTOR" in settings and direction != "in":
                errors.append(f"{port}: DIFFRESISTOR on an output")
        elif "DIFFRESISTOR" in settings:
            errors.append(f"{port}: DIFFRESISTOR on a single-ended port")

    for ball, users in sorted(balls.items()):
        if len(users) > 1:
            errors.append(f"ball {ball} used by {', '.join(users)}")

    # Clock pins
    for port, prefix in (("rxa_clk_p", "PCLKT7_"), ("rxb_clk_p", "PCLKT2_")):
        pad = pads.get(locations.get(port, ""))
        if pad is not None and not pad.function.startswith(prefix):
            errors.append(f"{port}: ball {pad.ball} is not a {prefix}x clock pin")
        if pad is not None:
            for lane in range(4):
                lane_pad = pads.get(locations.get(f"{port[:3]}_data_p[{lane}]", ""))
                if lane_pad is not None and dqs_group(lane_pad) != dqs_group(pad):
                    errors.append(f"{port[:3]}_data_p[{lane}]: outside the clock's DQS group {dqs_group(pad)}")
    pad = pads.get(locations.get("ref_clk", ""))
    if pad is not None and not is_reference_input(pad):
        errors.append(f"ref_clk: ball {pad.ball} is not a GPLL reference input")

    positive, negative = pads.get(locations.get("hr_ck_p", "")), pads.get(locations.get("hr_ck_n", ""))
    if positive is not None and negative is not None and complement(pads, positive) != negative:
        errors.append("hr_ck_p and hr_ck_n are not the two balls of one pair")

    for port, frequency in CLOCK_FREQUENCY.items():
        if frequencies.get(port) != frequency:
            errors.append(f"{port}: FREQUENCY PORT must be {frequency} MHZ, found {frequencies.get(port)}")
    for port in frequencies:
        if port not in CLOCK_FREQUENCY:
            errors.append(f"{port}: FREQUENCY PORT on a port that is not an input clock")
    return errors


def top_module(data, path):
    tops = [module for module in data.get("modules", {}).values()
            if int(str(module.get("attributes", {}).get("top", "0")), 2) == 1]
    if len(tops) != 1:
        raise PlanError(f"{path}: expected one top module, found {len(tops)}")
    return tops[0]


def netlist_ports(module):
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        direction = {"input": "in", "output": "out", "inout": "inout"}[port["direction"]]
        if width == 1 and "offset" not in port:
            ports[name] = direction
            continue
        offset = port.get("offset", 0)
        for index in range(width):
            bit = offset + (width - 1 - index if port.get("upto") else index)
            ports[f"{name}[{bit}]"] = direction
    return ports


def netlist_value(value):
    # Yosys writes integers as 32-bit binary strings and pads binary-looking
    # strings with a trailing space to tell them apart.
    if re.fullmatch(r"[01]{32}", value):
        return str(int(value, 2))
    return value.strip()


def expected_pll(pll):
    expected = {"CLKI_DIV": str(pll["CLKI_DIV"]), "CLKFB_DIV": str(pll["CLKFB_DIV"]), "FEEDBK_PATH": "CLKOP"}
    for output in pll["outputs"]:
        port = output["port"]
        if output["enabled"]:
            expected[f"{port}_ENABLE"] = "ENABLED"
        expected[f"{port}_DIV"] = str(output["divider"])
        expected[f"{port}_CPHASE"] = str(output["cphase"])
        expected[f"{port}_FPHASE"] = str(output["fphase"])
    return expected


# FREQUENCY_PIN attributes in MHz, for the reference and every enabled output
def expected_frequencies(pll):
    expected = {"FREQUENCY_PIN_CLKI": PLL_REFERENCE}
    for output in pll["outputs"]:
        if output["enabled"]:
            expected[f"FREQUENCY_PIN_{output['port']}"] = output["frequency"]
    return expected


def check_plls(data, pll):
    errors, count = [], 0
    for module_name, module in data.get("modules", {}).items():
        for cell_name, cell in module.get("cells", {}).items():
            if cell.get("type") != "EHXPLLL":
                continue
            count += 1
            where = f"{module_name}.{cell_name}"
            parameters = {key: netlist_value(value) for key, value in cell.get("parameters", {}).items()}
            attributes = {key: netlist_value(value) for key, value in cell.get("attributes", {}).items()}
            for key, value in expected_pll(pll).items():
                if parameters.get(key) != value:
                    errors.append(f"{where}: {key} is {parameters.get(key)}, the PLL plan needs {value}")
            for key, value in PLL_LOOP_ATTRIBUTES:
                if attributes.get(key) != value:
                    errors.append(f"{where}: attribute {key} is {attributes.get(key)}, needs {value}")
            for key, value in expected_frequencies(pll).items():
                stated = attributes.get(key)
                try:
                    wrong = stated is None or abs(float(stated) - float(value)) > 0.001
                except ValueError:
                    wrong = True
                if wrong:
                    errors.append(f"{where}: attribute {key} is {stated}, the PLL plan gives {float(value):.6f}")
    if count != 1:
        errors.append(f"expected one EHXPLLL in the netlist, found {count}")
    return errors


def check_netlist(path, text, pll):
    data = json.loads(path.read_text())
    locations, attributes, _, errors = parse_lpf(text)
    ports = netlist_ports(top_module(data, path))
    for port, direction in sorted(ports.items()):
        if port not in locations:
            errors.append(f"{port}: top-level port without LOCATE")
        if "IO_TYPE" not in attributes.get(port, {}):
            errors.append(f"{port}: top-level port without IO_TYPE")
    for port in sorted(set(locations) | set(attributes)):
        if port not in ports:
            errors.append(f"{port}: constrained but not a top-level port, nextpnr would ignore it")
    return errors + check_plls(data, pll)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Pin and bank plan of figurehead-ldpc.")
    parser.add_argument("command", choices=["generate", "check", "netlist"])
    parser.add_argument("--database", type=pathlib.Path, default=DATABASE)
    parser.add_argument("--lpf", type=pathlib.Path, default=LPF_PATH)
    parser.add_argument("--doc", type=pathlib.Path, default=DOC_PATH)
    parser.add_argument("--netlist", type=pathlib.Path, help="yosys JSON netlist of figurehead_top")
    parser.add_argument("--section", default="13", help="section number in the specification")
    arguments = parser.parse_args()

    try:
        pads = load_pads(arguments.database)
        plan = build_plan(pads)
        pll = pll_parameters()
        lpf_text = write_lpf(plan)
        doc_text = write_doc(pads, plan, pll, arguments.section)

        if arguments.command == "generate":
            errors = check_lpf(lpf_text, pads, plan)
            if errors:
                raise PlanError("generated plan breaks its own rules:\n  " + "\n  ".join(errors))
            arguments.lpf.parent.mkdir(parents=True, exist_ok=True)
            arguments.doc.parent.mkdir(parents=True, exist_ok=True)
            arguments.lpf.write_text(lpf_text)
            arguments.doc.write_text(doc_text)
            print(f"wrote {arguments.lpf} and {arguments.doc}")
            return 0

        if not arguments.lpf.is_file():
            raise PlanError(f"constraint file not found: {arguments.lpf}")
        text = arguments.lpf.read_text()
        if arguments.command == "netlist":
            if arguments.netlist is None or not arguments.netlist.is_file():
                raise PlanError("the netlist check needs --netlist with a yosys JSON file")
            errors = check_netlist(arguments.netlist, text, pll)
        else:
            errors = check_lpf(text, pads, plan)
            if arguments.lpf.resolve() == LPF_PATH.resolve() and text != lpf_text:
                errors.append(f"{arguments.lpf} differs from the generator output")
            if arguments.doc.resolve() == DOC_PATH.resolve():
                if not arguments.doc.is_file() or arguments.doc.read_text() != doc_text:
                    errors.append(f"{arguments.doc} differs from the generator output")
    except (PlanError, OSError, ValueError, KeyError) as error:
        print(f"pinplan: FAIL: {error}", file=sys.stderr)
        return 1

    for error in errors:
        print(f"pinplan: {error}", file=sys.stderr)
    if errors:
        print(f"pinplan: FAIL: {len(errors)} error(s)", file=sys.stderr)
        return 1
    checked = arguments.netlist if arguments.command == "netlist" else arguments.lpf
    print(f"pinplan: PASS: {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
