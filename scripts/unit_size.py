#!/usr/bin/env python3
# ======================================================================
# unit_size.py    Logic cells by unit of the hierarchical netlist
# ======================================================================
"""Usage: unit_size.py [--levels N] NETLIST_JSON ...

Reads the Yosys JSON netlists of scripts/unit_size.tcl and prints the cells
of every instance below each top down to N levels (3 by default). Logic
cells are the standard cells other than buffers, delay cells, tie cells,
pads and SRAMs."""

import argparse
import json
import re
import sys

KINDS = (
    ("buffer", re.compile(r"sg13g2_(buf|dlygate)\w*$")),
    ("tie", re.compile(r"sg13g2_tie(hi|lo)$")),
    ("pad", re.compile(r"sg13g2_IOPad\w*$")),
    ("sram", re.compile(r"RM_IHPSG13_\w+$")),
    ("register", re.compile(r"sg13g2_s?df\w*$")),
    ("logic", re.compile(r"sg13g2_\w+$")),
)
COLUMNS = ("logic", "register", "buffer", "tie", "pad", "sram")


def kind_of(cell_type):
    for kind, pattern in KINDS:
        if pattern.match(cell_type):
            return kind
    return None


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--levels", type=int, default=3)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()
    for path in options.netlists:
        report(path, options.levels)


def is_set(attributes, name):
    return str(attributes.get(name, "0")).strip("0") != ""


def report(path, depth):
    with open(path) as netlist:
        modules = json.load(netlist)["modules"]
    tops = [name for name, module in modules.items() if is_set(module.get("attributes", {}), "top")]
    if len(tops) != 1:
        sys.exit(f"unit_size: {path} has {len(tops)} top modules")
    top = tops[0]

    # Own cells and child instances per module
    own = {}
    children = {}
    for name, module in modules.items():
        if is_set(module.get("attributes", {}), "blackbox"):
            continue
        counts = dict.fromkeys(COLUMNS, 0)
        kids = []
        for instance, cell in module["cells"].items():
            cell_type = cell["type"]
            body = modules.get(cell_type)
            if body is not None and not is_set(body.get("attributes", {}), "blackbox"):
                kids.append((instance, cell_type))
                continue
            kind = kind_of(cell_type)
            if kind is None:
                sys.exit(f"unit_size: unknown cell type {cell_type} in {name} of {path}")
            counts[kind] += 1
        own[name] = counts
        children[name] = sorted(kids, key=lambda kid: natural_key(kid[0]))

    totals = {}

    def total(name):
        if name not in totals:
            counts = dict(own[name])
            for _, child in children[name]:
                for column, value in total(child).items():
                    counts[column] += value
            totals[name] = counts
        return totals[name]

    # Logic counts registers and clock gates too
    def logic_cells(counts):
        return counts["logic"] + counts["register"]

    rows = []

    def walk(name, label, level):
        counts = total(name)
        rows.append((label, level, logic_cells(counts), counts))
        if level >= depth or not children[name]:
            return
        if any(own[name].values()):
            rows.append(("(own cells)", level + 1, logic_cells(own[name]), own[name]))
        for instance, child in children[name]:
            walk(child, instance, level + 1)

    walk(top, top, 0)

    print(path)
    header = ("Instance", "Logic", "Registers", "Buffers", "Ties", "Pads", "SRAMs")
    print(f"{header[0]:<36}" + "".join(f"{title:>11}" for title in header[1:]))
    for label, level, logic, counts in rows:
        name = "  " * level + label
        print(f"{name:<36}{logic:>11}{counts['register']:>11}{counts['buffer']:>11}"
              f"{counts['tie']:>11}{counts['pad']:>11}{counts['sram']:>11}")
    print()


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


if __name__ == "__main__":
    main()
