# ======================================================================
# jumpers.py    A metal-only ECO: nets redrawn from a patch file, on a
#               final database
# ======================================================================
#
# openroad -python jumpers.py NAME START.odb START.def PATCH OUT_PREFIX
#
# PATCH lists, net by net, the DEF routing of START.def (BEFORE) and the
# routing that replaces it (AFTER). The script stops before writing if a
# BEFORE text differs from the start DEF, and fails if the written netlist
# differs from the start's, if any net outside the patch changed, or if
# anything outside the NETS section of the DEF changed. It writes
# OUT_PREFIX.odb, .v, .def and _antenna.rpt.

import filecmp
import os
import re
import sys

import odb
from openroad import Design, Tech


NAME = "eco"


def fail(message):
    print(f"FAIL  {NAME}: {message}")
    sys.exit(1)


def normalise(text):
    return " ".join(text.split())


def read_patch(path):
    """Returns a list of dicts: net, pin, before, after (DEF routing text)."""
    nets, current, section = [], None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if words[0] == "NET":
                if current is not None or len(words) != 4 or words[2] != "PIN":
                    fail(f"{path}:{number}: expected 'NET name PIN instance/pin' after END")
                current = {"net": words[1], "pin": words[3], "before": "", "after": ""}
                section = None
            elif words[0] in ("BEFORE", "AFTER") and len(words) == 1:
                if current is None:
                    fail(f"{path}:{number}: {words[0]} outside a NET")
                section = words[0].lower()
            elif words[0] == "END" and len(words) == 1:
                if current is None or not current["before"] or not current["after"]:
                    fail(f"{path}:{number}: END of an incomplete NET")
                nets.append(current)
                current, section = None, None
            elif section is not None:
                current[section] += " " + stripped
            else:
                fail(f"{path}:{number}: unparsed line '{stripped}'")
    if current is not None:
        fail(f"{path}: the last NET has no END")
    if not nets:
        fail(f"{path}: no NET")
    return nets


def def_nets(path):
    """Routing text of every regular net of a DEF: name -> text."""
    routes, name, text, inside = {}, None, [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    routes[name] = " ".join(text)
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) ", line)
            if match:
                if name is not None:
                    routes[name] = " ".join(text)
                name, text = match.group(1), []
            text.append(line.strip())
    if not routes:
        fail(f"{path}: no NETS section")
    return routes


def outside_nets(path):
    """The DEF's text outside the NETS section."""
    with open(path) as handle:
        text = handle.read()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        fail(f"{path}: no NETS section")
    return text[:start] + text[end:]


def routing_of(net_text):
    """The part of a DEF net statement from '+ ROUTED' to its end."""
    start = net_text.find("+ ROUTED")
    if start < 0:
        fail(f"net without routing: {net_text[:80]}")
    return normalise(net_text[start:].rstrip(";").strip())


def tokens_of(routing):
    return routing.replace("(", " ( ").replace(")", " ) ").split()


def encode(block, net, routing):
    """Replaces the net's wire by the DEF routing text."""
    tech = block.getDb().getTech()
    tokens = tokens_of(routing)
    if tokens[:2] != ["+", "ROUTED"]:
        fail(f"{net.getName()}: routing must start with '+ ROUTED'")
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    index, last = 2, None
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW":
            index += 1
            continue
        layer = tech.findLayer(token)
        if layer is None:
            fail(f"{net.getName()}: unknown layer '{token}'")
        encoder.newPath(layer, "ROUTED")
        index += 1
        last = None
        while index < len(tokens) and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"{net.getName()}: point '{values}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) == 3:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
                last = (x, y)
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    fail(f"{net.getName()}: RECT syntax")
                encoder.addRect(*[int(value) for value in tokens[index + 2:index + 6]])
                index += 7
            else:
                via = tech.findVia(token)
                if via is None:
                    fail(f"{net.getName()}: unknown via or keyword '{token}'")
                encoder.addTechVia(via)
                index += 1
    encoder.end()


def main():
    global NAME
    if len(sys.argv) != 6:
        fail("usage: jumpers.py NAME START.odb START.def PATCH OUT_PREFIX")
    NAME, start_odb, start_def, patch_file, prefix = sys.argv[1:]
    patch = read_patch(patch_file)
    before_def = def_nets(start_def)

    tech = Tech()
    design = Design(tech)
    # The timing views tell the netlist writer which masters are logic.
    design.evalTclString(f"source {os.environ['FLOW_DIR']}/liberty.tcl")
    design.readDb(start_odb)
    block = design.getBlock()

    for entry in patch:
        net = block.findNet(entry["net"])
        if net is None:
            fail(f"no net {entry['net']}")
        instance, pin = entry["pin"].rsplit("/", 1)
        iterm = block.findITerm(f"{instance}/{pin}")
        if iterm is None or iterm.getNet() is None or iterm.getNet().getName() != entry["net"]:
            fail(f"{entry['pin']} is not on net {entry['net']}")
        if entry["net"] not in before_def:
            fail(f"{entry['net']} is not in {start_def}")
        if routing_of(before_def[entry["net"]]) != normalise(entry["before"]):
            fail(f"{entry['net']}: the start DEF's routing differs from BEFORE:\n"
                 f"  start:  {routing_of(before_def[entry['net']])}\n"
                 f"  before: {normalise(entry['before'])}")
        encode(block, net, normalise(entry["after"]))
        print(f"{NAME}: {entry['net']} ({entry['pin']}) redrawn")

    design.evalTclString(f"check_antennas -report_file {prefix}_antenna.rpt")
    for entry in patch:
        design.evalTclString(f"check_antennas -verbose -net {entry['net']}")

    design.evalTclString(f"write_db {prefix}.odb")
    # As the finish stage writes them: masters without a timing view are
    # left out of the netlist, and the notch obstructions out of the DEF.
    design.evalTclString("""
      set physical_only {}
      foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
          if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
          }
        }
      }
    """)
    design.evalTclString(f"write_verilog -remove_cells $physical_only {prefix}.v")
    start_netlist = os.path.splitext(start_def)[0] + ".v"
    if not filecmp.cmp(start_netlist, f"{prefix}.v", shallow=False):
        fail(f"the netlist {prefix}.v differs from {start_netlist}")
    for obstruction in block.getObstructions():
        odb.dbObstruction_destroy(obstruction)
    design.evalTclString(f"write_def {prefix}.def")

    # The new DEF differs from the start's in the patched nets alone.
    after_def = def_nets(f"{prefix}.def")
    patched = {entry["net"]: normalise(entry["after"]) for entry in patch}
    if set(after_def) != set(before_def):
        fail("the set of nets changed")
    changed = [name for name in after_def if after_def[name] != before_def[name]]
    for name in changed:
        if name not in patched:
            fail(f"net {name} changed but is not in the patch")
    for name, routing in patched.items():
        if routing_of(after_def[name]) != routing:
            fail(f"{name}: the written routing differs from AFTER:\n"
                 f"  written: {routing_of(after_def[name])}\n  after:   {routing}")
    if outside_nets(f"{prefix}.def") != outside_nets(start_def):
        fail("the DEF outside the NETS section differs from the start DEF")
    print(f"{NAME}: {len(changed)} nets redrawn of {len(after_def)}; "
          f"every other net's routing equals the start DEF's")


main()
