#!/usr/bin/env python3
# ======================================================================
# eco1_pictures.py    Pictures of each redrawn net, before and after ECO 1
# ======================================================================
#
# Draws Metal2 to Metal4 and Via2 and Via3 of the window around each
# redrawn net's SRAM end, from release 1.0's streamed GDS and from the
# ECO's, with the kit's layer colours. Writes one PNG a net and layout
# into the output folder (the pictures in doc/images are made by it).
#
# Usage (KLayout's Python):
#   eco1_pictures.py PATCH BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp OUT_DIR

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

SHOWN = {(10, 0), (29, 0), (30, 0), (49, 0), (50, 0)}


def nets_of(patch):
    """Net, pin and the AFTER routing's segments (layer, points), from the patch."""
    nets, current, section = [], None, None
    with open(patch) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "NET":
                current = {"net": words[1], "pin": words[3], "segments": []}
            elif words[0] in ("BEFORE", "AFTER"):
                section = words[0]
            elif words[0] == "END":
                nets.append(current)
                current = None
            elif section == "AFTER" and current is not None:
                layer = words[2] if words[0] == "+" else words[1]
                points, last = [], None
                for x, y in re.findall(r"\( (\d+|\*) (\d+|\*)", line):
                    x = last[0] if x == "*" else int(x) / 1000
                    y = last[1] if y == "*" else int(y) / 1000
                    points.append((x, y))
                    last = (x, y)
                current["segments"].append((layer, points))
    if not nets:
        sys.exit(f"FAIL  eco1_pictures: no NET in {patch}")
    return nets


def draw(gds, properties, box, path):
    view = lay.LayoutView()
    view.load_layout(gds)
    view.max_hier()
    view.load_layer_props(properties)
    layout = view.cellview(0).layout()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        node.visible = info is not None and (info.layer, info.datatype) in SHOWN
        iterator.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(box)
    view.save_image(path, 640, 480)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: eco1_pictures.py PATCH BEFORE.gds AFTER.gds LAYER_PROPERTIES.lyp OUT_DIR")
    patch, before, after, properties, out_dir = sys.argv[1:]
    os.makedirs(out_dir, exist_ok=True)
    for entry in nets_of(patch):
        # The SRAM end: the AFTER text's highest point is the pin. The
        # window holds the Metal4 legs within 2 um of it in x.
        points = [point for layer, segment in entry["segments"] for point in segment]
        x, y = max(points, key=lambda point: point[1])
        legs = [point[1] for layer, segment in entry["segments"] if layer == "Metal4"
                for point in segment if abs(point[0] - x) < 2]
        bottom = min(legs + [y - 6]) - 3
        box = kdb.DBox(x - 8, bottom, x + 8, y + 3)
        name = re.sub(r"[^A-Za-z0-9]+", "_", entry["pin"].replace("u_core.", "")).strip("_")
        for label, gds in (("before", before), ("after", after)):
            path = os.path.join(out_dir, f"eco1_{name}_{label}.png")
            draw(gds, properties, box, path)
            print(f"eco1_pictures: {path}")


main()
