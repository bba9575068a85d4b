# ======================================================================
# fill.py    Tiled Activ, GatPoly and metal fill inside the seal ring
# ======================================================================

import sys
import time

import pya

layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def flat(number, datatype=0, skipped_cells=()):
    shapes = top.begin_shapes_rec(layer(number, datatype))
    if skipped_cells:
        shapes.unselect_cells(list(skipped_cells))
    return pya.Region(shapes)


def drawn(number, datatype=0):
    return pya.Region(top.shapes(layer(number, datatype)))


# ----------------------------------------------------------------------
# Fill frame
# ----------------------------------------------------------------------

# Fill stays inside the seal ring and clear of it by more than the Activ
# spacing to the seal ring (Seal.b, 4.9 um). The notch is filled as well,
# so that every density window passes. That fill gives way to the monitor
# block when the chip is assembled.
seal_clearance = 6.0

edge_seal = flat(39).merged()
if edge_seal.is_empty():
    print("ERROR: no seal ring in the layout")
    sys.exit(1)
frame = edge_seal.holes().sized(-um(seal_clearance))

# Placed cells, macros and pads, without the seal ring and the vias of
# the routing. A cell's layout reaches past its row by the well overlap,
# so macros and pad cells are told apart by size.
macro_width  = 10.0
macro_length = 50.0

outlines       = pya.Region()
macro_outlines = pya.Region()
macro_cells    = set()
frame_box      = frame.bbox()
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("VIA_"):
        continue
    if not (frame_box.contains(box.p1) and frame_box.contains(box.p2)):
        continue
    outlines.insert(box)
    if min(box.width(), box.height()) > um(macro_width) or \
       max(box.width(), box.height()) > um(macro_length):
        macro_outlines.insert(box)
        macro_cells.add(instance.cell_index)
outlines.merge()
macro_outlines.merge()

# ----------------------------------------------------------------------
# Fill tiles
# ----------------------------------------------------------------------

# Activ and GatPoly share one tile, so that the filler poly keeps its
# 1.1 um from the filler Activ (GFil.d) and every shape keeps its spacing
# to the next tile. The poly is wide because the rows, filled with cells,
# take no front-end fill and bring little poly of their own. The margin
# and the tile edge together keep every shape 1.1 um from a cell outline,
# so no device layer lies over a cell. A small Activ tile takes the gaps.
front_end_tile   = (11.1, 11.0)
activ_box        = (0.55, 0.5, 5.45, 10.5)
gatpoly_box      = (6.55, 0.5, 10.55, 10.5)
activ_tile       = (4.0, 4.0)
activ_small_box  = (0.6, 0.6, 3.4, 3.4)
front_end_margin = 0.6

# Metal fill as in the kit's rules, long side along each layer's direction.
# The upper layers carry few wires, so their tiles stand further apart to
# stay under the global limit of 60%.
#   name        layer  horizontal  spacing to metal  tile spacing
metal_layers = [
    ("Metal1",    8,   True,       0.45,             0.8),
    ("Metal2",   10,   False,      0.45,             0.8),
    ("Metal3",   30,   True,       0.45,             1.6),
    ("Metal4",   50,   False,      0.45,             1.6),
    ("Metal5",   67,   True,       0.45,             1.6),
]
metal_large = (5.0, 2.0)
metal_small = (2.0, 2.0)

# Between routed wires only narrow gaps are left, so two last passes of
# close lines and squares at the minimum filler width fill them.
metal_line_size = (5.0, 1.0)
metal_gap_size  = (1.0, 1.0)
metal_gap_space = 0.45

# TopMetal fill keeps 3 um from the grid and the pad straps.
#   name        layer  horizontal  spacing to metal
top_layers = [
    ("TopMetal1", 126,  False,      3.0),
    ("TopMetal2", 134,  True,       3.0),
]
top_size  = (5.0, 10.0)
top_space = 3.05

filler_datatype = 22
nofill_datatype = 23


def make_tile(name, size, boxes):
    cell = layout.create_cell(name)
    for number, (x0, y0, x1, y1) in boxes:
        cell.shapes(layer(number, filler_datatype)).insert(
            pya.Box(um(x0), um(y0), um(x1), um(y1)))
    return cell, pya.Box(0, 0, um(size[0]), um(size[1]))


def fill(region, cell, tile_box):
    remaining = pya.Region()
    top.fill_region(region, cell.cell_index(), tile_box, None, remaining,
                    pya.Vector(), None)
    return remaining


def metal_tile(name, number, horizontal, size, space):
    width, height = size if horizontal else (size[1], size[0])
    half = space / 2
    return make_tile(name, (width + space, height + space),
                     [(number, (half, half, half + width, half + height))])


# The tiles stand on a fixed pitch and miss most gaps between routed
# wires, which left Metal2 and Metal3 at 21 to 23% in the 800 um windows
# over the logic (M2Fil.h, M3Fil.h: at least 25%). The last pass fills what
# is left: every place at least 0.43 um from metal and from the fill so
# far, cut into cells of at most 5 um (MFil.a2) that stand 0.43 um apart
# (MFil.b), less every part under 1 um wide (MFil.a1).
gap_fill_space = 0.43
gap_fill_cell  = 5.0
gap_fill_min   = 1.0


def gap_fill(number, blocked):
    placed = pya.Region(top.begin_shapes_rec(layer(number, filler_datatype)))
    free = frame - blocked - placed.sized(um(gap_fill_space))
    pitch = gap_fill_cell + gap_fill_space
    box = frame.bbox()
    cells = pya.Region()
    x = box.left
    while x < box.right:
        y = box.bottom
        while y < box.top:
            cells.insert(pya.Box(x, y, x + um(gap_fill_cell), y + um(gap_fill_cell)))
            y += um(pitch)
        x += um(pitch)
    half = um(gap_fill_min / 2)
    shapes = (free & cells).sized(-half).sized(half) & free
    shapes = shapes.sized(-half).sized(half).merged()
    # The opening leaves polygons whose parts meet corner to corner, which
    # are narrower than 1 um across the corner (M2Fil.a1 in run r12), and
    # a few parts closer than the filler spacing (M2Fil.b). Only rectangles
    # of at least 1 um are kept, and any that stands closer than the
    # spacing to another filler shape is dropped.
    boxes = pya.Region()
    for polygon in shapes.each():
        if polygon.is_box():
            boxes.insert(polygon)
    boxes = boxes.with_bbox_min(um(gap_fill_min), None, False)
    close = (boxes + placed).space_check(um(gap_fill_space))
    boxes -= boxes.interacting(close.edges())
    narrow = boxes.width_check(um(gap_fill_min))
    boxes -= boxes.interacting(narrow.edges())
    top.shapes(layer(number, filler_datatype)).insert(boxes)
    return boxes.count()


# ----------------------------------------------------------------------
# Front-end fill
# ----------------------------------------------------------------------

started = time.time()

# Device layers lie only inside cells, whose outlines cover them.
front_end_blocked = outlines.sized(um(front_end_margin))
for number in (1, 5, 6, 31):
    front_end_blocked += drawn(number).sized(um(front_end_margin))
front_end_blocked += drawn(1, nofill_datatype) + drawn(5, nofill_datatype)

cell, tile_box = make_tile("pearlite_fill_front_end", front_end_tile,
                           [(1, activ_box), (5, gatpoly_box)])
remaining = fill(frame - front_end_blocked, cell, tile_box)
cell, tile_box = make_tile("pearlite_fill_activ", activ_tile, [(1, activ_small_box)])
fill(remaining, cell, tile_box)
print(f"Front-end fill done in {time.time() - started:.0f} s")

# ----------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------

# Macros and pads keep their own metal, so fill stays off them. A second,
# smaller tile takes the gaps that the large one leaves.
for name, number, horizontal, spacing, tile_spacing in metal_layers:
    started = time.time()
    blocked = flat(number, 0, macro_cells).sized(um(spacing))
    blocked += flat(number, nofill_datatype, macro_cells)
    blocked += macro_outlines.sized(um(1.0))
    region = frame - blocked
    large, large_box = metal_tile(f"pearlite_fill_{name}_large", number, horizontal,
                                  metal_large, tile_spacing)
    small, small_box = metal_tile(f"pearlite_fill_{name}_small", number, horizontal,
                                  metal_small, tile_spacing)
    line, line_box = metal_tile(f"pearlite_fill_{name}_line", number, horizontal,
                                metal_line_size, metal_gap_space)
    gap, gap_box = metal_tile(f"pearlite_fill_{name}_gap", number, horizontal,
                              metal_gap_size, metal_gap_space)
    remaining = fill(region, large, large_box)
    remaining = fill(remaining, small, small_box)
    remaining = fill(remaining, line, line_box)
    fill(remaining, gap, gap_box)
    added = gap_fill(number, blocked)
    print(f"{name} fill done in {time.time() - started:.0f} s, {added} gap shapes")

for name, number, horizontal, spacing in top_layers:
    started = time.time()
    blocked = flat(number, 0, macro_cells).sized(um(spacing))
    blocked += flat(number, nofill_datatype, macro_cells)
    blocked += macro_outlines.sized(um(spacing))
    cell, tile_box = metal_tile(f"pearlite_fill_{name}", number, horizontal,
                                top_size, top_space)
    fill(frame - blocked, cell, tile_box)
    print(f"{name} fill done in {time.time() - started:.0f} s")

# ----------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------

# Counted hierarchically, since the SRAM arrays are large when flat
shape_store = pya.DeepShapeStore()
die_area    = top.bbox().area()
for name, number in [("Activ", 1), ("GatPoly", 5)] + \
                    [(entry[0], entry[1]) for entry in metal_layers + top_layers]:
    covered = pya.Region(top.begin_shapes_rec(layer(number)), shape_store)
    covered += pya.Region(top.begin_shapes_rec(layer(number, filler_datatype)), shape_store)
    print(f"Density {name:10} {100.0 * covered.merged().area() / die_area:5.1f} %")

layout.write(output_file)
