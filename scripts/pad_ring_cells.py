# ======================================================================
# pad_ring_cells.py    The pad ring's cells of a database, for the
#                      pad ring DRC (scripts/check_pad_ring_drc.py)
# ======================================================================
#
# Run as: openroad -python scripts/pad_ring_cells.py DATABASE.odb OUT.txt
#
# Writes one line per I/O pad, corner, I/O filler and bond pad:
#   instance master origin_x origin_y orientation x0 y0 x1 y1 width height
# in um: the origin and orientation of the instance's transform, its
# placed box, and the master's size. The check fails if the database
# has no pad ring.

import sys

import odb

RING_PREFIXES = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")


def main():
    if len(sys.argv) != 3:
        print("usage: pad_ring_cells.py DATABASE.odb OUT.txt")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    lines = []
    counts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if not name.startswith(RING_PREFIXES):
            continue
        if not inst.isPlaced():
            print(f"FAIL  pad_ring_cells: {inst.getName()} is not placed")
            sys.exit(1)
        origin = inst.getTransform().getOffset()
        box = inst.getBBox()
        lines.append(" ".join([
            inst.getName(), name,
            f"{origin[0] / dbu:.3f}", f"{origin[1] / dbu:.3f}", inst.getOrient(),
            f"{box.xMin() / dbu:.3f}", f"{box.yMin() / dbu:.3f}",
            f"{box.xMax() / dbu:.3f}", f"{box.yMax() / dbu:.3f}",
            f"{master.getWidth() / dbu:.3f}", f"{master.getHeight() / dbu:.3f}"]))
        kind = name.split("_")[1] if name.startswith("sg13g2_") else "bondpad"
        counts[kind] = counts.get(kind, 0) + 1
    if not lines:
        print("FAIL  pad_ring_cells: no pad ring cell in the database")
        sys.exit(1)
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(sorted(lines)) + "\n")
    print("pad_ring_cells: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
