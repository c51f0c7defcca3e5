# Abstract LEF of the block
import re
import sys

SPECIAL_LAYERS = ("M8", "M9")
CLOCK_PINS = ("clk",)

# Clearance of the pin layer's cut-out round each signal pin
# OpenROAD's router takes an obstruction as wide metal, and M5's spacing
# table asks 0.072 um next to metal wider than 0.025 um. Cut-outs of 0.024,
# 0.048 and 0.07 um left it no access point (DRT-0073), 0.072 um routed,
# and 0.1 um keeps a margin over that.
PIN_CLEARANCE = 0.1
EPSILON = 0.0005


def die(text):
    print(f"abstract_lef: {text}", file=sys.stderr)
    sys.exit(1)


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(box):
    return "     RECT  " + " ".join(fmt(v) for v in box) + " ;"


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def intersection(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))
    if box[2] - box[0] > EPSILON and box[3] - box[1] > EPSILON:
        return box
    return None


def in_line(shape, pin):
    """True for a shape that continues the pin along its own track."""
    if pin[3] - pin[1] >= pin[2] - pin[0]:
        return shape[0] >= pin[0] - EPSILON and shape[2] <= pin[2] + EPSILON
    return shape[1] >= pin[1] - EPSILON and shape[3] <= pin[3] + EPSILON


def subtract(cover, holes):
    """Rectangles that tile the cover less the holes."""
    holes = [hole for hole in (intersection(cover, hole) for hole in holes) if hole]
    xs = sorted({cover[0], cover[2]} | {v for hole in holes for v in (hole[0], hole[2])})
    ys = sorted({cover[1], cover[3]} | {v for hole in holes for v in (hole[1], hole[3])})
    rows = []
    for y0, y1 in zip(ys, ys[1:]):
        middle_y = (y0 + y1) / 2
        across = [hole for hole in holes if hole[1] < middle_y < hole[3]]
        runs = []
        for x0, x1 in zip(xs, xs[1:]):
            middle_x = (x0 + x1) / 2
            if any(hole[0] < middle_x < hole[2] for hole in across):
                continue
            if runs and abs(runs[-1][1] - x0) < EPSILON:
                runs[-1][1] = x1
            else:
                runs.append([x0, x1])
        rows.append((y0, y1, [tuple(run) for run in runs]))

    # Join runs of equal span in neighbouring rows
    boxes = []
    open_runs = {}
    for y0, y1, runs in rows:
        for run in [run for run in open_runs if run not in runs]:
            boxes.append((run[0], open_runs.pop(run), run[1], y0))
        for run in runs:
            open_runs.setdefault(run, y0)
    for run, start in open_runs.items():
        boxes.append((run[0], start, run[1], cover[3]))
    return sorted(boxes, key=lambda box: (box[1], box[0]))


def main():
    if len(sys.argv) != 5:
        die("usage: abstract_lef.py RAW_LEF SUPPLY_SHAPES PIN_SHAPES OUT_LEF")
    raw_lef, supply_file, pin_file, out_lef = sys.argv[1:]
    with open(raw_lef) as raw:
        lines = raw.read().splitlines()

    # Read the pins, the obstructions and the outline
    pin_boxes = {}
    pin_last_rect = {}
    supply_boxes = set()
    obstruction = {}
    size = None
    pin = None
    use = None
    layer = None
    section = None
    obs_start = obs_end = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and section is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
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
                pin_boxes.setdefault(layer, []).append((pin, box))
                pin_last_rect[pin] = number
    if obs_start is None or obs_end is None:
        die(f"{raw_lef} has no OBS section")
    if size is None:
        die(f"{raw_lef} has no SIZE")
    for layer, boxes in obstruction.items():
        if len(boxes) != 1:
            die(f"{raw_lef}: {len(boxes)} obstruction boxes on {layer}, expected one occupied rectangle")
    for layer in pin_boxes:
        if layer in SPECIAL_LAYERS:
            die(f"signal pins on {layer}, which this generator treats as a supply layer")

    # Read the supply straps on M8 and M9
    special = {}
    with open(supply_file) as shapes:
        for number, line in enumerate(shapes, 1):
            words = line.split()
            if len(words) != 5 or words[0] not in SPECIAL_LAYERS:
                die(f"{supply_file} line {number}: unparsed '{line.strip()}'")
            special.setdefault(words[0], set()).add(tuple(round(float(v), 4) for v in words[1:]))
    supply_rounded = {(layer, tuple(round(v, 4) for v in box)) for layer, box in supply_boxes}

    # Read the layout's shapes round the signal pins
    pin_nets = {}
    spacing = {}
    shapes = {}
    with open(pin_file) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            try:
                if words[0] == "PIN" and len(words) == 8:
                    pin_nets[words[1]] = words[2]
                elif words[0] == "SHAPE" and len(words) == 7:
                    shapes.setdefault(words[2], []).append((words[1], tuple(float(v) for v in words[3:7])))
                elif words[0] == "SPACING" and len(words) == 3:
                    spacing[words[1]] = float(words[2])
                else:
                    raise ValueError
            except (ValueError, IndexError):
                die(f"{pin_file} line {number}: unparsed '{line.strip()}'")
    named = {name for boxes in pin_boxes.values() for name, _ in boxes}
    if named != set(pin_nets):
        die(f"{pin_file} names {len(pin_nets)} signal pins, {raw_lef} {len(named)}")

    # Cut the pin layer's cover round each signal pin
    # Inside a cut-out, every shape of another net stays covered, grown by
    # the layer's spacing, because an uncovered shape is hidden from the
    # router at the level above. The pin's own wire in line with the pin
    # stays open. The rest of the pin's own wire inside the cut-out becomes
    # part of the pin: covered as an obstruction and grown, a wire of the
    # same net beside the pin came within the router's spacing of the pin
    # itself and left it no access point (DRT-0073), though the level
    # above may touch it, being the same net.
    # M4 and M6 keep their whole cover. They take wires along their tracks
    # only, across the pins' direction, so a cut-out there would be an island
    # inside the cover that no wire can enter, and no via onto the pin from
    # above or below could be reached.
    die_box = (0.0, 0.0, size[0], size[1])
    body = ["  OBS"]
    pin_extra = {}
    counts = {}
    summary = []
    for layer, boxes in obstruction.items():
        if layer in SPECIAL_LAYERS:
            continue
        if layer not in pin_boxes:
            counts[layer] = 1
            body.append(f"    LAYER {layer} ;")
            body.append(rect_line(boxes[0]))
            continue
        if layer not in spacing:
            die(f"{pin_file} gives no spacing for {layer}")
        cut_outs = []
        kept = []
        guarded = 0
        for name, box in pin_boxes[layer]:
            cut_out = intersection(grow(box, PIN_CLEARANCE), die_box)
            cut_outs.append(cut_out)
            found = 0
            for owner, shape in shapes.get(layer, []):
                if owner == pin_nets[name]:
                    if not in_line(shape, box):
                        joined = intersection(shape, cut_out)
                        if joined and joined not in pin_extra.get(name, {}).get(layer, []):
                            pin_extra.setdefault(name, {}).setdefault(layer, []).append(joined)
                    continue
                cover = intersection(grow(shape, spacing[layer]), cut_out)
                if cover:
                    kept.append(cover)
                    found += 1
            guarded += 1 if found else 0
        tiles = subtract(boxes[0], cut_outs)
        counts[layer] = len(tiles) + len(kept)
        body.append(f"    LAYER {layer} ;")
        body.extend(rect_line(tile) for tile in tiles)
        body.extend(rect_line(box) for box in sorted(set(kept)))
        joined = [name for name in pin_extra if layer in pin_extra[name]]
        summary.append(f"{layer} cut out round {len(cut_outs)} pins by {PIN_CLEARANCE} um, "
                       f"{len(kept)} shapes of other nets kept covered round {guarded} of them, "
                       f"{sum(len(pin_extra[name][layer]) for name in joined)} shapes of the pin's own wire "
                       f"added to {len(joined)} pins")
    for layer in SPECIAL_LAYERS:
        own = sorted(box for box in special.get(layer, ()) if (layer, box) not in supply_rounded)
        counts[layer] = len(own)
        if own:
            body.append(f"    LAYER {layer} ;")
            body.extend(rect_line(box) for box in own)
    body.append("  END")

    # Add the own wire's shapes to their pins, after each pin's last RECT
    # The raw pins hold one layer each, so the shapes join that LAYER
    # statement.
    pin_layers = {}
    for layer, boxes in pin_boxes.items():
        for name, _ in boxes:
            pin_layers.setdefault(name, set()).add(layer)
    extra_lines = {}
    for name, layers in pin_extra.items():
        if set(layers) != pin_layers.get(name, set()) or len(layers) != 1:
            die(f"pin {name} on {sorted(pin_layers.get(name, []))}, its own wire added on {sorted(layers)}")
        for layer, boxes in layers.items():
            extra_lines[pin_last_rect[name]] = [rect_line(box) for box in sorted(boxes)]
    if any(number > obs_start for number in extra_lines):
        die(f"{raw_lef}: pins after the OBS section, which this generator does not read")
    head = []
    for number, line in enumerate(lines[:obs_start]):
        head.append(line)
        head.extend(extra_lines.get(number, []))

    # Mark the clock pin
    out = head + body + lines[obs_end + 1:]
    text = "\n".join(out) + "\n"
    for name in CLOCK_PINS:
        pattern = re.compile(r"(  PIN %s\n(?:    DIRECTION \w+ ;\n)?)    USE SIGNAL ;" % re.escape(name))
        text, found = pattern.subn(r"\1    USE CLOCK ;", text)
        if found != 1:
            die(f"pin {name} with USE SIGNAL not found once in {raw_lef}")
    with open(out_lef, "w") as lef:
        lef.write(text)
    for line in summary:
        print(f"abstract_lef: {line}")
    counted = ", ".join(f"{layer} {count}" for layer, count in sorted(counts.items()))
    print(f"abstract_lef: {out_lef}: obstruction rectangles {counted}")


if __name__ == "__main__":
    main()
