#!/usr/bin/env python3
# ======================================================================
# antenna_gate_pins.py    Names the macro pins behind antenna markers
# ======================================================================
#
# The stricter antenna deck marks gate polygons, which for an SRAM input
# lie inside the macro. For each gate polygon of the report, this traces
# the gate's net through poly, contacts, Metal1 to Metal4 and their vias in
# a window of the GDS around the gate, and names the macro pins (from the
# pin box list that scripts/sram_pin_boxes.py writes from the database)
# whose boxes that net's Metal2 or Metal3 touches. Gates outside the
# macros are counted and listed, not traced. A gate inside a macro that
# reaches no listed pin fails the run.
#
# With --layers, each named gate's line also gives the marker's ratio of
# every layer (m1 to tm2) and the cumulative ratios.
#
# Usage (KLayout's Python):
#   antenna_gate_pins.py GDS REPORT.lyrdb PIN_BOXES.txt [--window 120] [--layers]

import argparse
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

LAYERS = {"poly": (5, 0), "cont": (6, 0), "m1": (8, 0), "v1": (19, 0), "m2": (10, 0),
          "v2": (29, 0), "m3": (30, 0), "v3": (49, 0), "m4": (50, 0),
          "m1pin": (8, 2), "m2pin": (10, 2), "m3pin": (30, 2), "m4pin": (50, 2)}


def gate_polygons(report):
    """Gate polygon -> (largest cumulative ratio, that marker's values)."""
    root = ET.parse(report).getroot()
    gates = {}
    for item in root.find("items"):
        polygon, ratio, values = None, 0.0, {}
        for value in item.find("values"):
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            elif text.startswith("[#"):
                name, number = text[2:].split("]", 1)
                values[name] = float(number.split(":", 1)[1])
                if name.startswith("sum_"):
                    ratio = max(ratio, values[name])
        if polygon is None:
            sys.exit(f"FAIL  antenna_gate_pins: marker without polygon in {report}")
        if polygon not in gates or ratio > gates[polygon][0]:
            gates[polygon] = (ratio, values)
    return gates


LAYER_ORDER = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"]


def layer_text(values):
    parts = [f"{name} {values[name + '_ratio']:.1f}" for name in LAYER_ORDER if name + "_ratio" in values]
    sums = [f"{name} {value:.1f}" for name, value in values.items() if name.startswith("sum_")]
    return "  layers " + ", ".join(parts) + "  cumulative " + ", ".join(sums)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("report")
    parser.add_argument("pin_boxes")
    parser.add_argument("--window", type=float, default=120.0)
    parser.add_argument("--layers", action="store_true")
    args = parser.parse_args()

    pins, macros = [], []
    with open(args.pin_boxes) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "macro" and len(words) == 6:
                macros.append((words[1], kdb.DBox(*map(float, words[2:6]))))
            elif words and words[0] == "pin" and len(words) == 7:
                pins.append((words[1], words[6], kdb.DBox(*map(float, words[2:6]))))
            elif words and not words[0].startswith("["):
                sys.exit(f"FAIL  antenna_gate_pins: unparsed line '{line.strip()}'")
    if not pins or not macros:
        sys.exit("FAIL  antenna_gate_pins: no pin or macro box")

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    indexes = {key: layout.find_layer(*number) for key, number in LAYERS.items()}

    gates = gate_polygons(args.report)
    failed, outside = 0, 0
    for text, (ratio, values) in sorted(gates.items(), key=lambda pair: -pair[1][0]):
        polygon = kdb.DPolygon([kdb.DPoint(*map(float, point.split(",")))
                                for point in text.strip("()").split(";")])
        centre = polygon.bbox().center()
        if not any(box.contains(centre) for name, box in macros):
            print(f"gate {text}  ratio {ratio:7.1f}  outside the macros")
            outside += 1
            continue
        window = kdb.DBox(centre.x - args.window, centre.y - args.window,
                          centre.x + args.window, centre.y + args.window)
        # The extractor needs a whole cell: a clip of the window.
        clip = layout.cell(layout.clip(top.cell_index(), window.to_itype(layout.dbu)))
        l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, clip, []))
        regions = {}
        for key, index in indexes.items():
            if index is None:
                regions[key] = l2n.make_layer(key)
            else:
                regions[key] = l2n.make_layer(index, key)
        for key in ("poly", "cont", "m1", "v1", "m2", "v2", "m3", "v3", "m4"):
            l2n.connect(regions[key])
        for low, via, high in (("poly", "cont", "m1"), ("m1", "v1", "m2"), ("m2", "v2", "m3"), ("m3", "v3", "m4")):
            l2n.connect(regions[low], regions[via])
            l2n.connect(regions[via], regions[high])
        for metal in ("m1", "m2", "m3", "m4"):
            l2n.connect(regions[metal], regions[metal + "pin"])
        l2n.extract_netlist()
        net = l2n.probe_net(regions["poly"], centre)
        if net is None:
            print(f"FAIL  gate {text}: no poly net at its centre")
            failed += 1
            continue
        touched = kdb.Region()
        for key in ("m2", "m3", "m2pin", "m3pin"):
            touched += l2n.shapes_of_net(net, regions[key], True)
        found = [(name, net_name) for name, net_name, box in pins
                 if box.overlaps(window) and
                 not (touched & kdb.Region(box.to_itype(layout.dbu))).is_empty()]
        if not found:
            print(f"FAIL  gate {text} ratio {ratio:.1f}: reaches no listed pin")
            failed += 1
            continue
        for name, net_name in found:
            print(f"gate {text}  ratio {ratio:7.1f}  pin {name}  net {net_name}"
                  + (layer_text(values) if args.layers else ""))
    if failed:
        print(f"FAIL  antenna_gate_pins: {failed} gates without a pin")
        return 1
    print(f"antenna_gate_pins: {len(gates) - outside} gate polygons in macros named, "
          f"{outside} outside the macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
