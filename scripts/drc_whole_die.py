# Whole-die DRC with the flow's deck

import argparse
import collections
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

# Rules that sign-off counts as stock on ASAP7 ('signoff help decks'): the
# kit's cells, their abutment and the vias onto their pins, wire rules that
# the technology LEF does not give the router, and the supply grid's via
# arrays under wide straps
STOCK = set(
    "GATE.ACTIVE.S.4 GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 LIG.SDT.S.8 NSELECT.W.1 PSELECT.W.1 "
    "V0.S.1 V1.S.4 M1.S.2 M1.S.4-5 M1.S.6 M5.W.2 V8.M8.EN.1 V8.M9.EN.2".split())
STOCK |= {f"M{n}.S.{rule}" for n in range(4, 8) for rule in (3, 4, 5)}
STOCK |= {f"M{n}.{rule}" for n in (8, 9) for rule in ("S.3", "S.6", "S.7", "S.8", "W.2", "W.3", "W.4")}
STOCK |= {f"V{n}.M{n + 1}.AUX.2" for n in range(1, 8)}

METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
DRAWN, PIN = 0, 251
TAP_CELLS = re.compile(r"TAPCELL")
LATCH_UP_UM = 30.0
SETTINGS = {
    "tiles": r"^tiles\(.*\)\r?$",
    "tile_borders": r"^tile_borders\(.*\)\r?$",
    "deep": r"^deep\r?$",
    "threads": r"^threads\(.*\)\r?$",
}
FINISHED = "DECK FINISHED"
LISTED_PER_RULE = 40

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="final GDS of the variant")
parser.add_argument("--deck", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"))
parser.add_argument("--out", required=True, help="folder for the prepared GDS, windows, deck copy, logs and summary")
parser.add_argument("--jobs", type=int, default=4, help="windows checked at once, one thread each")
parser.add_argument("--window", type=float, default=20.0, help="largest window side in um")
parser.add_argument("--margin", type=float, default=2.0, help="shapes kept round each window in um")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for one window")
parser.add_argument("--area", type=float, nargs=4, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                    help="check only the windows that touch this box, in um")
args = parser.parse_args()


def say(text):
    print(f"drc_whole_die: {text}", flush=True)


def stop(text):
    say(text)
    print("DRC FAIL")
    sys.exit(1)


# Check the inputs
for path, what in ((args.gds, "GDS"), (args.deck, "deck")):
    if not os.path.isfile(path):
        stop(f"no {what} at {path}")
klayout = shutil.which("klayout")
if not klayout:
    stop("klayout is not on PATH")
args.out = os.path.abspath(args.out)
if os.path.isdir(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
summary = os.path.join(args.out, "summary.txt")

# Draw the pins as metal
# The deck reads datatype 0 alone, and the flow's GDS has the block's
# signal pins on the pin datatype only, so copy each pin shape onto the
# drawn layer, or the deck never sees the metal at the die's edge.
say(f"reading {args.gds}")
layout = db.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN or info.layer not in METAL_LAYERS:
        continue
    drawn = layout.layer(info.layer, DRAWN)
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each():
            if not shape.is_text():
                cell.shapes(drawn).insert(shape)
                copied += 1
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty() and cell.cell_index() != top.cell_index())
die = top.dbbox()
layout.write(os.path.join(args.out, "prepared.gds"))
say(f"top cell {top.name}, die {die.width():.2f} x {die.height():.2f} um, {copied} pin shapes drawn as metal")
if empty:
    say(f"cells without layout, not checked inside: {' '.join(empty)}")

# Cut the die into windows
# Each window keeps every shape that comes within the margin of it, and the
# taps within the latch-up distance. A marker belongs to the window that
# holds its centre, so that shapes cut at the margin count nowhere.
columns, rows = math.ceil(die.width() / args.window), math.ceil(die.height() / args.window)
xs = [die.left + die.width() * i / columns for i in range(columns + 1)]
ys = [die.bottom + die.height() * j / rows for j in range(rows + 1)]
taps = [(instance.dbbox(), instance) for instance in top.each_inst() if TAP_CELLS.match(instance.cell.name)]
layers = [index for index in layout.layer_indexes() if layout.get_info(index).datatype == DRAWN]
windows = []
for j in range(rows):
    for i in range(columns):
        window = db.DBox(xs[i], ys[j], xs[i + 1], ys[j + 1])
        if args.area and not window.overlaps(db.DBox(*args.area)):
            continue
        owned = db.DBox(-1e9 if i == 0 else xs[i], -1e9 if j == 0 else ys[j],
                        1e9 if i == columns - 1 else xs[i + 1], 1e9 if j == rows - 1 else ys[j + 1])
        part = db.Layout()
        part.dbu = layout.dbu
        cell = part.create_cell(top.name)
        zone = window.enlarged(args.margin, args.margin).to_itype(layout.dbu)
        reach = window.enlarged(LATCH_UP_UM + args.margin, LATCH_UP_UM + args.margin)
        nearby = [instance for box, instance in taps if box.overlaps(reach)]
        for index in layers:
            info = layout.get_info(index)
            region = db.Region(top.begin_shapes_rec_touching(index, zone))
            for instance in nearby:
                region += db.Region(instance.cell.begin_shapes_rec(index)).transformed(instance.cplx_trans)
            if not region.is_empty():
                cell.shapes(part.layer(info.layer, info.datatype)).insert(region)
        path = os.path.join(args.out, f"window{len(windows)}.gds")
        part.write(path)
        windows.append((path, window, owned))
covered = f"{len(windows)} of {columns * rows} windows"
say(f"{covered} of about {die.width() / columns:.1f} x {die.height() / rows:.1f} um with {args.margin:g} um margins")
if not windows:
    stop(f"no window touches the area {args.area}")

# Copy the deck for one flat thread a window
# The deck as shipped asks for deep mode on 8 threads over one 1 mm tile.
text = open(args.deck, newline="").read()
for name, pattern in SETTINGS.items():
    found = re.findall(pattern, text, flags=re.M)
    if len(found) != 1:
        stop(f"the deck has {len(found)} lines of '{name}', expected one")
    text = re.sub(pattern, "threads(1)" if name == "threads" else "", text, flags=re.M)
if text.count("</text>") != 1:
    stop("the deck has no single <text> element")
deck = os.path.join(args.out, "asap7.lydrc")
open(deck, "w", newline="").write(text.replace("</text>", f'puts "{FINISHED}"\n</text>'))

# Run the deck on every window
running, done, peak = {}, [], [0.0]
lock = threading.Lock()


def check(at):
    path = windows[at][0]
    report, log = path.replace(".gds", ".lyrdb"), path.replace(".gds", ".log")
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    start = time.time()
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT)
        with lock:
            running[at] = process.pid
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "time-out"
    with lock:
        del running[at]
        done.append(at)
        say(f"window {at} ({len(done)} of {len(windows)}) ended with status {status} after {time.time() - start:.0f} s")
    # KLayout exits 0 when it cannot write the report, so read its log too
    text = open(log).read()
    finished = status == 0 and FINISHED in text.splitlines() and "ERROR:" not in text and os.path.isfile(report)
    return report, log, status, finished


def resident_gb(pid):
    try:
        for line in open(f"/proc/{pid}/status"):
            if line.startswith("VmRSS:"):
                return int(line.split()[1]) / 1024 ** 2
    except OSError:
        pass
    return 0.0


say(f"running the deck on {len(windows)} windows, {args.jobs} at once")
start = time.time()
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    futures = [pool.submit(check, at) for at in range(len(windows))]
    while not all(future.done() for future in futures):
        with lock:
            pids = list(running.values())
        peak[0] = max(peak[0], sum(resident_gb(pid) for pid in pids))
        time.sleep(1)
    results = [future.result() for future in futures]
seconds = time.time() - start
say(f"deck ran on every window in {seconds:.0f} s, at most {peak[0]:.1f} GB resident at once")
failed = [f"window {at} ({log}, status {status})" for at, (_, log, status, finished) in enumerate(results) if not finished]
if failed:
    stop(f"the deck did not run to its end on {len(failed)} windows: {'; '.join(failed[:5])}")

# Read the markers
# The deck runs some rules' names into their text and leaves one blank, so
# a rule is named by the start of its text.


def rule_name(category):
    label = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(label) // 2
    return label[:half] if label == label[:half] * 2 else label


markers = collections.defaultdict(dict)
rules = None
for (report, _, _, _), (_, _, owned) in zip(results, windows):
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        stop(f"cannot read {report}: {error}")
    names = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    if not names:
        stop(f"{report} holds no rules")
    if rules is None:
        rules = set(names.values())
    elif set(names.values()) != rules:
        stop(f"{report} holds other rules than the first window")
    for item in database.each_item():
        rule = names[item.category_id()]
        for value in item.each_value():
            box = None
            for kind in ("edge_pair", "polygon", "box", "edge"):
                if getattr(value, f"is_{kind}")():
                    box = getattr(value, kind)().bbox()
                    break
            if box is None:
                stop(f"a marker of {rule} in {report} has a value of unknown kind: {value}")
            if owned.contains(box.center()):
                markers[rule][str(value)] = box
if not STOCK <= rules:
    stop(f"the deck has no rules {' '.join(sorted(STOCK - rules))}, which sign-off counts as stock")

# Split the markers into stock and other
stock = {rule: len(found) for rule, found in markers.items() if rule in STOCK}
other = {rule: len(found) for rule, found in markers.items() if rule not in STOCK}
lines = [
    f"Whole-die DRC of {args.gds}",
    f"deck {args.deck}, {len(rules)} rules, flat on {covered} of about "
    f"{die.width() / columns:.1f} x {die.height() / rows:.1f} um, {args.jobs} at once",
    f"top cell {top.name}, die {die.width():.2f} x {die.height():.2f} um, {copied} pin shapes drawn as metal",
    f"cells without layout: {' '.join(empty) or 'none'}",
    f"deck time {seconds:.0f} s, at most {peak[0]:.1f} GB resident at once",
    "",
    f"Stock rules: {sum(stock.values())} markers in {len(stock)} rules",
]
lines += [f"  {rule:24} {count:8}" for rule, count in sorted(stock.items())]
lines += ["", f"Other rules: {sum(other.values())} markers in {len(other)} rules"]
lines += [f"  {rule:24} {count:8}" for rule, count in sorted(other.items())]
for rule in sorted(other):
    lines += ["", f"Markers of {rule} (box in um, first {LISTED_PER_RULE})"]
    boxes = sorted(markers[rule].values(), key=lambda box: (box.left, box.bottom))
    lines += [f"  {box.left:9.3f} {box.bottom:9.3f} {box.right:9.3f} {box.top:9.3f}" for box in boxes[:LISTED_PER_RULE]]
open(summary, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
say(f"summary in {summary}")
if other:
    print("DRC FAIL")
    sys.exit(1)
print("DRC PASS")
