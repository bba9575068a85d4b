#!/usr/bin/env python3
# ======================================================================
# check_antenna_strict.py    Antenna ratios of the GDS by the stricter deck
# ======================================================================
#
# Reads the KLayout report database written by the stricter copy of the
# kit's antenna deck (made by `make check_antenna_strict`, see
# flow/physical.mk). That copy gives no credit for a diode that joins a
# gate only through a higher metal, so it finds gates whose metal ratio the
# kit's own deck passes. Each marker is a gate polygon with the net's
# ratios up to the checked layer; the check reports the largest cumulative
# ratio (sum_m1_*) of every marker and fails when one exceeds the limit
# (the rule's 200), or when the report is missing, empty of a summary or
# cannot be parsed. The deck copy marks gates from --mark (150) up, so the
# gates near the rule are listed and counted as well.
#
# Usage: check_antenna_strict.py REPORT.lyrdb [--mark 150] [--limit 200]

import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--mark", type=float, default=150.0)
    parser.add_argument("--limit", type=float, default=200.0)
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna_strict: cannot read {args.report}: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL antenna_strict: {args.report} has no categories or items")
        return 1

    # Markers that share a polygon are one gate checked at several layers.
    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = item.find("values")
        if values is None:
            print(f"FAIL antenna_strict: marker of {category} without values")
            return 1
        polygon, sums = None, {}
        for value in values:
            text = (value.text or "").strip()
            if text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            elif text.startswith("[#sum_"):
                name, number = text[2:].split("]", 1)
                try:
                    sums[name] = float(number.split(":", 1)[1])
                except (IndexError, ValueError):
                    print(f"FAIL antenna_strict: unparsed value '{text}'")
                    return 1
        if polygon is None or not sums:
            print(f"FAIL antenna_strict: marker of {category} without polygon or ratios")
            return 1
        gate = gates.setdefault(polygon, {"rules": [], "ratio": 0.0, "sum": ""})
        gate["rules"].append(category)
        name, ratio = max(sums.items(), key=lambda pair: pair[1])
        if ratio > gate["ratio"]:
            gate["ratio"], gate["sum"] = ratio, name

    print(f"antenna_strict: {len(items)} markers on {len(gates)} gate polygons, "
          f"marked from {args.mark:g}, limit {args.limit:g}")
    over = 0
    for polygon, gate in sorted(gates.items(), key=lambda pair: -pair[1]["ratio"]):
        if gate["ratio"] < args.mark:
            print(f"FAIL antenna_strict: marker at {gate['ratio']:.1f}, below the marking "
                  f"ratio {args.mark:g}: the deck was not made with it")
            return 1
        flag = "over" if gate["ratio"] > args.limit else "within"
        over += gate["ratio"] > args.limit
        print(f"  {flag:6s} {gate['ratio']:8.1f} ({gate['sum']})  gate {polygon}  "
              f"rules {', '.join(sorted(set(gate['rules'])))}")
    print(f"antenna_strict: {len(gates)} gate polygons at or over {args.mark:g}, "
          f"{over} over {args.limit:g}")
    if over:
        print(f"FAIL antenna_strict: {over} gate polygons over {args.limit:g}")
        return 1
    print(f"PASS antenna_strict: no gate over {args.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
