# Abstract LEF of the block, from OpenROAD's abstract and the layout's shapes
#
# write_abstract_lef -bloat_occupied_layers covers each layer that the block
# uses with one rectangle. On M1 to M7, where the block routes, that is what
# it uses; the signal pins on M5 lie under that cover, and OpenROAD's
# detailed router reaches them from outside the edge (the route read-back in
# scripts/check_views.py). Cut-outs of a minimum spacing round each pin made
# that router find no access point (DRT-0073), so none are made.
# On M8 and M9 the block has only its supply straps, and the cover would
# bar the level above from the free tracks between them, so this rewrites:
#   - M8: the block's strap boxes;
#   - M9: nothing besides the supply pins, which are the straps;
#   - clk: USE CLOCK.
# Usage: abstract_lef.py RAW_LEF SHAPES OUT_LEF
# SHAPES holds one "LAYER X0 Y0 X1 Y1" line (um) per special-wire box that
# flow/supply_shapes.tcl found on M8 or M9.

import re
import sys

SPECIAL_LAYERS = ("M8", "M9")
CLOCK_PINS = ("clk",)


def die(text):
    print(f"abstract_lef: {text}", file=sys.stderr)
    sys.exit(1)


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 4:
        die("usage: abstract_lef.py RAW_LEF SHAPES OUT_LEF")
    raw_lef, shapes_file, out_lef = sys.argv[1:]
    with open(raw_lef) as raw:
        lines = raw.read().splitlines()

    # Pins: shapes by layer, and supply pins' shapes
    pin_boxes = {}
    supply_boxes = set()
    obstruction = {}
    pin = None
    use = None
    layer = None
    section = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, section = words[1], None, "pin"
        elif words[0] == "USE" and section == "pin":
            use = words[1]
        elif words[0] == "OBS":
            section, obs_start = "obs", number
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section, obs_end = None, number
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obs"):
            box = tuple(float(v) for v in words[1:5])
            if section == "obs":
                obstruction.setdefault(layer, []).append(box)
            elif use in ("POWER", "GROUND"):
                supply_boxes.add((layer, box))
            else:
                pin_boxes.setdefault(layer, []).append(box)
    if obs_start is None or obs_end is None:
        die(f"{raw_lef} has no OBS section")
    for layer, boxes in obstruction.items():
        if len(boxes) != 1:
            die(f"{raw_lef}: {len(boxes)} obstruction boxes on {layer}, expected one occupied rectangle")
    for layer in pin_boxes:
        if layer in SPECIAL_LAYERS:
            die(f"signal pins on {layer}, which this generator treats as a supply layer")

    special = {}
    with open(shapes_file) as shapes:
        for number, line in enumerate(shapes, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in SPECIAL_LAYERS:
                die(f"{shapes_file} line {number}: unparsed '{line.strip()}'")
            special.setdefault(words[0], set()).add(tuple(round(float(v), 4) for v in words[1:]))
    supply_rounded = {(layer, tuple(round(v, 4) for v in box)) for layer, box in supply_boxes}

    body = ["  OBS"]
    counts = {}
    for layer, boxes in obstruction.items():
        if layer in SPECIAL_LAYERS:
            continue
        counts[layer] = 1
        body.append(f"    LAYER {layer} ;")
        body.append("     RECT  " + " ".join(fmt(v) for v in boxes[0]) + " ;")
    for layer in SPECIAL_LAYERS:
        own = sorted(box for box in special.get(layer, ()) if (layer, box) not in supply_rounded)
        counts[layer] = len(own)
        if own:
            body.append(f"    LAYER {layer} ;")
            for box in own:
                body.append("     RECT  " + " ".join(fmt(v) for v in box) + " ;")
    body.append("  END")

    out = lines[:obs_start] + body + lines[obs_end + 1:]
    # The clock pin's use
    text = "\n".join(out) + "\n"
    for name in CLOCK_PINS:
        pattern = re.compile(r"(  PIN %s\n(?:    DIRECTION \w+ ;\n)?)    USE SIGNAL ;" % re.escape(name))
        text, found = pattern.subn(r"\1    USE CLOCK ;", text)
        if found != 1:
            die(f"pin {name} with USE SIGNAL not found once in {raw_lef}")
    with open(out_lef, "w") as lef:
        lef.write(text)
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
    print(f"abstract_lef: {out_lef}: obstruction rectangles {summary}")


if __name__ == "__main__":
    main()
