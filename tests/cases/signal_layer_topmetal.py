# ======================================================================
# signal_layer_topmetal.py    Placed design with a signal wire on TopMetal1
# ======================================================================
#
# Run as: CASE_OUT=FILE.odb openroad -python tests/cases/signal_layer_topmetal.py

import os
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(os.environ["BUILD"], "3_place.odb"))
block = db.getChip().getBlock()
tech = db.getTech()

# First two-pin signal net between core cells
net = next(net for net in block.getNets()
           if net.getSigType() == "SIGNAL" and not net.isSpecial() and net.getWire() is None
           and len(net.getITerms()) == 2 and not net.getBTerms()
           and all(iterm.getInst().getMaster().isCore() for iterm in net.getITerms()))
source, sink = (iterm.getBBox() for iterm in net.getITerms())

# Up from the driver on Metal5, across on TopMetal1
wire = odb.dbWire.create(net)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
encoder.newPath(tech.findLayer("Metal5"), "ROUTED")
encoder.addPoint(source.xCenter(), source.yCenter())
encoder.addTechVia(tech.findVia("TopVia1EWNS"))
encoder.addPoint(sink.xCenter(), source.yCenter())
encoder.end()

odb.write_db(db, os.environ["CASE_OUT"])
print(f"Net {net.getName()}: TopMetal1 wire from "
      f"{source.xCenter() / 1000:.2f} to {sink.xCenter() / 1000:.2f} um")
sys.stdout.flush()
os._exit(0)
