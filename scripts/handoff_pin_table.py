# ======================================================================
# handoff_pin_table.py    Pad ring tables for the integration notes
# ======================================================================
#
# Run as: openroad -python scripts/handoff_pin_table.py --pin-order FILE
#         [--update DOC.rst] DATABASE.odb
#
# Prints the pad and supply tables in reStructuredText, or with --update
# replaces the text between the two marker comments of the document.

import argparse
import os
import re
import sys

import odb

BEGIN = ".. pin-table-begin"
END = ".. pin-table-end"
VOLTS = {"VDD": "1.2 V core", "VSS": "core ground", "IOVDD": "3.3 V I/O", "IOVSS": "I/O ground"}


def read_pin_order(path):
    entries = []
    with open(path) as order:
        for line in order:
            line = line.strip()
            if line and not line.startswith("#"):
                side, slot, name = line.split()
                entries.append((side, int(slot), name))
    return entries


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--update")
    parser.add_argument("database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None:
        print(f"FAIL  no block in {args.database}")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    bond_pads = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
                 if inst.getMaster().getType() == "COVER"}

    def bond_centre(pad):
        bond = bond_pads.get("IO_BOND_" + pad.getName().replace("\\", ""))
        if bond is None:
            return "--"
        box = bond.getBBox()
        return f"{(box.xMin() + box.xMax()) / 2 / dbu:.0f}, {(box.yMin() + box.yMax()) / 2 / dbu:.0f}"

    def supply_nets(pad):
        nets = {iterm.getMTerm().getName(): iterm.getNet().getName()
                for iterm in pad.getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None}
        return nets

    rows = []
    supplies = {}
    filler_run = None
    faults = []
    entries = read_pin_order(args.pin_order)
    for side, slot, name in entries + [("", -1, "end")]:
        if filler_run and (name != "filler" or side != filler_run[0]):
            first, last = filler_run[1], filler_run[2]
            slots = str(first) if first == last else f"{first} to {last}"
            rows.append((filler_run[0], slots, "I/O filler", "--", "--", "--", "--"))
            filler_run = None
        if name == "end":
            break
        if name == "filler":
            filler_run = (side, filler_run[1] if filler_run else slot, slot)
            continue

        port = block.findBTerm(name) or block.findBTerm(re.sub(r"([\[\]])", r"\\\1", name))
        if port is not None:
            pads = [iterm.getInst() for iterm in port.getNet().getITerms()
                    if iterm.getInst().getMaster().isPad()]
            if len(pads) != 1:
                faults.append(f"{name} has {len(pads)} pad cells")
                continue
            pad = pads[0]
            nets = supply_nets(pad)
            direction = port.getIoType().lower()
            supply = "/".join(nets.get(pin, "open") for pin in ("iovdd", "iovss")) + ", " + \
                     "/".join(nets.get(pin, "open") for pin in ("vdd", "vss"))
        else:
            pad = block.findInst(f"u_pad_{name}")
            if pad is None:
                faults.append(f"no pad cell for {name}")
                continue
            bond = bond_pads.get("IO_BOND_" + pad.getName())
            net = None
            if bond is not None:
                net = next((iterm.getNet().getName() for iterm in bond.getITerms()
                            if iterm.getNet() is not None), None)
            if net is None:
                faults.append(f"{name} reaches no supply port")
                continue
            direction = "supply"
            supply = f"{net} ({VOLTS.get(net, '')})"
            supplies.setdefault(net, []).append((pad.getName(), side, slot))
        rows.append((side, str(slot), name, direction, pad.getMaster().getName(), bond_centre(pad), supply))

    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        return 1

    lines = ["The pads are listed in the next table, edge by edge in the order of",
             "flow/pin_order.txt, with the centre of each bond pad in the die's",
             "coordinates. The supply column gives the ring nets on the supply pins of",
             "a signal pad, and for a supply pad the net that it brings in.",
             ""]
    lines += rst_table(("Edge", "Slot", "Pad", "Direction", "Pad cell", "Bond pad (um)", "Supply"), rows)
    lines += ["", "The supply pads are summarized in the next table.", ""]
    supply_rows = []
    for net in ("VDD", "VSS", "IOVDD", "IOVSS"):
        pads = sorted(supplies.get(net, []), key=lambda pad: pad[0])
        supply_rows.append((net, VOLTS[net], str(len(pads)),
                            ", ".join(f"{side} {slot}" for _, side, slot in pads)))
    lines += rst_table(("Net", "Supply", "Pads", "Slots"), supply_rows)

    if args.update:
        with open(args.update) as document:
            text = document.read()
        if BEGIN not in text or END not in text:
            print(f"FAIL  no pin table markers in {args.update}")
            return 1
        head = text[:text.index(BEGIN)]
        tail = text[text.index(END):]
        generated = f"{BEGIN} (generated by scripts/handoff_pin_table.py)\n\n"
        with open(args.update, "w") as document:
            document.write(head + generated + "\n".join(lines) + "\n\n" + tail)
        print(f"Pin tables written into {args.update}: {len(rows)} rows, "
              f"{sum(len(pads) for pads in supplies.values())} supply pads")
    else:
        print("\n".join(lines))
    return 0


# OpenROAD's interpreter reports SystemExit as an error, so the status
# leaves through os._exit.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
