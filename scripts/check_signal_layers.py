# ======================================================================
# check_signal_layers.py    Signal and clock nets on Metal1 to Metal5
# ======================================================================
#
# Run as: openroad -python scripts/check_signal_layers.py [--routed] DATABASE.odb
#
# Every wire, patch and via of a signal or clock net must lie on Metal5 or
# below. Above Metal5 only the bond-pad ports may carry a signal: the port
# pins on the bond pads and the pins of the pad cells themselves. A placed
# database has no signal wires, so then only the ports and pins are judged.

import argparse
import os
import sys

import odb

TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_TYPES = ("SIGNAL", "CLOCK")
SHOWN = 20


def is_pad(master):
    return master.isPad() or master.isCover()


def inside(box, outer):
    return (outer.xMin() <= box.xMin() and box.xMax() <= outer.xMax()
            and outer.yMin() <= box.yMin() and box.yMax() <= outer.yMax())


class Tally:
    def __init__(self, top):
        self.top = top
        self.highest = None
        self.violations = []

    def layer(self, net, layer, what):
        level = layer.getRoutingLevel() if layer is not None else 0
        if level <= 0:
            name = layer.getName() if layer is not None else "no layer"
            self.violations.append(f"{net}: {what} on {name}, not a routing layer")
            return
        if self.highest is None or level > self.highest.getRoutingLevel():
            self.highest = layer
        if level > self.top:
            self.violations.append(f"{net}: {what} on {layer.getName()}")

    def via(self, net, via, what):
        if via is None:
            self.violations.append(f"{net}: {what} without a via definition")
            return
        for layer in (via.getBottomLayer(), via.getTopLayer()):
            self.layer(net, layer, f"{what} {via.getName()}")


# Walks the routed wire. A via moves the path to its other layer.
def routed_wire(net, wire, tally):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = vias = 0
    layer = None
    started = False
    name = f"net {net.getName()}"
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            started = False
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if started:
                segments += 1
                tally.layer(name, layer, "wire")
            started = True
        elif opcode == odb.dbWireDecoder.RECT:
            segments += 1
            tally.layer(name, layer, "patch")
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            vias += 1
            tally.via(name, via, "via")
            if via is not None and layer is not None:
                bottom, top = via.getBottomLayer(), via.getTopLayer()
                layer = top if layer.getName() == bottom.getName() else bottom
    return segments, vias


def special_wires(net, tally):
    name = f"net {net.getName()}"
    shapes = 0
    for wire in net.getSWires():
        for box in wire.getWires():
            shapes += 1
            if box.isVia():
                tally.via(name, box.getTechVia() or box.getBlockVia(), "special via")
            else:
                tally.layer(name, box.getTechLayer(), "special wire")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", action="store_true",
                        help="fail when the database holds no routed signal net")
    parser.add_argument("database")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        print(f"FAIL  no database {args.database}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        print(f"FAIL  no block in {args.database}")
        return 1
    tech = db.getTech()
    top_layer = tech.findLayer(TOP_SIGNAL_LAYER)
    if top_layer is None or top_layer.getRoutingLevel() <= 0:
        print(f"FAIL  no routing layer {TOP_SIGNAL_LAYER} in the technology")
        return 1
    top = top_layer.getRoutingLevel()
    tally = Tally(top)

    # Router layer range
    max_level = block.getMaxRoutingLayer()
    if max_level > top:
        tally.violations.append(f"router layer range: signals allowed up to level {max_level}")

    # Signal and clock wiring
    nets = routed = segments = vias = special = 0
    for net in block.getNets():
        if net.getSigType() not in SIGNAL_TYPES:
            continue
        nets += 1
        wire = net.getWire()
        if wire is not None:
            routed += 1
            net_segments, net_vias = routed_wire(net, wire, tally)
            segments += net_segments
            vias += net_vias
        special += special_wires(net, tally)

    # Port pins above Metal5 must sit on a pad of their own net
    ports = high_ports = 0
    for port in block.getBTerms():
        if port.getSigType() not in SIGNAL_TYPES:
            continue
        ports += 1
        pins = [box for pin in port.getBPins() for box in pin.getBoxes()]
        if not pins:
            tally.violations.append(f"port {port.getName()}: no placed pin")
            continue
        net = port.getNet()
        pads = [iterm.getInst().getBBox() for iterm in (net.getITerms() if net else [])
                if is_pad(iterm.getInst().getMaster())]
        for box in pins:
            layer = box.getTechLayer()
            if layer is None or layer.getRoutingLevel() <= top:
                continue
            high_ports += 1
            if not any(inside(box, pad) for pad in pads):
                tally.violations.append(f"port {port.getName()}: pin on {layer.getName()} off its bond pad")

    # Cell pins above Metal5 on signal nets belong to pad cells alone
    pad_pins = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() not in SIGNAL_TYPES:
                continue
            layers = {geometry.getTechLayer().getName()
                      for pin in iterm.getMTerm().getMPins() for geometry in pin.getGeometry()
                      if geometry.getTechLayer() is not None
                      and geometry.getTechLayer().getRoutingLevel() > top}
            if not layers:
                continue
            if is_pad(master):
                pad_pins += 1
            else:
                tally.violations.append(f"{inst.getName()}/{iterm.getMTerm().getName()}: "
                                        f"{master.getName()} pin on {', '.join(sorted(layers))}")

    print(f"Database: {args.database}")
    print(f"Signal and clock nets: {nets} checked, {routed} routed")
    print(f"Routed shapes: {segments} wire segments and patches, {vias} vias, "
          f"{special} special wire shapes")
    highest = tally.highest.getName() if tally.highest is not None else "none"
    print(f"Highest signal layer: {highest} ({TOP_SIGNAL_LAYER} allowed)")
    print(f"Ports: {ports} signal ports, {high_ports} pins above {TOP_SIGNAL_LAYER}, "
          f"{pad_pins} pad cell pins above {TOP_SIGNAL_LAYER}")

    if nets == 0 or ports == 0:
        print(f"FAIL  {nets} signal nets and {ports} signal ports, nothing to judge")
        return 1
    if routed == 0:
        if args.routed:
            print("FAIL  no routed signal net in a database given as routed")
            return 1
        print("Note: no routed wires, placed database; ports and pins judged alone")

    for violation in tally.violations[:SHOWN]:
        print(f"FAIL  {violation}")
    if len(tally.violations) > SHOWN:
        print(f"FAIL  ... {len(tally.violations) - SHOWN} more")
    if tally.violations:
        print(f"FAIL  {len(tally.violations)} signal layer violations")
        return 1
    print(f"PASS  signals and clocks on Metal1 to {TOP_SIGNAL_LAYER}, bond-pad ports above")
    return 0


# OpenROAD's interpreter reports SystemExit as an error, so the status
# leaves through os._exit.
if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check stopped: {error!r}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
