# ======================================================================
# handoff_notch.py    Shapes of the final database inside the notch
# ======================================================================
#
# Run as: openroad -python scripts/handoff_notch.py DATABASE.odb
#
# The notch is the extent of the keep-out obstructions. Every shape that
# overlaps it is counted by layer and kind, with its deepest reach past
# the notch edge (the whole shape size for a shape inside the notch).

import os
import sys
from collections import defaultdict

import odb


def overlap_reach(box, notch):
    x0, y0 = max(box[0], notch[0]), max(box[1], notch[1])
    x1, y1 = min(box[2], notch[2]), min(box[3], notch[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return min(x1 - x0, y1 - y0)


ORIENTATIONS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y), "R270": lambda x, y: (y, -x),
    "MX": lambda x, y: (x, -y), "MY": lambda x, y: (-x, y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def placed_box(inst, geometry):
    turn = ORIENTATIONS[inst.getOrient()]
    origin_x, origin_y = inst.getOrigin()
    corners = [turn(geometry.xMin(), geometry.yMin()), turn(geometry.xMax(), geometry.yMax())]
    xs = [x + origin_x for x, _ in corners]
    ys = [y + origin_y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def main():
    if len(sys.argv) != 2:
        print("FAIL  usage: handoff_notch.py DATABASE.odb")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    if db.getChip() is None:
        print(f"FAIL  no block in {sys.argv[1]}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    obstructions = list(block.getObstructions())
    if not obstructions:
        print("FAIL  no keep-out obstruction in the database")
        return 1
    boxes = [obstruction.getBBox() for obstruction in obstructions]
    notch = (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
             max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))
    keep_out = sorted({box.getTechLayer().getName() for box in boxes})
    print("NOTCH  %.3f %.3f %.3f %.3f um" % tuple(value / dbu for value in notch))
    print(f"KEEPOUT  routing obstruction on {', '.join(keep_out)}")
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        print("KEEPOUT  placement blockage %.3f %.3f %.3f %.3f um"
              % (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

    found = defaultdict(lambda: [0, 0, set()])

    def record(layer, kind, owner, box):
        reach = overlap_reach(box, notch)
        if reach is not None:
            entry = found[(layer, kind)]
            entry[0] += 1
            entry[1] = max(entry[1], reach)
            entry[2].add(owner)

    # Cell and macro layout as the LEF gives it, pins and obstructions
    margin = 5 * dbu
    for inst in block.getInsts():
        box = inst.getBBox()
        if (box.xMax() + margin <= notch[0] or box.xMin() - margin >= notch[2]
                or box.yMax() + margin <= notch[1] or box.yMin() - margin >= notch[3]):
            continue
        master = inst.getMaster()
        record("-", "instance", master.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        shapes = [geometry for mterm in master.getMTerms() for pin in mterm.getMPins()
                  for geometry in pin.getGeometry()] + list(master.getObstructions())
        for geometry in shapes:
            if geometry.getTechLayer() is None:
                continue
            record(geometry.getTechLayer().getName(), "cell shape", master.getName(),
                   placed_box(inst, geometry))

    # Supply grid
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
                    record(layers, "supply via", net.getName(),
                           (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                else:
                    record(shape.getTechLayer().getName(), "supply wire", net.getName(),
                           (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # Signal and clock routing
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = f"{via.getBottomLayer().getName()}-{via.getTopLayer().getName()}"
                elif shape.getTechLayer() is not None:
                    layer = shape.getTechLayer().getName()
                else:
                    continue
                record(layer, "signal wire", net.getName(),
                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

    # Chip pins
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                record(box.getTechLayer().getName(), "chip pin", bterm.getName(),
                       (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    print(f"{'layer':<10} {'kind':<12} {'shapes':>7} {'reach_um':>9}  owners")
    for (layer, kind), (count, reach, owners) in sorted(found.items()):
        names = sorted(owners)
        listed = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
        print(f"{layer:<10} {kind:<12} {count:>7} {reach / dbu:>9.3f}  {listed}")
    if not found:
        print("nothing of the database overlaps the notch")
    return 0


# OpenROAD's interpreter reports SystemExit as an error, so the status
# leaves through os._exit.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
