"""Report instances of a database: master, place, nets and neighbours.

Usage: openroad -python -exit scripts/instance_report.py DB [--before DB0]
       [--changed LIST] NAME...

For each named instance, prints its master, orientation and box, the nets
on its pins (marked "changed" if listed one per line in LIST, such as the
repair stage's 5_3_rerouted.txt), and every instance within 0.3 um in its
row and the rows above and below (marked "new" if absent from DB0). An
instance that the database lacks is reported as absent. Used to read the
pins that DRT-1231 names, and the buffers that the hold repair took back
(runs/route_repair.rst).
"""
import sys

import odb


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(name.replace("[", "\\[").replace("]", "\\]"))
    return inst


def main(argv):
    before = None
    changed = set()
    names = []
    args = iter(argv[2:])
    for arg in args:
        if arg == "--before":
            before = next(args)
        elif arg == "--changed":
            changed = set(open(next(args)).read().split())
        else:
            names.append(arg)
    db = odb.dbDatabase.create()
    odb.read_db(db, argv[1])
    block = db.getChip().getBlock()
    old = None
    if before:
        db0 = odb.dbDatabase.create()
        odb.read_db(db0, before)
        old = {inst.getName() for inst in db0.getChip().getBlock().getInsts()}
    um = block.getDbUnitsPerMicron()
    for name in names:
        inst = find(block, name)
        if inst is None:
            print(f"== {name}: absent")
            continue
        box = inst.getBBox()
        print(f"== {name}: {inst.getMaster().getName()} {inst.getOrient()} "
              f"({box.xMin() / um}, {box.yMin() / um}) to ({box.xMax() / um}, {box.yMax() / um})")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            mark = " changed" if net.getName() in changed else ""
            print(f"   pin {iterm.getMTerm().getName()}: {net.getName()}{mark}")
        reach = int(0.3 * um)
        for other in block.getInsts():
            if other.getName() == inst.getName():
                continue
            obox = other.getBBox()
            if (obox.xMax() >= box.xMin() - reach and obox.xMin() <= box.xMax() + reach
                    and obox.yMax() >= box.yMin() and obox.yMin() <= box.yMax()
                    or obox.xMax() >= box.xMin() - reach and obox.xMin() <= box.xMax() + reach
                    and (obox.yMax() == box.yMin() or obox.yMin() == box.yMax())):
                mark = " new" if old is not None and other.getName() not in old else ""
                print(f"   neighbour {other.getName()}: {other.getMaster().getName()} "
                      f"({obox.xMin() / um}, {obox.yMin() / um}){mark}")


if __name__ == "__main__":
    main(sys.argv)
