# Layout picture by unit
import argparse
import struct
import zlib

import odb

# Colours of the units, in the order of the data flow
UNIT_COLOURS = {
    "u_stream_in": (230, 230, 90),
    "u_record_control": (240, 150, 40),
    "u_config_regs": (200, 120, 60),
    "u_framer": (250, 90, 90),
    "u_fft_forward": (70, 140, 250),
    "u_spectral_mul": (170, 90, 230),
    "u_fft_inverse": (60, 200, 120),
    "u_overlap_select": (250, 110, 200),
    "u_dfe": (90, 220, 230),
    "u_stream_out": (250, 250, 250),
}
OTHER_COLOUR = (120, 120, 120)
BACKGROUND = (25, 25, 30)
CORE_COLOUR = (45, 45, 52)
MACRO_COLOUR = (150, 150, 160)
PIN_EDGE_COLOUR = (255, 220, 0)
BLOCKAGE_COLOUR = (80, 60, 60)
PORT_COLOUR = PIN_EDGE_COLOUR
TEXT_COLOUR = (220, 220, 220)
LEGEND = [(unit[2:], colour) for unit, colour in UNIT_COLOURS.items()] + [
    ("other", OTHER_COLOUR), ("memory", MACRO_COLOUR), ("pins", PIN_EDGE_COLOUR), ("halo", BLOCKAGE_COLOUR)]

# Legend font, 5 x 7 pixels, two hex digits a row from the top
FONT = {
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e", "d": "01010d1311110f",
    "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e", "h": "10101619111111",
    "i": "04000c0404040e", "j": "0200060202120c", "k": "10101214181412", "l": "0c04040404040e",
    "m": "00001a15151111", "n": "00001619111111", "o": "00000e1111110e", "p": "00001e111e1010",
    "q": "00000d130f0101", "r": "00001619101010", "s": "00000e100e011e", "t": "08081c08080906",
    "u": "0000111111130d", "v": "00001111110a04", "w": "0000111115150a",
    "x": "0000110a040a11", "y": "000011110f010e", "z": "00001f0204081f", "_": "0000000000001f",
    "-": "0000000e000000", " ": "00000000000000",
}
FONT_SCALE = 2

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = args.width / die.dx()
width = args.width
height = int(die.dy() * scale) + 1
pixels = [bytearray(BACKGROUND * width) for _ in range(height)]


def fill(box, colour, outline=False):
    """Paint a box in database units, north up."""
    x_low = max(0, int((box.xMin() - die.xMin()) * scale))
    x_high = min(width - 1, max(x_low, int((box.xMax() - die.xMin()) * scale) - 1))
    y_low = max(0, int((die.yMax() - box.yMax()) * scale))
    y_high = min(height - 1, max(y_low, int((die.yMax() - box.yMin()) * scale) - 1))
    span = bytes(colour) * (x_high - x_low + 1)
    for y in range(y_low, y_high + 1):
        if outline and y_low < y < y_high:
            pixels[y][3 * x_low:3 * x_low + 3] = bytes(colour)
            pixels[y][3 * x_high:3 * x_high + 3] = bytes(colour)
        else:
            pixels[y][3 * x_low:3 * (x_high + 1)] = span


# Paint the core, the blockages, the cells by unit and the macros
print(f"save_picture: reading {args.database}")
fill(block.getCoreArea(), CORE_COLOUR)
for blockage in block.getBlockages():
    fill(blockage.getBBox(), BLOCKAGE_COLOUR)
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    unit = inst.getName().split("/")[0]
    colour = UNIT_COLOURS.get(unit, OTHER_COLOUR)
    counts[unit if unit in UNIT_COLOURS else "other"] = counts.get(unit if unit in UNIT_COLOURS else "other", 0) + 1
    fill(inst.getBBox(), colour)

# Mark each macro's pin edge: R0 puts the pins west, MY east
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    fill(box, MACRO_COLOUR)
    edge_width = int(1.0 / scale * 2) + 1
    if inst.getOrient() == "MY":
        edge = odb.Rect(box.xMax() - edge_width, box.yMin(), box.xMax(), box.yMax())
    else:
        edge = odb.Rect(box.xMin(), box.yMin(), box.xMin() + edge_width, box.yMax())
    fill(edge, PIN_EDGE_COLOUR)

# Mark the signal ports
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            fill(odb.Rect(box.xMin(), box.yMin(), box.xMax() + int(0.1 / scale), box.yMax() + int(0.1 / scale)), PORT_COLOUR)

# Add the legend below the layout, one swatch and name an entry
def text_width(text):
    return len(text) * 6 * FONT_SCALE


def draw_text(rows, x, y, text):
    for char in text:
        glyph = FONT.get(char, FONT[" "])
        for line in range(7):
            bits = int(glyph[2 * line:2 * line + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    for dy in range(FONT_SCALE):
                        row = rows[y + line * FONT_SCALE + dy]
                        start = 3 * (x + column * FONT_SCALE)
                        row[start:start + 3 * FONT_SCALE] = bytes(TEXT_COLOUR) * FONT_SCALE
        x += 6 * FONT_SCALE


swatch = 7 * FONT_SCALE
line_height = swatch + 8
places = []
x = y = 8
for name, colour in LEGEND:
    entry = swatch + 6 + text_width(name)
    if x + entry > width - 8:
        x = 8
        y += line_height
    places.append((x, y, name, colour))
    x += entry + 18
legend = [bytearray(BACKGROUND * width) for _ in range(y + line_height)]
for x, y, name, colour in places:
    for row in legend[y:y + swatch]:
        row[3 * x:3 * (x + swatch)] = bytes(colour) * swatch
    draw_text(legend, x + swatch + 6, y, name)
pixels += legend
height = len(pixels)

# Write the PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.picture, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"save_picture: {unit:18} {count:6d} cells")
print(f"save_picture: {width} x {height} pixels in {args.picture}")
