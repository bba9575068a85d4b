# ======================================================================
# sram_pin_boxes.py    Boxes of every SRAM signal pin, from the database
# ======================================================================
#
# Usage: openroad -python scripts/sram_pin_boxes.py DB > boxes.txt
# One line a macro: macro instance x0 y0 x1 y1 (um), and one line a signal
# pin: pin instance/pin x0 y0 x1 y1 (um) net

import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
count = 0
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    print(f"macro {inst.getName()} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}")
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or not iterm.getMTerm().getSigType() in ("SIGNAL", "CLOCK"):
            continue
        box = iterm.getBBox()
        print(f"pin {inst.getName()}/{iterm.getMTerm().getName()} {box.xMin() / dbu} {box.yMin() / dbu} "
              f"{box.xMax() / dbu} {box.yMax() / dbu} {net.getName()}")
        count += 1
if count == 0:
    sys.exit("FAIL  sram_pin_boxes: no SRAM signal pin")
