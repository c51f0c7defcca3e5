#!/usr/bin/env python3
# Clock gates to flop enables in a flat RTLIL netlist

import argparse
import re
import sys

GATE = "\\ICGx1_ASAP7_75t_L"


def fail(message):
    print(f"ungate_clocks: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source", help="flat RTLIL from 'write_rtlil'")
parser.add_argument("target", help="RTLIL to write")
parser.add_argument("--clock", default="\\clk", help="the clock net of the design")
arguments = parser.parse_args()

lines = open(arguments.source).read().split("\n")

# Find every cell with its attribute lines
cells = []
first_attribute = None
for number, text in enumerate(lines):
    if text.startswith("  attribute "):
        if first_attribute is None:
            first_attribute = number
        continue
    match = re.match(r"^  cell (\S+) (\S+)$", text)
    if match:
        end = number
        while lines[end] != "  end":
            end += 1
        start = number if first_attribute is None else first_attribute
        cells.append({"type": match.group(1), "name": match.group(2), "start": start, "head": number, "end": end})
    first_attribute = None

modules = [number for number, text in enumerate(lines) if text.startswith("module ")]
boxes = [number for number in modules if "attribute \\blackbox 1" in lines[max(0, number - 3):number]]
if len(modules) - len(boxes) != 1:
    fail("the netlist must hold one flat module beside the boxes")


def connections(cell):
    found = {}
    for text in "\n".join(lines[cell["head"] + 1:cell["end"]]).split("\n"):
        match = re.match(r"^    connect \\(\S+) (.+)$", text)
        if match:
            found[match.group(1)] = match.group(2)
    return found


# Collect the gates
# Each gate's test enable must be tied to 0, so that its enable alone decides.
gates = {}
for cell in cells:
    if cell["type"] != GATE:
        continue
    pins = connections(cell)
    if pins.get("SE") != "1'0":
        fail(f"{cell['name']} has test enable {pins.get('SE')}, not 0")
    if pins.get("CLK") != arguments.clock:
        fail(f"{cell['name']} is clocked by {pins.get('CLK')}, not {arguments.clock}")
    gates[pins["GCLK"]] = pins["ENA"]

# Move the gated flops to the clock
# The kit's ICG latches its enable while the clock is low, so a flop on the
# gated clock loads at a rising edge of clk exactly when the enable was high
# in the cycle before it. Each such $dff becomes a $dffe on clk with that
# enable, and the gates are dropped, so that a proof needs one clock and no
# latches.
dropped = set()
moved = 0
for cell in cells:
    pins = connections(cell)
    if cell["type"] == GATE:
        dropped.update(range(cell["start"], cell["end"] + 1))
        continue
    for pin, signal in pins.items():
        if signal in gates and not (cell["type"] == "$dff" and pin == "CLK"):
            fail(f"{cell['name']} ({cell['type']}) takes the gated clock {signal} at {pin}")
    if cell["type"] == "$dff" and pins["CLK"] in gates:
        lines[cell["head"]] = f"  cell $dffe {cell['name']}"
        for number in range(cell["head"] + 1, cell["end"]):
            if lines[number].startswith("    parameter \\CLK_POLARITY "):
                lines[number] += "\n    parameter \\EN_POLARITY 1"
            if lines[number].startswith("    connect \\CLK "):
                lines[number] = f"    connect \\CLK {arguments.clock}\n    connect \\EN {gates[pins['CLK']]}"
        moved += 1

# Check that every flop is now on the clock
for cell in cells:
    if cell["type"] in ("$dlatch", "$adff", "$adffe", "$dffsr", "$dffsre", "$aldff", "$aldffe"):
        fail(f"{cell['name']} is a {cell['type']}, which the proof does not model")
    if re.match(r"^\$\w*ff\w*$", cell["type"]):
        clock = connections(cell).get("CLK")
        if clock != arguments.clock:
            fail(f"{cell['name']} is clocked by {clock}, not {arguments.clock}")
for text in lines:
    if text.startswith("  connect ") and any(signal in text.split() for signal in gates):
        fail(f"a gated clock is joined to another net: {text.strip()}")

kept = [text for number, text in enumerate(lines) if number not in dropped]
open(arguments.target, "w").write("\n".join(kept))
print(f"ungate_clocks: {len(gates)} clock gates dropped, {moved} flops given their enables")
