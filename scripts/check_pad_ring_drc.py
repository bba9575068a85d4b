# ======================================================================
# check_pad_ring_drc.py    The kit's DRC decks on the pad ring
# ======================================================================
#
# Run as: $PYTHON_EXE scripts/check_pad_ring_drc.py --cells RING.txt --out DIR
#             [--gds CHIP.gds --top pearlite] [--threads N]
#
# The sign-off DRC takes the kit's I/O cells as black boxes, so it does
# not see what two abutting pads break together. This check runs the
# kit's main deck (ihp-sg13g2.drc, table main) and its extra rules
# (sg13g2_maximal.drc), in deep mode, on the pad ring alone:
#   - without --gds, on the ring assembled from the kit's cell layouts at
#     the places of RING.txt (scripts/pad_ring_cells.py on a database);
#   - with --gds, on the strips of the chip's GDS between the die edge and
#     the pad row's inner edge: every instance and shape of the top cell
#     that overlaps a strip, whole (the pads, seal ring, fill and the
#     wires that reach the pads).
# Density is left to the sign-off: a strip has no meaning for it.
#
# Every marker fails the check, except one that the same kit cell, with
# its bond pad at the same offset, also carries when it is checked alone
# in the same orientation (a reference layout of one copy of each kind,
# checked by the same decks). A marker that the deep run reports inside a
# kit cell, in that cell's frame, is the cell's own only where the
# reference has it there too. Those are the kit cells' own markers; they
# are counted and listed by rule, and do not depend on the ring's order.
# A rule that the kit's deck describes as recommended is not a design
# rule: its markers from the ring are printed as misses (MISS) and do not
# fail the check. A deck that ends with an error or writes no report
# fails the check. A deck that a signal ends (KLayout's multi-threaded
# DRC has crashed at random elsewhere) is run once more from the start,
# and the output says so; a second such end fails the check.

import argparse
import collections
import os
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as rdb

ORIENT = {
    "R0": kdb.DTrans.R0, "R90": kdb.DTrans.R90, "R180": kdb.DTrans.R180,
    "R270": kdb.DTrans.R270, "MX": kdb.DTrans.M0, "MY": kdb.DTrans.M90,
    "MXR90": kdb.DTrans.M45, "MYR90": kdb.DTrans.M135,
}
GRID = 0.001   # um, the rounding of marker boxes in a cell's own frame
SHOWN = 40     # placement markers printed


def read_cells(path):
    cells = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 11 or fields[4] not in ORIENT:
                sys.exit(f"FAIL  pad_ring_drc: {path} line {number} is not a cell line: {line.strip()}")
            name, master, ox, oy, orient, x0, y0, x1, y1, width, height = fields
            trans = kdb.DTrans(kdb.DVector(float(ox), float(oy))) * ORIENT[orient]
            box = kdb.DBox(float(x0), float(y0), float(x1), float(y1))
            size = kdb.DBox(0, 0, float(width), float(height))
            if (trans * size).to_s() != box.to_s():
                sys.exit(f"FAIL  pad_ring_drc: {name}: transform {trans} does not give its box {box}")
            cells[name] = (master, orient, trans, box)
    if not cells:
        sys.exit(f"FAIL  pad_ring_drc: no cell in {path}")
    return cells


def make_units(cells):
    """A unit is a pad with its bond pad, or a corner or filler alone. Its
    kind holds the master, orientation and the bond pad's offset."""
    bonds = {n[len("IO_BOND_"):]: n for n, c in cells.items() if c[0].startswith("bondpad_")}
    units = []
    used = set()
    for name, (master, orient, trans, box) in sorted(cells.items()):
        if master.startswith("bondpad_"):
            continue
        parts = [(master, trans)]
        kind = [master, orient]
        ubox = kdb.DBox(box)
        if name in bonds:
            bname = bonds[name]
            bmaster, _, btrans, bbox = cells[bname]
            rel = trans.inverted() * btrans
            parts.append((bmaster, btrans))
            kind += [bmaster, rel.to_s()]
            ubox += bbox
            used.add(bname)
        units.append({"name": name, "kind": tuple(kind), "trans": trans, "box": ubox, "parts": parts})
    loose = sorted(set(n for n, c in cells.items() if c[0].startswith("bondpad_")) - used)
    if loose:
        sys.exit(f"FAIL  pad_ring_drc: bond pads without their pad: {' '.join(loose)}")
    return units


def load_kit(layout, paths):
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"FAIL  pad_ring_drc: missing layout {path}")
        layout.read(path)


def place(layout, top, master, trans):
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"FAIL  pad_ring_drc: no layout for {master}")
    top.insert(kdb.DCellInstArray(cell.cell_index(), trans))


def write_top(layout, top, path):
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(path, options)


def assembled_ring(units, kit, path):
    layout = kdb.Layout()
    load_kit(layout, kit)
    top = layout.create_cell("pad_ring")
    for unit in units:
        for master, trans in unit["parts"]:
            place(layout, top, master, trans)
    write_top(layout, top, path)
    return "pad_ring"


def clipped_ring(gds, top_name, units, path):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"FAIL  pad_ring_drc: no cell {top_name} in {gds}")
    # The strips reach from the chip's outline to the inner edge of the
    # pad row, which is the corner cells' inner edge.
    corners = [u["box"] for u in units if u["kind"][0] == "sg13g2_Corner"]
    if len(corners) != 4:
        sys.exit(f"FAIL  pad_ring_drc: {len(corners)} corner cells, not 4")
    x_in0 = min(c.right for c in corners)
    x_in1 = max(c.left for c in corners)
    y_in0 = min(c.top for c in corners)
    y_in1 = max(c.bottom for c in corners)
    outline = top.dbbox()
    strips = [
        kdb.DBox(outline.left, outline.bottom, outline.right, y_in0),
        kdb.DBox(outline.left, y_in1, outline.right, outline.top),
        kdb.DBox(outline.left, y_in0, x_in0, y_in1),
        kdb.DBox(x_in1, y_in0, outline.right, y_in1),
    ]
    # Shapes and instances are taken whole where they overlap a strip: a
    # cut would leave slivers of the wires that run along the strip's
    # inner edge, and clipped copies of the kit's cells under new names.
    clip = layout.create_cell("pad_ring_clip")
    seen_insts = set()
    seen_shapes = set()
    for strip in strips:
        for inst in top.each_overlapping_inst(strip):
            key = (inst.cell_index, str(inst.cell_inst))
            if key not in seen_insts:
                seen_insts.add(key)
                clip.insert(inst.cell_inst)
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each_overlapping(strip):
                key = (layer, str(shape))
                if key not in seen_shapes:
                    seen_shapes.add(key)
                    clip.shapes(layer).insert(shape)
    write_top(layout, clip, path)
    print(f"pad_ring_drc: strips " + "; ".join(s.to_s() for s in strips)
          + f": {len(seen_insts)} instances and {len(seen_shapes)} shapes of {top_name} overlap them")
    return "pad_ring_clip"


def reference(units, kit, path):
    """One copy of each kind of unit, 600 um apart."""
    layout = kdb.Layout()
    load_kit(layout, kit)
    top = layout.create_cell("pad_ring_reference")
    kinds = {}
    for unit in units:
        if unit["kind"] in kinds:
            continue
        offset = kdb.DVector(600.0 * (len(kinds) % 8), 600.0 * (len(kinds) // 8))
        base = unit["trans"]
        shift = kdb.DTrans(offset - base.disp)
        ref = dict(unit, trans=shift * base, box=shift * unit["box"])
        for master, trans in unit["parts"]:
            place(layout, top, master, shift * trans)
        kinds[unit["kind"]] = ref
    write_top(layout, top, path)
    return "pad_ring_reference", list(kinds.values())


def run_deck(deck, table, gds, top, report, log, threads, kit_drc):
    tech_json = os.path.join(os.environ["PDK_ROOT"],
                             "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    switches = {
        "input": gds, "topcell": top, "report": report, "log": log, "tables": table,
        "run_mode": "deep", "threads": str(threads),
        "drc_json_default": os.path.join(kit_drc, "rule_decks/sg13g2_tech_default.json"),
        "drc_json": tech_json,
        "precheck_drc": "false", "disable_extra_rules": "false", "no_feol": "false",
        "no_beol": "false", "no_offgrid": "false", "no_angle": "false",
        "density_sanity": "false", "density": "false", "no_forbidden": "false",
        "no_pin": "false", "no_recommended": "false",
    }
    # The deck takes a relative path from the input's folder.
    for key in ("input", "report", "log"):
        switches[key] = os.path.abspath(switches[key])
    command = ["klayout", "-b", "-r", deck]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    if os.path.exists(report):
        os.remove(report)
    return subprocess.Popen(command, stdout=open(log + ".out", "w"), stderr=subprocess.STDOUT)


def crashed(code, log):
    """A deck that a signal ended: a negative code, or KLayout's own
    report of a signal, which it prints before it exits."""
    if code < 0:
        return True
    if code == 0:
        return False
    with open(log + ".out", errors="replace") as output:
        return any(line.startswith("ERROR: Signal number") for line in output)


def markers(report, top, recommended):
    """(rule, cell, box) of each marker: cell is None for a marker in the
    top cell, whose box is then in the chip's frame, or the name of the
    kit cell in whose own frame the deep run reported it."""
    db = rdb.ReportDatabase("")
    db.load(report)
    names = {c.rdb_id(): c.path() for c in db.each_category()}
    recommended.update(c.path() for c in db.each_category() if "recommended" in c.description.lower())
    cells = {c.rdb_id(): c.name() for c in db.each_cell()}
    variants = {c.rdb_id(): c.variant() for c in db.each_cell()}
    found = []
    for item in db.each_item():
        rule = names[item.category_id()]
        cell = cells.get(item.cell_id())
        if cell is None:
            sys.exit(f"FAIL  pad_ring_drc: a marker of {rule} in {report} has no cell")
        cell = None if cell == top else cell
        variant = variants.get(item.cell_id()) or ""
        for value in item.each_value():
            if value.is_box():
                box = value.box()
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_edge():
                box = value.edge().bbox()
            else:
                sys.exit(f"FAIL  pad_ring_drc: unread marker value in {report}: {value}")
            found.append((rule, cell, variant, box))
    return found


def local_key(rule, box, unit):
    local = unit["trans"].inverted() * box
    coords = tuple(round(v / GRID) for v in (local.left, local.bottom, local.right, local.top))
    return (rule, unit["kind"], coords)


def cell_key(rule, cell, box):
    coords = tuple(round(v / GRID) for v in (box.left, box.bottom, box.right, box.top))
    return (rule, cell, coords)


def owners(box, units):
    grown = box.enlarged(0.005, 0.005)
    return [u for u in units if u["box"].contains(grown.p1) and u["box"].contains(grown.p2)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds")
    parser.add_argument("--top", default="pearlite")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--io-gds", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"))
    parser.add_argument("--bond-gds", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/gds/bondpad_70x70.gds"))
    parser.add_argument("--kit-drc", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cells = read_cells(args.cells)
    units = make_units(cells)
    kit = [args.io_gds, args.bond_gds]

    target = os.path.join(args.out, "pad_ring.gds")
    if args.gds:
        target_top = clipped_ring(args.gds, args.top, units, target)
    else:
        target_top = assembled_ring(units, kit, target)
    ref_gds = os.path.join(args.out, "reference.gds")
    ref_top, ref_units = reference(units, kit, ref_gds)
    print(f"pad_ring_drc: {len(units)} cells and {len(ref_units)} kinds from {args.cells}"
          + (f", strips of {args.gds}" if args.gds else ", assembled from the kit's layouts"))

    decks = {
        "main": (os.path.join(args.kit_drc, "ihp-sg13g2.drc"), "main"),
        "maximal": (os.path.join(args.kit_drc, "rule_decks/sg13g2_maximal.drc"), "sg13g2_maximal"),
    }
    runs = {}
    for deck, (path, table) in decks.items():
        if not os.path.isfile(path):
            sys.exit(f"FAIL  pad_ring_drc: missing deck {path}")
        for which, gds, top in (("ring", target, target_top), ("reference", ref_gds, ref_top)):
            report = os.path.join(args.out, f"{which}_{deck}.lyrdb")
            log = os.path.join(args.out, f"{which}_{deck}.log")
            start = (path, table, gds, top, report, log, args.threads, args.kit_drc)
            runs[(which, deck)] = (run_deck(*start), report, log, start)
    failed = False
    for (which, deck), (process, report, log, start) in sorted(runs.items(), key=lambda run: run[0]):
        code = process.wait()
        if crashed(code, log):
            print(f"RERUN pad_ring_drc: the {deck} deck on the {which} crashed (code {code}); "
                  "it runs once more from the start")
            os.replace(log + ".out", log + ".first.out")
            code = run_deck(*start).wait()
        if code != 0 or not os.path.isfile(report):
            print(f"FAIL  pad_ring_drc: the {deck} deck on the {which} ended with code {code}"
                  f"{'' if os.path.isfile(report) else ' and no report'}; the end of its output:")
            with open(log + ".out", errors="replace") as output:
                for line in output.readlines()[-12:]:
                    print("      " + line.rstrip())
            failed = True
    if failed:
        sys.exit(1)

    own = set()
    recommended = set()
    for deck in decks:
        for rule, cell, _, box in markers(runs[("reference", deck)][1], ref_top, recommended):
            if cell is not None:
                own.add(cell_key(rule, cell, box))
                continue
            found = owners(box, ref_units)
            if len(found) != 1:
                sys.exit(f"FAIL  pad_ring_drc: reference marker {rule} at {box} lies in {len(found)} units")
            own.add(local_key(rule, box, found[0]))

    counts = collections.Counter()
    kit_own = collections.Counter()
    placed = []
    for deck in decks:
        for rule, cell, variant, box in markers(runs[("ring", deck)][1], target_top, recommended):
            counts[rule] += 1
            if cell is not None:
                if cell_key(rule, cell, box) in own:
                    kit_own[rule] += 1
                else:
                    where = f"{cell} ({variant})" if variant else cell
                    placed.append((rule, box, [f"inside {where}, in its own frame"]))
                continue
            found = owners(box, units)
            if any(local_key(rule, box, u) in own for u in found):
                kit_own[rule] += 1
            else:
                near = [u["name"] for u in units if u["box"].enlarged(0.01, 0.01).overlaps(box)]
                placed.append((rule, box, near))

    # A rule that the kit's deck calls recommended is not a design rule:
    # its markers from the ring are listed as misses and do not fail.
    missed = [m for m in placed if m[0] in recommended]
    placed = [m for m in placed if m[0] not in recommended]
    with open(os.path.join(args.out, "summary.txt"), "w") as summary:
        for rule in sorted(counts):
            line = (f"  {rule}: {counts[rule]} markers, {kit_own[rule]} the kit cells' own, "
                    f"{counts[rule] - kit_own[rule]} from the ring"
                    + (" (recommended rule)" if rule in recommended else ""))
            print(line)
            summary.write(line + "\n")
        for rule, box, near in placed + missed:
            summary.write(f"  {rule} at {box.center().x:.3f}, {box.center().y:.3f}: "
                          f"{' '.join(near) or 'no ring cell'}\n")
    for rule, box, near in missed:
        print(f"MISS  {rule} (recommended) at {box.to_s()}: {' '.join(near) or 'no ring cell'}")
    for rule, box, near in placed[:SHOWN]:
        print(f"FAIL  {rule} at {box.center().x:.3f}, {box.center().y:.3f} um: "
              f"{' '.join(near) or 'no ring cell'}")
    total_own = sum(kit_own.values())
    missed_text = f"{len(missed)} markers of recommended rules from the ring listed as misses"
    if placed:
        by_rule = collections.Counter(r for r, _, _ in placed)
        print(f"FAIL  pad_ring_drc: {len(placed)} markers from the ring ("
              + ", ".join(f"{r} {n}" for r, n in sorted(by_rule.items()))
              + f"); {missed_text}; {total_own} the kit cells' own")
        sys.exit(1)
    print(f"PASS  pad_ring_drc: no marker of a design rule from the ring; {missed_text}; "
          f"{total_own} markers are the kit cells' own ("
          + (", ".join(f"{r} {n}" for r, n in sorted(kit_own.items())) or "none") + ")")


if __name__ == "__main__":
    main()
