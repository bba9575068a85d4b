# ======================================================================
# handoff_read_gds.py    Chip GDS read back in KLayout
# ======================================================================

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties_file):
    names = {}
    if properties_file and os.path.exists(properties_file):
        for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
            source = (entry.findtext("source") or "").split("@")[0]
            if "/" in source:
                number, datatype = source.split("/")
                names[(int(number), int(datatype))] = entry.findtext("name")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="pearlite")
    parser.add_argument("--layer-properties")
    parser.add_argument("--region", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="count the shapes of each layer in this box (um)")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  GDS not read: {error}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"FAIL  top cells {tops}, expected [{args.top}]")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    used = [index for index in layout.layer_indexes() if not top.bbox(index).empty()]
    print(f"GDS  top {top.name}  bbox {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"
          f"  layers {len(used)}  cells {layout.cells()}  dbu {layout.dbu}")

    # Shapes in the region by layer, those wholly inside apart, with the
    # deepest reach into the region of the others
    if args.region:
        names = layer_names(args.layer_properties)
        region = db.DBox(*args.region)
        print("REGION  %.3f %.3f %.3f %.3f" % tuple(args.region))
        for index in sorted(used, key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            info = layout.get_info(index)
            inside = crossing = 0
            reach = 0.0
            shapes = top.begin_shapes_rec_overlapping(index, region.to_itype(layout.dbu))
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
                if region.contains(box.p1) and region.contains(box.p2):
                    inside += 1
                else:
                    crossing += 1
                    part = box & region
                    reach = max(reach, min(part.width(), part.height()))
                shapes.next()
            if inside or crossing:
                name = names.get((info.layer, info.datatype), "")
                print(f"LAYER  {info.layer}/{info.datatype}  {name}  inside {inside}"
                      f"  crossing {crossing}  reach {reach:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
