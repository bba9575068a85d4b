# ======================================================================
# check_floorplan.py    Floorplan and scan targets of a layout
# ======================================================================
#
# Run as: openroad -python scripts/check_floorplan.py --pin-order FILE DATABASE.odb
#         openroad -python scripts/check_floorplan.py --pin-order FILE --final \
#             --kept-out FILE --placed PLACED.odb DATABASE.odb

import argparse
import os
import re
import sys

import odb

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
HALO_UM = 40.0
SLOT_START_UM = 320.0
SLOT_UM = 80.0
SLOTS = 32
MONITOR_SLOTS = {"north": range(16, 32), "east": range(16, 32)}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAM_NAME = re.compile(r"u_quadrant_([0-3])[./]u_(ring|slew)[./]u_sram$")
RING_ORIENT = {0: "R0", 1: "MX", 2: "MX", 3: "R0"}


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def read_pin_order(path):
    entries = []
    with open(path) as order:
        for line in order:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            side, slot, name = line.split()
            entries.append((side, int(slot), name))
    return entries


def find_pad(block, name):
    port = block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))
    if port is not None and port.getNet() is not None:
        for iterm in port.getNet().getITerms():
            if iterm.getInst().getMaster().isPad():
                return iterm.getInst()
        return None
    return block.findInst(f"u_pad_{name}")


def pad_slot(inst, die, dbu):
    xl, yl, xh, yh = box(inst.getBBox())
    depth = 140 * dbu + 180 * dbu
    if xh <= die[0] + depth and yl >= die[1] + depth and yh <= die[3] - depth:
        side, along = "west", yl
    elif xl >= die[2] - depth and yl >= die[1] + depth and yh <= die[3] - depth:
        side, along = "east", yl
    elif yh <= die[1] + depth:
        side, along = "south", xl
    else:
        side, along = "north", xl
    return side, (along / dbu - SLOT_START_UM) / SLOT_UM


def read_names(path):
    with open(path) as names:
        return {line.strip() for line in names if line.strip() and not line.startswith("#")}


def wire_in_notch(net, notch):
    """A routed net's own wire shapes, path by path."""
    wire = net.getWire()
    if wire is None:
        return False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            if overlaps(box(path_shape.shape), notch):
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--final", action="store_true",
                        help="a layout after scan stitching: utilization is reported, not judged")
    parser.add_argument("--kept-out", help="registers that stay plain flops (with --final)")
    parser.add_argument("--placed", help="placed database whose SRAMs and pads the layout keeps (with --final)")
    parser.add_argument("database")
    args = parser.parse_args()
    if args.final and not (args.kept_out and args.placed):
        print("FAIL  --final needs --kept-out and --placed")
        return 1

    report = Report()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"FAIL  no block in {args.database}")
        return 1
    block = chip.getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box(block.getDieArea())
    core = box(block.getCoreArea())
    notch = ((core[0] + core[2]) // 2, (core[1] + core[3]) // 2, core[2], core[3])
    l_area = ((core[2] - core[0]) * (core[3] - core[1])
              - (notch[2] - notch[0]) * (notch[3] - notch[1])) / dbu ** 2

    insts = list(block.getInsts())
    cells = [inst for inst in insts if inst.getMaster().isCore()]
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilization over the L
    # Fill and decap cells, which the final layout has, are left out.
    logic = [inst for inst in cells if not re.match(r"sg13g2_(fill|decap)", inst.getMaster().getName())]
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic)
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilization = (cell_area + macro_area) / dbu ** 2 / l_area
    detail = (f"{100 * utilization:.1f}% of the {l_area / 1e6:.3f} mm2 L "
              f"(cells {cell_area / dbu ** 2 / 1e6:.3f} mm2, macros {macro_area / dbu ** 2 / 1e6:.3f} mm2)")
    if args.final:
        print(f"INFO  {'utilization':<22} {detail}; the starting utilization is judged on the placed database")
    else:
        report.check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, detail)

    # Scan flops
    plain = [inst.getName() for inst in cells if re.match(r"sg13g2_df", inst.getMaster().getName())]
    scan = sum(1 for inst in cells if re.match(r"sg13g2_sdf", inst.getMaster().getName()))
    if args.final:
        kept_out = read_names(args.kept_out)
        unlisted = sorted(set(plain) - kept_out)
        missing = sorted(kept_out - set(plain))
        report.check("scan flops", not unlisted and not missing and scan > 0,
                     f"{scan} scan flops, {len(plain)} plain flops, {len(kept_out)} kept out by name; "
                     f"{len(unlisted)} plain and not listed, {len(missing)} listed and not plain"
                     + (f" ({'; '.join((unlisted + missing)[:4])})" if unlisted or missing else ""))
    else:
        report.check("scan flops", not plain and scan > 0,
                     f"{scan} scan flops, {len(plain)} plain flops" + (f" ({plain[0]} ...)" if plain else ""))

    # Placement
    unplaced = [inst.getName() for inst in cells + macros if not inst.getPlacementStatus() in
                ("PLACED", "FIRM", "LOCKED", "COVER")]
    report.check("placed", not unplaced and len(cells) > 0,
                 f"{len(cells)} cells, {len(unplaced)} unplaced")

    # Notch keep-out
    in_notch = [inst.getName() for inst in cells + macros if overlaps(box(inst.getBBox()), notch)]
    rows = [row.getName() for row in block.getRows() if overlaps(box(row.getBBox()), notch)]
    grid = 0
    wires = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for shape in wire.getWires():
                if overlaps(box(shape), notch):
                    grid += 1
        if wire_in_notch(net, notch):
            wires += 1
    covered = any(blockage.getBBox().xMin() <= notch[0] and blockage.getBBox().yMin() <= notch[1]
                  and blockage.getBBox().xMax() >= notch[2] and blockage.getBBox().yMax() >= notch[3]
                  for blockage in block.getBlockages())
    blocked_layers = {obstruction.getBBox().getTechLayer().getName()
                      for obstruction in block.getObstructions()
                      if box(obstruction.getBBox())[0] <= notch[0] and box(obstruction.getBBox())[1] <= notch[1]
                      and box(obstruction.getBBox())[2] >= notch[2] and box(obstruction.getBBox())[3] >= notch[3]}
    routing_layers = {layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    missing = sorted(routing_layers - blocked_layers)
    report.check("notch keep-out",
                 not in_notch and not rows and grid == 0 and wires == 0 and covered and not missing,
                 f"{len(in_notch)} instances, {len(rows)} rows, {grid} grid shapes, {wires} wires; "
                 f"placement blockage {'set' if covered else 'missing'}, "
                 f"routing blockage missing on {', '.join(missing) if missing else 'no layer'}")

    # Pin sides and slots
    entries = read_pin_order(args.pin_order)
    misplaced = []
    for side, slot, name in entries:
        if name == "filler":
            continue
        pad = find_pad(block, name)
        if pad is None:
            misplaced.append(f"{name} missing")
            continue
        pad_side, pad_position = pad_slot(pad, die, dbu)
        if pad_side != side or abs(pad_position - slot) > 1e-6:
            misplaced.append(f"{name} at {pad_side} {pad_position:g}")
    monitor = [name for side, slot, name in entries
               if slot in MONITOR_SLOTS.get(side, ()) and name != "filler"]
    pad_cells = [inst for inst in insts if inst.getMaster().getName().startswith("sg13g2_IOPad")]
    monitor += [inst.getName() for inst in pad_cells
                if int(pad_slot(inst, die, dbu)[1]) in MONITOR_SLOTS.get(pad_slot(inst, die, dbu)[0], ())]
    named = sum(1 for entry in entries if entry[2] != "filler")
    report.check("pin sides", not misplaced and not monitor and len(entries) == 4 * SLOTS
                 and named == len(pad_cells),
                 f"{named} pads in {len(entries)} slots, {len(pad_cells)} pad cells, "
                 f"{len(misplaced)} misplaced, {len(monitor)} in the monitor zone"
                 + (f" ({'; '.join((misplaced + monitor)[:4])})" if misplaced or monitor else ""))

    # SRAM orientation and pin edge
    halo = HALO_UM * dbu
    faults = []
    srams = 0
    for inst in macros:
        match = SRAM_NAME.search(inst.getName())
        if match is None:
            continue
        srams += 1
        quadrant, kind = int(match.group(1)), match.group(2)
        orient = inst.getOrient()
        xl, yl, xh, yh = box(inst.getBBox())
        pins = [iterm.getBBox() for iterm in inst.getITerms()
                if iterm.getSigType() == "SIGNAL" and iterm.getNet() is not None]
        if not pins:
            faults.append(f"{kind}{quadrant} has no connected pin")
            continue
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        facing = "south" if pin_y < (yl + yh) / 2 else "north"
        if facing == "south":
            front = (xl, yl - 2 * halo, xh, yl)
        else:
            front = (xl, yh, xh, yh + 2 * halo)
        if orient not in ("R0", "MX"):
            faults.append(f"{kind}{quadrant} {orient}")
        if kind == "ring" and orient != RING_ORIENT[quadrant]:
            faults.append(f"ring{quadrant} {orient}, not {RING_ORIENT[quadrant]}")
        inside = core[0] <= front[0] and front[2] <= core[2] and core[1] <= front[1] and front[3] <= core[3]
        if not inside or overlaps(front, notch):
            faults.append(f"{kind}{quadrant} pins face {facing} out of the core")
        if xl % 5 or yl % 5:
            faults.append(f"{kind}{quadrant} off the manufacturing grid")
    report.check("macro orientation", not faults and srams == 8,
                 f"{srams} SRAMs, {len(faults)} faults" + (f" ({'; '.join(faults)})" if faults else ""))

    # Halos
    intruders = 0
    for macro in macros:
        xl, yl, xh, yh = box(macro.getBBox())
        keep = (xl - halo, yl - halo, xh + halo, yh + halo)
        intruders += sum(1 for inst in cells if overlaps(box(inst.getBBox()), keep))
        intruders += sum(1 for other in macros if other != macro and overlaps(box(other.getBBox()), box(macro.getBBox())))
    report.check("halos", intruders == 0, f"{intruders} cells within {HALO_UM:g} um of an SRAM")

    # Signal routing layers
    # The wires themselves are measured by check_signal_layers.py, on the
    # stitched database in CI and on the final one.
    top = tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
    max_layer = block.getMaxRoutingLayer()
    report.check("routing layers", 0 < max_layer <= top,
                 f"signal layers up to level {max_layer} ({SIGNAL_LAYERS[-1]} is {top})")

    # SRAMs and pads where the floorplan put them
    if args.final:
        placed_db = odb.dbDatabase.create()
        odb.read_db(placed_db, args.placed)
        placed_block = placed_db.getChip().getBlock()
        fixed = [inst for inst in placed_block.getInsts()
                 if inst.getMaster().isBlock() or inst.getMaster().isPad()]
        moved = []
        for reference in fixed:
            inst = block.findInst(reference.getName())
            if (inst is None or inst.getMaster().getName() != reference.getMaster().getName()
                    or inst.getLocation() != reference.getLocation() or inst.getOrient() != reference.getOrient()):
                moved.append(reference.getName())
        now = sum(1 for inst in insts if inst.getMaster().isBlock() or inst.getMaster().isPad())
        report.check("macro and pad places", not moved and now == len(fixed) and len(fixed) > 0,
                     f"{len(fixed)} SRAMs and pad cells of the placed database, {len(moved)} moved or missing, "
                     f"{now} here" + (f" ({'; '.join(moved[:4])})" if moved else ""))

    if report.failed:
        print(f"FAIL  {report.failed} floorplan checks missed")
        return 1
    print("PASS  every floorplan check")
    return 0


# OpenROAD's interpreter reports SystemExit as an error, so the status
# leaves through os._exit.
if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
