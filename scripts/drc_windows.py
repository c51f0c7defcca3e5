# How much of the die sign-off's DRC draws have covered
#
# Usage: $PYTHON_EXE scripts/drc_windows.py DIE_WIDTH DIE_HEIGHT DRC_FOLDER...
# Each DRC_FOLDER is the drc/ folder of a sign-off run, in which each
# windowN.gds is one drawn window. A window file keeps the die as its top
# cell's box, so a window's extent is taken as the bounding box of its most
# populous layer's shapes. Prints each folder's window count and the share
# of the die's area that the union of all windows covers, then the largest
# uncovered pieces.

import glob
import os
import sys

import klayout.db as db

if len(sys.argv) < 4:
    sys.exit("usage: drc_windows.py DIE_WIDTH DIE_HEIGHT DRC_FOLDER...")
width, height = float(sys.argv[1]), float(sys.argv[2])
DBU = 0.001
die = db.Region(db.Box(0, 0, round(width / DBU), round(height / DBU)))
covered = db.Region()
for folder in sys.argv[3:]:
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window*.gds in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"drc_windows: {path} has {len(tops)} top cells")
        best = None
        for index in layout.layer_indexes():
            region = db.Region(tops[0].begin_shapes_rec(index))
            if not region.is_empty() and (best is None or region.count() > best[0]):
                best = (region.count(), region.bbox().to_dtype(layout.dbu))
        if best is None:
            sys.exit(f"drc_windows: {path} is empty")
        box = best[1]
        covered.insert(db.Box(round(box.left / DBU), round(box.bottom / DBU),
                              round(box.right / DBU), round(box.top / DBU)))
    print(f"drc_windows: {folder}: {len(files)} windows")
covered.merge()
share = 100.0 * (covered & die).area() / die.area()
print(f"drc_windows: {len(sys.argv) - 3} draws cover {share:.1f}% of the die's area")
left = (die - covered)
pieces = sorted(left.each_merged(), key=lambda polygon: -polygon.area())
print(f"drc_windows: uncovered {100.0 - share:.1f}% in {len(pieces)} pieces, largest:")
for polygon in pieces[:8]:
    box = polygon.bbox()
    print(f"drc_windows:   ({box.left * DBU:.2f}, {box.bottom * DBU:.2f}) to ({box.right * DBU:.2f}, "
          f"{box.top * DBU:.2f}) um, {polygon.area() * DBU * DBU:.1f} um2")
