# Hand-off view read-back

import argparse
import glob
import gzip
import math
import os
import re
import shlex
import struct
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Ten picoseconds sits well under the 25 ps that a driving cell adds to every
# input arc, and above the few picoseconds by which the model's load tables
# and its lumped output net depart from the extracted net.
TOLERANCE_PS = 10.0

# Both sides are timed with the load that sign-off puts on every port, set
# before the first timing update, because OpenSTA keeps a net's reduced
# parasitics once it has timed them.
OUTPUT_LOAD_FF = 4.0

DESIGN = "jaconet_eq"
VIEWS = ["jaconet_eq.gds", "jaconet_eq.lef", "jaconet_eq.v", "jaconet_eq_func.sdc", "jaconet_eq_shift.sdc",
         "jaconet_eq.spef", "jaconet_eq_slow.lib", "jaconet_eq_fast.lib"]
# Each mode's constraints hold scan_en at this value
MODE_SCAN_EN = {"func": "0", "shift": "1"}
CORNERS = ["slow", "fast"]
CORNER_LIBRARY = {"slow": "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "fast": "asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib"}
SIGNAL_LAYERS = ["M%d" % layer for layer in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_PG_TYPES = {"VDD": "primary_power", "VSS": "primary_ground"}
SOUTH_PORTS = ("clk", "rst_n", "scan_en", "scan_in", "scan_out")
KNOWN_WARNINGS = [re.compile(r"\[WARNING ORD-2011\] LEF master (TAPCELL|FILLER|DECAP)\S* has no liberty cell")]
# The route session reads no Liberty, so the global router has no timing.
# A pin whose own wire lies in its cut-out has more than one polygon, and
# OpenROAD's pin access then warns once for each planar access point that it
# tries (DRT-6000) and takes that end point from the first polygon; the
# route's own figures (every net routed, no violation) judge the outcome.
ROUTE_WARNINGS = [re.compile(r"\[WARNING ORD-2011\] LEF master \S+ has no liberty cell"),
                  re.compile(r"\[WARNING GRT-0300\] Timing is not available"),
                  re.compile(r"\[WARNING DRT-6000\] Macro pin has more than 1 polygon")]
EDGE_EPSILON = 0.0005
# Shapes of the layout are held to the abstract this far round each pin
PIN_REACH = 0.3
LEF_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "CLASS", "FOREIGN",
                "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT",
                "OBS", "END", "PROPERTY"}

parser = argparse.ArgumentParser()
parser.add_argument("views", help="folder that 'make -f Makefile.flow flow-views' wrote")
parser.add_argument("--work", default="build/views_check", help="scratch folder for the sessions")
parser.add_argument("--threads", type=int, default=4, help="threads for all sessions together")
parser.add_argument("--die", default="flow/die.mk", help="file with the die's DIE_AREA")
parser.add_argument("--layout", help="DEF of the layout that the views were written from")
parser.add_argument("--tech-lef", help="technology LEF of the kit")
parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="arc tolerance in ps")
args = parser.parse_args()

failures = []
notes = []


def say(text):
    print(f"check_views: {text}", flush=True)


def fail(text):
    failures.append(text)
    say(f"FAIL {text}")


def stop(text):
    fail(text)
    finish()


def finish():
    say("summary")
    for text in notes:
        print(f"  note: {text}")
    for text in failures:
        print(f"  fail: {text}")
    print("VIEWS PASS" if not failures else f"VIEWS FAIL ({len(failures)} failures)")
    sys.exit(0 if not failures else 1)


def expand_bus(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def north_order():
    order = [f"s_axis_tdata[{bit}]" for bit in range(128)]
    order += ["s_axis_tuser", "s_axis_tlast", "s_axis_tvalid", "s_axis_tready"]
    order += [f"m_axis_tdata[{bit}]" for bit in range(192)]
    order += ["m_axis_tuser", "m_axis_tlast", "m_axis_tvalid"]
    return order


def base_name(port):
    return port.split("[")[0]


# Check that every view is there
say(f"reading the views in {args.views}")
for view in VIEWS:
    path = os.path.join(args.views, view)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{view} missing or empty")
if failures:
    finish()
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)

die_match = None
try:
    with open(args.die) as die_file:
        die_match = re.search(r"DIE_AREA\s*=\s*([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", die_file.read())
except OSError as error:
    stop(f"die file {args.die} unreadable: {error}")
if not die_match:
    stop(f"no DIE_AREA in {args.die}")
die_x0, die_y0, die_x1, die_y1 = (float(value) for value in die_match.groups())
die_width = die_x1 - die_x0
die_height = die_y1 - die_y0

# Read the netlist's ports
say("reading the netlist's ports")
ports = {}
with open(os.path.join(args.views, "jaconet_eq.v")) as netlist:
    in_module = False
    for line in netlist:
        if line.startswith(f"module {DESIGN} "):
            in_module = True
            continue
        if not in_module:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
        if match:
            direction, msb, lsb, name = match.groups()
            for bit in expand_bus(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
        elif re.match(r"\s*(wire|\w+\s+\S+\s*\()", line):
            break
if not ports:
    stop(f"no ports of module {DESIGN} in jaconet_eq.v")
say(f"netlist: {len(ports)} port bits, {sum(1 for d in ports.values() if d == 'input')} in, "
    f"{sum(1 for d in ports.values() if d == 'output')} out")

# Find the GDS top cell
say("reading the GDS's structures")
names = set()
referenced = set()
filled = set()
current = None
ended = False
with open(os.path.join(args.views, "jaconet_eq.gds"), "rb") as gds:
    head = gds.read(4)
    if len(head) < 4 or head[2] != 0x00:
        fail("jaconet_eq.gds does not start with a GDSII HEADER record")
    else:
        gds.seek(0)
        while True:
            header = gds.read(4)
            if len(header) < 4:
                break
            length, record_type = struct.unpack(">HB", header[:3])
            if length < 4:
                break
            body = gds.read(length - 4)
            if record_type == 0x06:
                current = body.rstrip(b"\0").decode("ascii", "replace")
                names.add(current)
            elif record_type in (0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D) and current:
                filled.add(current)
            elif record_type == 0x07:
                current = None
            elif record_type == 0x12:
                referenced.add(body.rstrip(b"\0").decode("ascii", "replace"))
            elif record_type == 0x04:
                ended = True
                break
        tops = sorted(names - referenced)
        undefined = sorted(referenced - names)
        if undefined:
            notes.append(f"the GDS places {len(undefined)} structures that it does not define ({undefined[:6]}), "
                         f"which the chip's GDS merge must supply")
        empty = sorted(name for name in names - filled if name in referenced)
        if empty:
            notes.append(f"the GDS places {len(empty)} empty structures ({empty[:6]}), "
                         f"which the chip's GDS merge must supply")
        if not ended:
            fail("jaconet_eq.gds has no ENDLIB record (truncated)")
        if tops != [DESIGN]:
            fail(f"jaconet_eq.gds top cells {tops}, expected [{DESIGN}]")
        else:
            say(f"GDS: top cell {DESIGN}, {len(names)} structures")

# Read the abstract LEF
say("reading the abstract LEF")
macro = None
pins = {}
obstructions = {}
with open(os.path.join(args.views, "jaconet_eq.lef")) as lef:
    section = None
    pin = None
    layer = None
    for number, raw in enumerate(lef, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        if key not in LEF_KEYWORDS and not key.startswith("ANTENNA"):
            stop(f"jaconet_eq.lef line {number}: keyword {key} not read by this check")
        if key == "MACRO":
            macro = {"name": words[1]}
            section = "macro"
        elif macro is None:
            continue
        elif key in ("ORIGIN", "FOREIGN") and section == "macro" and \
                [float(value) for value in words[-3:-1]] != [0.0, 0.0]:
            stop(f"jaconet_eq.lef line {number}: {key} other than 0 0")
        elif key == "SIZE" and section == "macro":
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "CLASS" and section == "macro":
            macro["class"] = words[1]
        elif key == "PIN":
            pin = {"name": words[1], "shapes": [], "direction": None, "use": None}
            pins[words[1]] = pin
            section = "pin"
        elif key == "END" and section == "pin" and len(words) > 1 and pin and words[1] == pin["name"]:
            section = "macro"
            pin = None
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif key == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif key == "USE" and section == "pin":
            pin["use"] = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                stop(f"jaconet_eq.lef line {number}: unparsed RECT")
            if section == "pin":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif key == "END" and len(words) > 1 and words[1] == DESIGN:
            break

if not macro or macro.get("name") != DESIGN:
    stop(f"jaconet_eq.lef has no MACRO {DESIGN}")
if macro.get("class") != "BLOCK":
    fail(f"LEF class {macro.get('class')}, expected BLOCK")
width, height = macro.get("size", (0.0, 0.0))
if abs(width - die_width) > EDGE_EPSILON or abs(height - die_height) > EDGE_EPSILON:
    fail(f"LEF outline {width} x {height} um, die {die_width:.3f} x {die_height:.3f} um")
else:
    say(f"LEF: outline {width} x {height} um equals the die")


def overlaps(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > EDGE_EPSILON and \
        min(first[3], second[3]) - max(first[1], second[1]) > EDGE_EPSILON


def edge_of(box):
    sides = []
    if box[3] >= height - EDGE_EPSILON:
        sides.append("north")
    if box[1] <= EDGE_EPSILON:
        sides.append("south")
    if box[0] <= EDGE_EPSILON:
        sides.append("west")
    if box[2] >= width - EDGE_EPSILON:
        sides.append("east")
    return sides


# Check the signal pins
signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLY_PINS}
for name in sorted(set(ports) - set(signal_pins)):
    fail(f"LEF has no pin {name}")
for name in sorted(set(signal_pins) - set(ports)):
    fail(f"LEF pin {name} is no port of the netlist")
covered = []
north_x = {}
for name, pin in sorted(signal_pins.items()):
    if name not in ports:
        continue
    if pin["direction"] != ports[name].upper():
        fail(f"LEF pin {name} direction {pin['direction']}, netlist {ports[name]}")
    if not pin["shapes"]:
        fail(f"LEF pin {name} has no shape")
        continue
    layers = sorted({layer for layer, _ in pin["shapes"]})
    if any(layer not in SIGNAL_LAYERS for layer in layers):
        fail(f"LEF pin {name} on {layers}, outside the signal layers M1 to M7")
    expected = "south" if base_name(name) in SOUTH_PORTS else "north"
    sides = sorted({side for _, box in pin["shapes"] for side in edge_of(box)})
    if sides != [expected]:
        fail(f"LEF pin {name} on edge {sides or 'none'}, expected {expected}")
    elif expected == "north":
        north_x[name] = min(box[0] for _, box in pin["shapes"] if edge_of(box))
    for layer, box in pin["shapes"]:
        if any(overlaps(box, blocked) for blocked in obstructions.get(layer, [])):
            covered.append(name)
            break
order = north_order()
placed = [name for name in sorted(north_x, key=north_x.get)]
if placed != [name for name in order if name in north_x]:
    first = next(index for index, (a, b) in enumerate(zip(placed, [n for n in order if n in north_x])) if a != b)
    fail(f"LEF north pins out of the fabric's order from {placed[first]}")
pin_layers = sorted({layer for pin in signal_pins.values() for layer, _ in pin["shapes"]})
say(f"LEF: {len(signal_pins)} signal pins on {pin_layers}, {len(north_x)} north in the fabric's order")
if pins.get("clk", {}).get("use") != "CLOCK":
    notes.append(f"LEF pin clk has USE {pins.get('clk', {}).get('use')}, not CLOCK")

# Check the M9 straps as supply pins
for name, use in SUPPLY_PINS.items():
    pin = pins.get(name)
    if not pin:
        fail(f"LEF has no supply pin {name}")
        continue
    if pin["use"] != use:
        fail(f"LEF pin {name} has USE {pin['use']}, expected {use}")
    boxes = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
    others = sorted({layer for layer, _ in pin["shapes"] if layer != SUPPLY_LAYER})
    if others:
        fail(f"LEF supply pin {name} has shapes on {others} as well as {SUPPLY_LAYER}")
    straps = [box for box in boxes
              if (box[1] <= EDGE_EPSILON and box[3] >= height - EDGE_EPSILON)
              or (box[0] <= EDGE_EPSILON and box[2] >= width - EDGE_EPSILON)]
    if not straps:
        fail(f"LEF supply pin {name} has no {SUPPLY_LAYER} strap across the die")
        continue
    upright = [box for box in straps if box[1] <= EDGE_EPSILON and box[3] >= height - EDGE_EPSILON]
    strap_width = sorted({round(min(box[2] - box[0], box[3] - box[1]), 3) for box in straps})
    centres = sorted((box[0] + box[2]) / 2 for box in upright)
    pitch = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
    say(f"LEF: {name} has {len(straps)} {SUPPLY_LAYER} straps across the die, width {strap_width} um, "
        f"pitch {pitch} um")
    for box in straps:
        if any(overlaps(box, blocked) for blocked in obstructions.get(SUPPLY_LAYER, [])):
            covered.append(name)
            break

# Check the obstructions
if not obstructions:
    fail("LEF has no obstructions")
else:
    missing = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if missing:
        fail(f"LEF has no obstruction on {missing}")
    say(f"LEF: obstructions on {sorted(obstructions)}")
covered_supply = [name for name in covered if name in SUPPLY_PINS]
if covered_supply:
    fail(f"LEF obstructions cover the supply pins {covered_supply} on {SUPPLY_LAYER}")
covered_signal = [name for name in covered if name not in SUPPLY_PINS]
if covered_signal:
    fail(f"LEF obstructions lie over {len(covered_signal)} signal pins on their own layer "
         f"(first {covered_signal[:3]}), which have no cut-out")


# Read the technology's layers and vias
def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    section = None
    quoted = False
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#")[0]
            if quoted or line.count('"') % 2:
                quoted = quoted != (line.count('"') % 2 == 1)
                continue
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if section is None and words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                section = (words[0], words[1])
                if words[0] == "LAYER":
                    layers[words[1]] = {}
                    order.append(words[1])
                elif words[0] == "VIA":
                    vias[words[1]] = []
                    via_layer = None
            elif section is None and words[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                section = (words[0], words[0])
            elif words[0] == "END" and section and len(words) > 1 and words[1] == section[1]:
                section = None
            elif section and section[0] == "LAYER" and words[0] in ("TYPE", "WIDTH", "SPACING"):
                layers[section[1]].setdefault(words[0].lower(), words[1])
            elif section and section[0] == "VIA" and words[0] == "LAYER":
                via_layer = words[1]
            elif section and section[0] == "VIA" and words[0] == "RECT":
                vias[section[1]].append((via_layer, tuple(float(value) for value in words[1:5])))
    return layers, order, vias


def def_tokens(text):
    return re.findall(r"[()]|;|[^\s();]+", text)


def def_statements(lines):
    """Statements of a DEF section, one list of tokens each."""
    tokens = []
    for line in lines:
        tokens.extend(def_tokens(line))
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []


# Read the layout's shapes on the pin layer from its DEF
# Regular wires end half their width past each point and special wires at
# the point, unless the point gives its own extension.
def read_def_shapes(path, pin_layer, tech_layers, tech_order, tech_vias, keep):
    sections = {}
    units = None
    current = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                                  "NETS") and len(words) >= 2:
                    current = words[0]
                    sections[current] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)
    if units is None:
        raise ValueError("no UNITS DISTANCE")
    for name in ("VIAS", "PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
        if name not in sections:
            raise ValueError(f"no {name} section")
    metals = [layer for layer in tech_order if tech_layers[layer].get("type") == "ROUTING"]
    width_of = {layer: float(tech_layers[layer]["width"]) for layer in metals if "width" in tech_layers[layer]}

    # Vias of the technology and of the layout
    vias = {name: [(layer, box) for layer, box in boxes] for name, boxes in tech_vias.items()}
    for tokens in def_statements(sections["VIAS"]):
        name = tokens[1]
        boxes = []
        params = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                x0, y0, x1, y1 = (float(tokens[i]) / units for i in (index + 4, index + 5, index + 8, index + 9))
                boxes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
                index += 11
            elif tokens[index] == "+" and tokens[index + 1] == "POLYGON":
                raise ValueError(f"via {name} has a POLYGON, which this check does not read")
            elif tokens[index] == "+":
                key = tokens[index + 1]
                end = index + 2
                while end < len(tokens) and tokens[end] not in ("+", ";"):
                    end += 1
                params[key] = tokens[index + 2:end]
                index = end
            else:
                index += 1
        if "VIARULE" in params:
            cut_x, cut_y = (float(v) / units for v in params["CUTSIZE"])
            space_x, space_y = (float(v) / units for v in params["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (float(v) / units for v in params["ENCLOSURE"])
            rows, columns = (int(v) for v in params.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (float(v) / units for v in params.get("ORIGIN", ["0", "0"]))
            offsets = [float(v) / units for v in params.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = params["LAYERS"]
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                    (top, top_x, top_y, offsets[2], offsets[3])):
                centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
                boxes.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                      centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
        vias[name] = boxes

    # Rules of wider wires
    rule_width = {}
    for tokens in def_statements(sections.get("NONDEFAULTRULES", [])):
        rule = tokens[1]
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                rule_width[(rule, tokens[index + 1])] = float(tokens[index + 3]) / units

    # Pins' nets and the masters in use
    pin_net = {}
    for tokens in def_statements(sections["PINS"]):
        if "NET" in tokens:
            pin_net[tokens[1]] = tokens[tokens.index("NET") + 1]
    masters = {tokens[2] for tokens in def_statements(sections["COMPONENTS"])}

    shapes = []

    def add(owner, layer, box):
        if layer == pin_layer and keep(box):
            shapes.append((owner, box))

    def add_via(owner, name, x, y):
        if name not in vias:
            raise ValueError(f"via {name} of net {owner} is not defined")
        for layer, box in vias[name]:
            add(owner, layer, (x + box[0], y + box[1], x + box[2], y + box[3]))

    def other_layer(name, layer):
        metal = [via_layer for via_layer, _ in vias[name] if via_layer in width_of]
        others = [via_layer for via_layer in metal if via_layer != layer]
        return others[0] if others else layer

    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for tokens in def_statements(sections[section]):
            owner = tokens[1]
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            index = 2
            routing = False
            layer = None
            width = 0.0
            last = None
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    routing = True
                    index += 1
                    token = "NEW"
                elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK") and routing:
                    index += 3
                    continue
                elif token == "+" and tokens[index + 1] == "RECT" and special:
                    x0, y0, x1, y1 = (float(tokens[i]) / units for i in (index + 4, index + 5, index + 8, index + 9))
                    add(owner, tokens[index + 2], (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    index += 11
                    continue
                elif token == "+" and tokens[index + 1] == "POLYGON" and special:
                    raise ValueError(f"special net {owner} has a POLYGON, which this check does not read")
                elif token == "+":
                    routing = False
                    index += 1
                    continue
                if not routing:
                    index += 1
                    continue
                if token == "NEW":
                    layer = tokens[index + 1]
                    index += 2
                    last = None
                    taper = False
                    if special:
                        width = float(tokens[index]) / units
                        index += 1
                    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                        taper = taper or tokens[index] == "TAPER"
                        index += 1 if tokens[index] == "TAPER" else 2
                    if not special:
                        width = rule_width.get((rule, layer), width_of.get(layer, 0.0)) if rule and not taper \
                            else width_of.get(layer, 0.0)
                elif token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = last[0] if values[0] == "*" else float(values[0]) / units
                    y = last[1] if values[1] == "*" else float(values[1]) / units
                    extension = float(values[2]) / units if len(values) > 2 else (0.0 if special else width / 2)
                    point = (x, y, extension)
                    if last is not None:
                        x0, y0, e0 = last
                        half = width / 2
                        if abs(x0 - x) < 1e-9:
                            low, high = (last, point) if y0 <= y else (point, last)
                            add(owner, layer, (x - half, low[1] - low[2], x + half, high[1] + high[2]))
                        else:
                            low, high = (last, point) if x0 <= x else (point, last)
                            add(owner, layer, (low[0] - low[2], y - half, high[0] + high[2], y + half))
                    last = point
                    index = close + 1
                elif token == "RECT":
                    dx0, dy0, dx1, dy1 = (float(tokens[i]) / units for i in (index + 2, index + 3, index + 4, index + 5))
                    add(owner, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                    index += 7
                elif token == "VIRTUAL":
                    close = tokens.index(")", index)
                    last = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units, width / 2)
                    index = close + 1
                elif token == "MASK":
                    index += 2
                elif token == ";":
                    index += 1
                else:
                    add_via(owner, token, last[0], last[1])
                    layer = other_layer(token, layer)
                    if not special:
                        width = rule_width.get((rule, layer), width_of.get(layer, 0.0)) if rule and not taper \
                            else width_of.get(layer, 0.0)
                    index += 1

    # Blockages on the pin layer
    for tokens in def_statements(sections.get("BLOCKAGES", [])):
        if tokens[1] == "LAYER" and tokens[2] == pin_layer:
            for index, token in enumerate(tokens):
                if token == "RECT":
                    x0, y0, x1, y1 = (float(tokens[i]) / units for i in (index + 2, index + 3, index + 6, index + 7))
                    add("BLOCKAGE", pin_layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return shapes, pin_net, masters


def subtract_boxes(box, covers):
    """Parts of a box that no cover reaches."""
    pieces = [box]
    for cover in covers:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cover):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            if cover[0] > x0:
                remaining.append((x0, y0, cover[0], y1))
            if cover[2] < x1:
                remaining.append((cover[2], y0, x1, y1))
            low_x, high_x = max(x0, cover[0]), min(x1, cover[2])
            if cover[1] > y0:
                remaining.append((low_x, y0, high_x, cover[1]))
            if cover[3] < y1:
                remaining.append((low_x, cover[3], high_x, y1))
        pieces = [piece for piece in remaining
                  if piece[2] - piece[0] > EDGE_EPSILON and piece[3] - piece[1] > EDGE_EPSILON]
    return pieces


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def clip(box, limit):
    box = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    return box if box[2] - box[0] > EDGE_EPSILON and box[3] - box[1] > EDGE_EPSILON else None


outline = (0.0, 0.0, width, height)


# Hold each cut-out of the pin layer to the layout's own shapes
# Round every signal pin, no shape of another net may lie uncovered, grown
# by the layer's spacing. The pin's own wire in line with the pin may stay
# open; the rest of its own wire must lie inside the pin's shapes or the
# obstructions. A pin's shape at the die's edge is the pin proper, and its
# other shapes are its own wire. The shapes are read from the layout's DEF,
# apart from the LEF writer's query of the database.
pin_layer_names = sorted({layer for pin in signal_pins.values() for layer, _ in pin["shapes"]})
if len(pin_layer_names) != 1:
    fail(f"signal pins on {pin_layer_names}, where the cut-out check expects one layer")
elif not args.layout or not os.path.isfile(args.layout):
    fail(f"layout DEF {args.layout} missing, so the cut-outs can't be held to the layout")
elif not args.tech_lef or not os.path.isfile(args.tech_lef):
    fail(f"technology LEF {args.tech_lef} missing, so the cut-outs can't be held to the layout")
else:
    pin_layer = pin_layer_names[0]
    say(f"reading the {pin_layer} shapes of the layout in {args.layout}")
    tech_layers, tech_order, tech_vias = read_tech_lef(args.tech_lef)
    layer_spacing = float(tech_layers.get(pin_layer, {}).get("spacing", "nan"))
    if not math.isfinite(layer_spacing):
        fail(f"technology LEF {args.tech_lef} gives no spacing for {pin_layer}")
    pin_list = sorted((box, name) for name, pin in signal_pins.items() for layer, box in pin["shapes"]
                      if edge_of(box))
    pin_wire = {name: [box for layer, box in pin["shapes"] if not edge_of(box)] for name, pin in signal_pins.items()}
    for name in sorted(name for name, boxes in pin_wire.items() if boxes and name not in {n for _, n in pin_list}):
        fail(f"LEF pin {name} has shapes, none at the die's edge")
    pin_bins = {}
    for box, name in pin_list:
        near = grown(box, PIN_REACH)
        for column in range(int(near[0]), int(near[2]) + 1):
            pin_bins.setdefault(column, []).append((near, box, name))

    def near_pins(box):
        found = {}
        for column in range(int(box[0]), int(box[2]) + 1):
            for near, pin_box, name in pin_bins.get(column, []):
                if overlaps(box, near):
                    found[name] = pin_box
        return found

    try:
        layout_shapes, pin_net, masters = read_def_shapes(
            args.layout, pin_layer, tech_layers, tech_order, tech_vias, lambda box: bool(near_pins(box)))
    except (ValueError, IndexError, KeyError) as error:
        layout_shapes = None
        fail(f"layout DEF {args.layout} not read: {error}")
    if not layout_shapes:
        fail(f"layout DEF {args.layout} gave no {pin_layer} shape near the signal pins")
    elif math.isfinite(layer_spacing):
        defined = set()
        shaped = set()
        for lef in glob.glob(os.path.join(os.path.dirname(args.tech_lef), "*.lef")):
            with open(lef) as library:
                text = library.read()
            for macro_name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1\b", text, re.S):
                defined.add(macro_name)
                if re.search(r"LAYER %s\s*;" % pin_layer, body):
                    shaped.add(macro_name)
        if masters - defined:
            fail(f"cells {sorted(masters - defined)[:3]} of the layout are in no LEF beside {args.tech_lef}")
        if masters & shaped:
            fail(f"cells {sorted(masters & shaped)[:3]} have {pin_layer} shapes, which this check does not place")
        exposed = {}
        guarded = set()
        joined = set()
        for owner, box in layout_shapes:
            for name, pin_box in near_pins(box).items():
                tall = pin_box[3] - pin_box[1] >= pin_box[2] - pin_box[0]
                in_line = (box[0] >= pin_box[0] - EDGE_EPSILON and box[2] <= pin_box[2] + EDGE_EPSILON) if tall \
                    else (box[1] >= pin_box[1] - EDGE_EPSILON and box[3] <= pin_box[3] + EDGE_EPSILON)
                own = owner == pin_net.get(name)
                if own and in_line:
                    continue
                if own:
                    joined.add(name)
                    region = clip(clip(box, grown(pin_box, PIN_REACH)), outline)
                    covers = obstructions.get(pin_layer, []) + pin_wire.get(name, []) + [pin_box]
                else:
                    guarded.add(name)
                    region = clip(clip(grown(box, layer_spacing), grown(pin_box, PIN_REACH)), outline)
                    covers = obstructions.get(pin_layer, [])
                if region is None:
                    continue
                covers = [cover for cover in covers if overlaps(cover, region)]
                if subtract_boxes(region, covers):
                    exposed.setdefault(name, []).append((owner, box))
        unnamed = sorted(name for name in signal_pins if name not in pin_net)
        if unnamed:
            fail(f"layout DEF names no net for {len(unnamed)} LEF pins (first {unnamed[:3]})")
        opened = 0
        for box, name in pin_list:
            if subtract_boxes(clip(grown(box, 0.01), outline), obstructions.get(pin_layer, []) + [box]):
                opened += 1
        say(f"cut-outs: {opened} of {len(pin_list)} signal pins have a cut-out on {pin_layer}; "
            f"{len(layout_shapes)} layout shapes within {PIN_REACH} um of them, other nets' shapes near "
            f"{len(guarded)} pins, the pin's own wire out of line near {len(joined)} pins, "
            f"{sum(len(boxes) for boxes in pin_wire.values())} own-wire shapes in the pins, "
            f"uncovered (other nets within {layer_spacing} um) round {len(exposed)} pins")
        for name, found in sorted(exposed.items())[:10]:
            owner, box = found[0]
            say(f"  {name}: {len(found)} shapes uncovered, first of {owner} at "
                f"({box[0]:.3f}, {box[1]:.3f}) ({box[2]:.3f}, {box[3]:.3f})")
        if exposed:
            fail(f"LEF cut-outs uncover {sum(len(found) for found in exposed.values())} shapes of the layout "
                 f"round {len(exposed)} signal pins (first {sorted(exposed)[:3]})")

# Check each model's corner
say("reading the Liberty headers")
kit_libraries = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
models = {}


def liberty_header(path):
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = re.match(r"\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-\d.eE+]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 3 or re.match(r"\s*cell\s*\(", line):
                break
    return found


def liberty_voltage_maps(path):
    opener = gzip.open if path.endswith(".gz") else open
    found = {}
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = re.match(r"\s*voltage_map\s*\(\s*\"?(\w+)\"?\s*,\s*([-\d.eE+]+)\s*\)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if re.match(r"\s*cell\s*\(", line):
                break
    return found


def liberty_clock_tree(path):
    text = open(path).read()
    found = {}
    for kind in ("min", "max"):
        match = re.search(kind + r"_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\(\"([-\d.eE+]+)\"\);\s*\}"
                          r"\s*cell_fall\(scalar\)\s*\{\s*values\(\"([-\d.eE+]+)\"\);", text)
        if match:
            found[kind] = (float(match.group(1)), float(match.group(2)))
    return found


for corner in CORNERS:
    view = os.path.join(args.views, f"jaconet_eq_{corner}.lib")
    header = liberty_header(view)
    kit = os.path.join(kit_libraries, CORNER_LIBRARY[corner])
    if not os.path.isfile(kit):
        fail(f"kit Liberty {kit} missing, so the corner of jaconet_eq_{corner}.lib can't be checked")
        continue
    expected = liberty_header(kit)
    if len(header) != 3:
        fail(f"jaconet_eq_{corner}.lib header lacks {sorted(set(expected) - set(header))}")
    elif any(abs(header[key] - expected[key]) > 1e-6 for key in expected):
        fail(f"jaconet_eq_{corner}.lib states {header}, the kit's {corner} corner {expected}")
    else:
        say(f"jaconet_eq_{corner}.lib: {header['nom_voltage']} V, {header['nom_temperature']} C, as the kit's {corner} corner")
    models[corner] = liberty_clock_tree(view)

    # Check the supply pins and their rails against the kit's
    text = open(view).read()
    kit_maps = liberty_voltage_maps(kit)
    view_maps = liberty_voltage_maps(view)
    for name, kind in SUPPLY_PG_TYPES.items():
        group = re.search(r"\bpg_pin\s*\(\s*\"?%s\"?\s*\)\s*\{([^}]*)\}" % name, text)
        if not group:
            fail(f"jaconet_eq_{corner}.lib has no pg_pin {name}")
            continue
        pg_type = re.search(r"pg_type\s*:\s*(\w+)", group.group(1))
        voltage_name = re.search(r"voltage_name\s*:\s*(\w+)", group.group(1))
        if not pg_type or pg_type.group(1) != kind or not voltage_name:
            fail(f"jaconet_eq_{corner}.lib pg_pin {name} is not a {kind} with a voltage_name")
            continue
        rail = voltage_name.group(1)
        if rail not in view_maps or name not in kit_maps or abs(view_maps[rail] - kit_maps[name]) > 1e-6:
            fail(f"jaconet_eq_{corner}.lib puts {name} on {rail} at {view_maps.get(rail)} V, "
                 f"the kit's {corner} corner at {kit_maps.get(name)} V")
        else:
            say(f"jaconet_eq_{corner}.lib: {name} is a {kind} pg_pin at {view_maps[rail]} V")

# Split the delivered constraints
def read_sdc(mode):
    name = f"jaconet_eq_{mode}.sdc"
    delays = {}
    reference_pins = set()
    constant_ports = {}
    lines = []
    with open(os.path.join(args.views, name)) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command in ("set_input_delay", "set_output_delay"):
            port = re.search(r"\[get_ports (?:\{([^}]*)\}|(\S+?))\]\s*$", line)
            side = "-max" if "-max" in words else "-min" if "-min" in words else "both"
            if not port:
                stop(f"{name} line not understood: {line[:100]}")
            for port_name in (port.group(1) or port.group(2)).split():
                delays.setdefault(port_name, set()).update(["-min", "-max"] if side == "both" else [side])
            reference = re.search(r"-reference_pin \[get_pins (?:\{([^}]*)\}|(\S+?))\]", line)
            if reference:
                reference_pins.add(reference.group(1) or reference.group(2))
        elif command in ("set_driving_cell", "set_input_transition"):
            fail(f"{name} holds {command}, which the timing model would count into every input arc")
        elif command == "set_case_analysis":
            held = re.search(r"set_case_analysis\s+(\S+)\s+\[get_ports (?:\{([^}]*)\}|(\S+?))\]", line)
            if not held:
                stop(f"{name} line not understood: {line[:100]}")
            for port_name in (held.group(2) or held.group(3)).split():
                constant_ports[port_name] = held.group(1)
        lines.append(line)
    clocked = [port_name for port_name in ports if port_name != "clk"]
    undelayed = [port_name for port_name in clocked
                 if port_name not in constant_ports and delays.get(port_name) != {"-min", "-max"}]
    if undelayed:
        fail(f"{name} gives {len(undelayed)} ports no -min and -max delay (first {undelayed[:3]})")
    if constant_ports.get("scan_en") != MODE_SCAN_EN[mode]:
        fail(f"{name} holds scan_en at {constant_ports.get('scan_en')}, expected {MODE_SCAN_EN[mode]}")
    say(f"{name}: port delays on {len(delays)} ports, {len(reference_pins)} reference pins, "
        f"held by case analysis {sorted(constant_ports.items())}")
    return lines, reference_pins, constant_ports


say("reading the delivered SDC of each mode")
func_lines, reference_pins, constant_ports = read_sdc("func")
shift_lines, shift_reference_pins, _ = read_sdc("shift")
reference_pins |= shift_reference_pins
block_lines = []
model_lines = []
for line in func_lines:
    command = line.split()[0]
    if command in ("set_input_delay", "set_output_delay", "set_load"):
        continue
    block_lines.append(line)
    if command in ("current_design", "create_clock", "set_case_analysis", "set_clock_latency"):
        model_lines.append(line)
block_lines.append(f"set_load -pin_load {OUTPUT_LOAD_FF} [all_outputs]")
model_lines.append(f"set_load -pin_load {OUTPUT_LOAD_FF} [all_outputs]")
shift_arc_lines = [line for line in shift_lines
                   if line.split()[0] not in ("set_input_delay", "set_output_delay", "set_load", "set_case_analysis")]
shift_arc_lines.append(f"set_load -pin_load {OUTPUT_LOAD_FF} [all_outputs]")
with open(os.path.join(work, "constraints.shift_arcs.sdc"), "w") as shift_sdc:
    shift_sdc.write("\n".join(shift_arc_lines).replace(f"current_design {DESIGN}", "") + "\n")
with open(os.path.join(work, "constraints.block.sdc"), "w") as block_sdc:
    block_sdc.write("\n".join(block_lines).replace(f"current_design {DESIGN}", "") + "\n")
with open(os.path.join(work, "constraints.model.sdc"), "w") as model_sdc:
    model_sdc.write("\n".join(model_lines).replace(f"current_design {DESIGN}", "") + "\n")
with open(os.path.join(work, "reference_pins.txt"), "w") as pins_file:
    pins_file.write("\n".join(sorted(reference_pins)) + "\n")

# Write a wrapper with one instance of the block
buses = {}
for name, direction in ports.items():
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    key = match.group(1) if match else name
    buses.setdefault(key, [direction, []])
    if match:
        buses[key][1].append(int(match.group(2)))
with open(os.path.join(work, "wrapper.v"), "w") as wrapper:
    wrapper.write(f"module {DESIGN}_wrapper ({', '.join(buses)});\n")
    for name, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        wrapper.write(f"  {direction} {width}{name};\n")
    connections = ",\n    ".join(f".{name}({name})" for name in buses)
    wrapper.write(f"  {DESIGN} block (\n    {connections});\nendmodule\n")

# Write the same wrapper with the supplies connected, as a chip netlist has them
with open(os.path.join(work, "wrapper.v")) as wrapper:
    text = wrapper.read()
supplies = list(SUPPLY_PINS)
text = text.replace(f"module {DESIGN}_wrapper (", f"module {DESIGN}_wrapper ({', '.join(supplies)}, ", 1)
text = text.replace(";\n", ";\n" + "".join(f"  input {name};\n" for name in supplies), 1)
text = text.replace(" block (\n", " block (\n" + "".join(f"    .{name}({name}),\n" for name in supplies), 1)
with open(os.path.join(work, "wrapper_supply.v"), "w") as wrapper:
    wrapper.write(text)

# Time the block and the model, one corner a session
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    stop("FLOW_HOME is not set")
workers = 2 if args.threads >= 2 else 1
threads = max(1, args.threads // workers)


def session(job):
    corner, part = job
    extra = []
    if corner == "typical":
        extra = ["TYPICAL_LIB_FILES=$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)"]
    log_path = os.path.join(work, f"{part}.{corner}.log")
    result_path = os.path.join(work, f"{part}.{corner}.txt")
    if os.path.exists(result_path):
        os.remove(result_path)
    command = ["make", "--no-print-directory", "-f", os.path.join(flow_home, "Makefile"),
               "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={work}/flow", "FLOW_VARIANT=views_check",
               f"NUM_CORES={threads}", f"CORNERS={corner}", "RUN_SCRIPT=scripts/check_views.tcl",
               f"RUN_LOG_NAME_STEM={part}_{corner}", f"VIEWS_DIR={os.path.abspath(args.views)}",
               f"VIEWS_CHECK_WORK={work}", f"VIEWS_CHECK_PART={part}"] + extra + ["run"]
    say(f"timing the {part} at {corner}")
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    say(f"{part} at {corner} done (exit {code}), log {log_path}")
    return job, code, log_path, result_path


# The typical corner has no view, and its session gives the insertion delay only.
jobs = [("slow", "route")] + \
    [(corner, part) for corner in CORNERS for part in ("block", "model", "supply", "shift", "shift_arcs")] + \
    [("typical", "block")]
with ThreadPoolExecutor(max_workers=workers) as pool:
    outcomes = list(pool.map(session, jobs))

results = {}
for (corner, part), code, log_path, result_path in outcomes:
    with open(log_path) as log:
        log_text = log.read()
    if code != 0:
        fail(f"{part} session at {corner} exited {code}; see {log_path}")
    known = KNOWN_WARNINGS + (ROUTE_WARNINGS if part == "route" else [])
    messages = [line.strip() for line in log_text.splitlines()
                if re.search(r"\[(ERROR|WARNING) (STA|ORD|ODB|PAR|EST|GRT|DRT|IFP|PPL)-\d+\]", line)
                and not any(pattern.search(line) for pattern in known)]
    if messages:
        fail(f"{part} session at {corner}: {len(messages)} tool warnings or errors, first {messages[:3]}")
    if not os.path.isfile(result_path):
        fail(f"{part} session at {corner} wrote no {result_path}")
        continue
    found = {"ARC": {}, "FIGURE": {}, "PIN": {}, "REFERENCE": {}, "UNANNOTATED": [], "UNCONSTRAINED": []}
    for number, line in enumerate(open(result_path), 1):
        words = line.split()
        try:
            if words[0] == "ARC" and len(words) == 5:
                value = None if words[4] == "none" else float(words[4])
                found["ARC"][(words[1], words[2], words[3])] = value if value is None or math.isfinite(value) else None
            elif words[0] == "FIGURE" and len(words) == 3:
                found["FIGURE"][words[1]] = float(words[2])
            elif words[0] == "PIN" and len(words) == 3:
                found["PIN"][words[2]] = words[1]
            elif words[0] in ("UNANNOTATED", "UNCONSTRAINED") and len(words) == 2:
                found[words[0]].append(words[1])
            elif words[0] == "REFERENCE" and len(words) == 3:
                found["REFERENCE"][words[2]] = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{result_path} line {number} not understood: {line.strip()}")
    if part == "block":
        if "unannotated_drivers" not in found["FIGURE"]:
            fail(f"block session at {corner} did not count the unannotated drivers")
        elif found["FIGURE"]["unannotated_drivers"]:
            fail(f"SPEF leaves {found['FIGURE']['unannotated_drivers']:.0f} loaded drivers without parasitics "
                 f"(first {found['UNANNOTATED'][:3]})")
    if code == 0:
        results[(corner, part)] = found

# The models read as a chip reads them, with the supplies connected
inputs = sum(1 for direction in ports.values() if direction == "input")
for corner in CORNERS:
    supply = results.get((corner, "supply"))
    if not supply or "block_inputs" not in supply["FIGURE"]:
        fail(f"no supply session at {corner}")
        continue
    signal_supplies = sorted(name for name in supply["PIN"] if name in SUPPLY_PINS)
    if signal_supplies:
        fail(f"jaconet_eq_{corner}.lib: OpenSTA reads {signal_supplies} as signal pins "
             f"({', '.join(supply['PIN'][name] for name in signal_supplies)})")
    # Inputs held by case analysis carry no arrival
    held = [name for name in supply["UNCONSTRAINED"] if name.split("/", 1)[-1] in constant_ports]
    unconstrained = [name for name in supply["UNCONSTRAINED"] if name not in held]
    if unconstrained:
        fail(f"jaconet_eq_{corner}.lib: {len(unconstrained)} inputs of the copy unconstrained "
             f"in a chip's session (first {unconstrained[:3]})")
    if supply["FIGURE"]["block_inputs"] != inputs:
        fail(f"jaconet_eq_{corner}.lib: the copy has {supply['FIGURE']['block_inputs']:.0f} inputs, "
             f"the netlist {inputs}")
    say(f"supply at {corner}: {supply['FIGURE']['block_inputs']:.0f} inputs of the copy, "
        f"{len(unconstrained)} unconstrained and {len(held)} held by case analysis, VDD and VSS "
        f"{'read as signal pins' if signal_supplies else 'not among the signal pins'}")

# The route of the wrapper's port nets
route = results.get(("slow", "route"))
if not route:
    fail("no route of the wrapper: the session gave no figures")
else:
    figures = route["FIGURE"]
    if any(figure not in figures for figure in ("nets", "routed_nets", "route_violations")):
        fail(f"route session gave figures {sorted(figures)}, not nets, routed_nets and route_violations")
    else:
        say(f"route: {figures['routed_nets']:.0f} of {figures['nets']:.0f} wrapper nets routed to the copy at "
            f"({figures.get('origin_um', float('nan')):.2f}, {figures.get('origin_um', float('nan')):.2f}) um, "
            f"{figures['route_violations']:.0f} violations")
        if figures["nets"] != len(ports) or figures["routed_nets"] != len(ports):
            fail(f"route: {figures['routed_nets']:.0f} of {figures['nets']:.0f} nets routed, "
                 f"for {len(ports)} ports")
        if figures["route_violations"]:
            fail(f"route: {figures['route_violations']:.0f} violations (see {work}/route.drc)")

# The shift mode's slack on the delivered constraints
for corner in CORNERS:
    shift = results.get((corner, "shift"))
    if not shift or "setup_slack_ps" not in shift["FIGURE"] or "hold_slack_ps" not in shift["FIGURE"]:
        fail(f"no shift-mode slack at {corner}")
        continue
    setup, hold = shift["FIGURE"]["setup_slack_ps"], shift["FIGURE"]["hold_slack_ps"]
    say(f"shift at {corner}: setup slack {setup:+.1f} ps, hold slack {hold:+.1f} ps on jaconet_eq_shift.sdc")
    registers = shift["FIGURE"].get("register_clock_pins")
    unclocked = shift["FIGURE"].get("unclocked_register_pins")
    if registers is None or unclocked is None:
        fail(f"shift at {corner}: no count of the registers without a clock")
    elif unclocked:
        notes.append(f"shift at {corner}: with jaconet_eq_shift.sdc, OpenSTA leaves {unclocked:.0f} of "
                     f"{registers:.0f} register clock pins without a clock (clock gates with SE held at 1 pass "
                     f"no edge), so the shift slack above covers only the rest")
    if setup < 0 or hold < 0:
        fail(f"shift at {corner}: negative slack (setup {setup:+.1f} ps, hold {hold:+.1f} ps)")
    shift_arcs = results.get((corner, "shift_arcs"), {}).get("ARC", {})
    scan_ports = [name for name in ports if base_name(name) in ("scan_in", "scan_out")]
    expected = {(kind, name, edge) for name in scan_ports for edge in ("rise", "fall")
                for kind in (("setup", "hold") if ports[name] == "input" else ("output_late", "output_early"))}
    if set(shift_arcs) != expected or any(value is None for value in shift_arcs.values()):
        fail(f"shift at {corner}: scan port arcs do not cover the {len(scan_ports)} scan ports exactly")

# Compare the models with the block
rows = []
for corner in CORNERS:
    block = results.get((corner, "block"))
    model = results.get((corner, "model"))
    if not block or not model:
        fail(f"no comparison at {corner}: a session gave no figures")
        continue
    say(f"comparing the {corner} model with the block")
    buses = {base_name(name) for name in ports if "[" in name}
    model_pins = {name: direction for name, direction in model["PIN"].items()
                  if name not in buses and name not in SUPPLY_PINS}
    supplies = sorted(set(model["PIN"]) & set(SUPPLY_PINS))
    if supplies:
        fail(f"jaconet_eq_{corner}.lib gives OpenSTA {supplies} as signal pins "
             f"({', '.join(model['PIN'][name] for name in supplies)})")
    absent = sorted(set(ports) - set(model_pins))
    if absent:
        fail(f"jaconet_eq_{corner}.lib lacks {len(absent)} ports of the netlist (first {absent[:3]})")
    extra = sorted(set(model_pins) - set(ports))
    if extra:
        fail(f"jaconet_eq_{corner}.lib has {len(extra)} pins that the netlist lacks (first {extra[:3]})")
    turned = [name for name in sorted(set(ports) & set(model_pins)) if not model_pins[name].startswith(ports[name])]
    if turned:
        fail(f"jaconet_eq_{corner}.lib gives {len(turned)} pins another direction than the netlist (first {turned[:3]})")
    missing_references = [name for name, found in block["REFERENCE"].items() if not found]
    if missing_references:
        fail(f"SDC reference pins not in the netlist: {missing_references[:3]}")
    if len(block["REFERENCE"]) != len(reference_pins):
        fail(f"block session at {corner} checked {len(block['REFERENCE'])} of {len(reference_pins)} reference pins")
    for figure in ("input_to_output_paths",):
        if block["FIGURE"].get(figure) != model["FIGURE"].get(figure):
            fail(f"{figure} at {corner}: block {block['FIGURE'].get(figure)}, model {model['FIGURE'].get(figure)}")
    worst = {}
    misses = {}
    unmatched = {}
    compared = 0
    keys = sorted(key for key in set(block["ARC"]) | set(model["ARC"]) if key[1] not in constant_ports)
    expected_keys = {(kind, name, edge) for name, direction in ports.items()
                     if name != "clk" and name not in constant_ports
                     for kind in (("setup", "hold") if direction == "input" else ("output_late", "output_early"))
                     for edge in ("rise", "fall")}
    if set(keys) != expected_keys:
        fail(f"arc list at {corner} does not cover the ports exactly ({len(keys)} of {len(expected_keys)})")
    for key in keys:
        kind, name, edge = key
        ours = block["ARC"].get(key)
        theirs = model["ARC"].get(key)
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            side = "model" if theirs is None else "block"
            unmatched.setdefault((kind, side), []).append(f"{name} {edge}")
            continue
        compared += 1
        difference = theirs - ours
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, name, edge, ours, theirs)
        if kind != "output_early" and abs(difference) > args.tolerance:
            misses.setdefault(kind, []).append(key)
    for (kind, side), names in sorted(unmatched.items()):
        fail(f"{corner} {kind}: {len(names)} arcs that the {side} lacks (first {names[:3]})")
    for kind, keys_off in sorted(misses.items()):
        difference, name, edge, ours, theirs = worst[kind]
        fail(f"{corner} {kind}: {len(keys_off)} arcs off by more than {args.tolerance:.0f} ps, worst {name} {edge} "
             f"(model {theirs:.1f} ps, block {ours:.1f} ps, {difference:+.1f} ps)")
    for kind, (difference, name, edge, ours, theirs) in sorted(worst.items()):
        rows.append((corner, kind, name, edge, ours, theirs, difference))
    say(f"{corner}: {compared} arcs compared")
    if "output_early" in worst:
        gap = worst["output_early"]
        notes.append(f"{corner}: the model has one clock-to-output value, the late one, which is up to "
                     f"{gap[0]:+.1f} ps from the block's earliest output change ({gap[1]} {gap[2]})")
    tree = models.get(corner, {})
    for bound, figure in (("min", "register_arrival_min_ps"), ("max", "register_arrival_max_ps")):
        if bound not in tree:
            fail(f"jaconet_eq_{corner}.lib has no {bound}_clock_tree_path")
        elif figure not in block["FIGURE"]:
            fail(f"block session at {corner} gave no {figure}")
        else:
            ours = block["FIGURE"][figure]
            theirs = tree[bound][0]
            rows.append((corner, f"clock_{bound}", "clk", "rise", ours, theirs, theirs - ours))
            if abs(theirs - ours) > args.tolerance:
                fail(f"{corner} {bound} clock tree path: model {theirs:.1f} ps, block registers {ours:.1f} ps")

if rows:
    print(f"\n{'corner':<6} {'arc':<13} {'worst port':<22} {'edge':<5} {'block ps':>9} {'model ps':>9} {'diff':>7}")
    for corner, kind, name, edge, ours, theirs, difference in rows:
        print(f"{corner:<6} {kind:<13} {name:<22} {edge:<5} {ours:9.1f} {theirs:9.1f} {difference:+7.1f}")
    print(f"tolerance {args.tolerance:.1f} ps\n")

print(f"{'corner':<6} {'arc':<13} {'source':<6} {'least ps':>9} {'most ps':>9}")
for corner in CORNERS:
    for kind, part in (("setup", "model"), ("hold", "model"), ("output_late", "model"), ("output_early", "block")):
        values = [value for (arc, name, edge), value in results.get((corner, part), {}).get("ARC", {}).items()
                  if arc == kind and value is not None and name not in constant_ports]
        if values:
            print(f"{corner:<6} {kind:<13} {part:<6} {min(values):9.1f} {max(values):9.1f}")
print(f"port arcs from the clk port at {OUTPUT_LOAD_FF:.0f} fF, over every port; "
      f"the block's own earliest output change for comparison\n")

print(f"{'corner':<6} {'arc':<13} {'least ps':>9} {'most ps':>9}")
for corner in CORNERS:
    for kind in ("setup", "hold", "output_late", "output_early"):
        values = [value for (arc, name, edge), value in results.get((corner, "shift_arcs"), {}).get("ARC", {}).items()
                  if arc == kind and value is not None]
        if values:
            print(f"{corner:<6} {kind:<13} {min(values):9.1f} {max(values):9.1f}")
print(f"scan_in and scan_out arcs in the shift mode, from the clk port at {OUTPUT_LOAD_FF:.0f} fF, "
      f"block netlist and SPEF\n")

print(f"{'corner':<8} {'mean arrival ps':>16} {'earliest ps':>12} {'latest ps':>10}")
for corner in CORNERS[:1] + ["typical"] + CORNERS[1:]:
    figures = results.get((corner, "block"), {}).get("FIGURE", {})
    if "mean_arrival_ps" not in figures:
        fail(f"no insertion delay at {corner}")
        continue
    print(f"{corner:<8} {figures['mean_arrival_ps']:16.1f} {figures.get('register_arrival_min_ps', float('nan')):12.1f} "
          f"{figures.get('register_arrival_max_ps', float('nan')):10.1f}")
print("insertion delay from clk to the register clock pins; the mean uses the delivered derates\n")
finish()
