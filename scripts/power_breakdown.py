#!/usr/bin/env python3
# ======================================================================
# power_breakdown.py    Sign-off power by group, unit and clock stage
# ======================================================================

import argparse
import collections
import json
import math
import os
import re
import subprocess
import sys
import tempfile

TOLERANCE_MW = 0.01
CHANGE_LIMIT = 0.02
REGISTERS_PER_GATE = 8
FANOUT_LIMIT = 32

GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
GROUP_NAMES = {
    "clock": "Clock network",
    "sequential": "Sequential",
    "combinational": "Combinational",
    "macro": "SRAM macros",
    "pad": "Pads",
}
GROUP_FIGURES = {
    "clock": "clock_power_mw",
    "sequential": "sequential_power_mw",
    "combinational": "combinational_power_mw",
    "macro": "macro_power_mw",
    "pad": "pad_power_mw",
}
KINDS = ("internal", "switching", "leakage", "total")
KIND_FIGURES = {
    "internal": "internal_power_mw",
    "switching": "switching_power_mw",
    "leakage": "leakage_power_mw",
    "total": "power_mw",
}

QUADRANT_UNITS = {
    "u_pairing": "pairing",
    "u_crossing_match": "crossing match",
    "u_hit_fifo": "hit FIFO",
    "u_ring_writer": "ring writer",
    "u_ring_reader": "ring reader",
    "u_slew_correction": "slew correction",
    "u_ring": "SRAMs",
    "u_slew": "SRAMs",
}
QUADRANT_ORDER = ("pairing", "crossing match", "hit FIFO", "ring writer", "ring reader",
                  "slew correction", "SRAMs", "quadrant glue")
CORE_UNITS = {
    "u_link": "link receiver",
    "u_steer": "steering",
    "u_registers": "register file",
    "u_coincidence": "coincidence",
    "u_tx": "transmit",
    "u_spi": "SPI slave",
    "u_clock_unit": "clock unit",
}
CORE_ORDER = ("link receiver", "steering", "register file", "coincidence", "transmit",
              "SPI slave", "clock unit", "core glue")

STAGES = (
    ("mux", 0, "Glitch-free multiplexer"),
    ("root_trunk", 1, "Root buffer and trunk to the notch corner"),
    ("square", 2, "Square nodes"),
    ("quarter", 3, "Quarter nodes"),
    ("node_281", 4, "281 um nodes"),
    ("tile", 5, "Tile buffers"),
    ("branch", 6, "Branch buffers"),
    ("leaf", 7, "Units: leaf buffers"),
    ("macro", 7, "Units: macro buffers"),
    ("gate", 7, "Units: clock gates, originals"),
    ("gate_clone", 7, "Units: clock gates, clones"),
    ("gated_leaf", 8, "Gated leaf buffers"),
    ("rx", None, "rx_clk tree"),
    ("spi", None, "spi_sck tree"),
    ("tx", None, "Transmit tree"),
    ("pad_buffers", None, "Clock pad buffers and their trees"),
)
CLK_CORE_STAGES = ("root_trunk", "square", "quarter", "node_281", "tile", "branch", "leaf",
                   "macro", "gate", "gate_clone", "gated_leaf")
GATE_STAGES = ("gate", "gate_clone")

REGISTER_CLASSES = (
    ("free", ("leaf",), "Registers on free-running clk_core leaves"),
    ("gated", GATE_STAGES + ("gated_leaf",), "Registers behind a clock gate"),
    ("rx", ("rx",), "Registers on the rx_clk tree"),
    ("spi", ("spi",), "Registers on the spi_sck tree"),
    ("tx", ("tx",), "Registers on the transmit tree"),
    ("mux", ("mux", "pad_buffers"), "Glitch-free multiplexer's own registers"),
)
CANDIDATE_CLOCKS = {"free": "clk_core", "rx": "rx_clk", "spi": "spi_sck", "tx": "tx_clk_div"}

GATE_CLASSES = (
    ("pairing entries", re.compile(r"\.u_pairing\.g_entry\[\d+\]\.u_clock_gate\.u_gate")),
    ("crossing-match entries",
     re.compile(r"\.u_crossing_match\.g_plane\[\d+\]\.g_entry\[\d+\]\.u_clock_gate\.u_gate")),
    ("hit FIFO entries", re.compile(r"\.u_hit_fifo\.g_entry\[\d+\]\.u_clock_gate\.u_gate")),
)

METHODS = (
    ("path", "Instance path"),
    ("net name", "Net names on its pins"),
    ("neighbours", "Neighbours through nets"),
    ("net source", "Repeater, driver of its net"),
    ("net loads", "Repeater, loads of its net"),
    ("none", "Left unattributed"),
)

# The annotation loop that closes the sign-off's activity file
ACTIVITY_LOOP = (
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
)

Power = collections.namedtuple("Power", "cell internal switching leakage total")


class Failure(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return open(path, encoding="utf-8")


# ----------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------

def read_report(path):
    with open_input(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: {error}") from None
    figures = report.get("figures", {})
    needed = [*GROUP_FIGURES.values(), *KIND_FIGURES.values()]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"{path} has no figure {', '.join(missing)}")
    values = {name: float(figures[name]) for name in needed}
    items = report.get("checks", {}).get("power", {}).get("items", [])
    total = [item.get("text", "") for item in items if item.get("name") == "total"]
    if len(total) != 1:
        raise Failure(f"{path} has no total item in its power check")
    values["total_text"] = total[0]
    return values


def read_instances(path):
    power = {}
    with open_input(path) as handle:
        if handle.readline().rstrip("\n") != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Failure(f"{path}:1: unparsed header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line") from None
            if fields[0] in power:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            power[fields[0]] = Power(fields[1], *values)
    return power


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if finished:
                raise Failure(f"{path}:{number}: line after SCRIPT FINISHED")
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif len(fields) == 4 and fields[0] == "CLOCK":
                continue
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            else:
                raise Failure(f"{path}:{number}: unparsed line")
    if not finished:
        raise Failure(f"{path} does not end with SCRIPT FINISHED")
    return groups


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    loop = []
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.rstrip("\n"))
            if match and not loop:
                try:
                    rate, duty = float(match.group(2)), float(match.group(3))
                except ValueError:
                    raise Failure(f"{path}:{number}: unparsed line") from None
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, duty)
                continue
            loop.append(line.strip())
            if len(loop) > len(ACTIVITY_LOOP) or loop[-1] != ACTIVITY_LOOP[len(loop) - 1]:
                raise Failure(f"{path}:{number}: unparsed line")
    if len(loop) != len(ACTIVITY_LOOP):
        raise Failure(f"{path} ends before its annotation loop")
    return activity


def pin_activity(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise Failure(f"no activity for {key}")
    return activity[key][0]


def read_tree(path):
    stages = {}
    directions = {}
    clock_pins = collections.defaultdict(set)
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if number == 1 and line.startswith("#"):
                continue
            if len(fields) == 4 and fields[0] == "STAGE" and fields[3] in CLK_CORE_STAGES:
                stages[fields[1]] = fields[3]
            elif len(fields) == 5 and fields[0] == "MTERM":
                directions[fields[1], fields[2]] = fields[3]
                if fields[4] == "CLOCK":
                    clock_pins[fields[1]].add(fields[2])
            else:
                raise Failure(f"{path}:{number}: unparsed line")
    if not stages:
        raise Failure(f"{path} holds no clk_core tree")
    return stages, directions, clock_pins


def dump_tree(odb):
    open_input(odb).close()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree_levels.tcl")
    with tempfile.TemporaryDirectory() as folder:
        tree = os.path.join(folder, "tree.txt")
        environment = dict(os.environ, TREE_DB=odb, TREE_FILE=tree)
        try:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    env=environment, capture_output=True, text=True, check=False)
        except OSError as error:
            raise Failure(f"openroad did not start: {error}") from None
        errors = [line for line in result.stdout.splitlines() if line.startswith("Error")]
        if result.returncode != 0 or errors:
            raise Failure(f"clock_tree_levels.tcl failed: {(errors or ['exit status'])[0]}")
        return read_tree(tree)


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\[\d+(?::\d+)?\])|([(),;.{}])|(\S))")


class Netlist:
    def __init__(self):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.net_pins = collections.defaultdict(list)
        self.drivers = {}


def tokens_of(path):
    with open_input(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if match.group(5) is not None:
            line = text.count("\n", 0, match.start(5)) + 1
            raise Failure(f"{path}:{line}: unparsed text '{match.group(5)}'")
        position = match.end()
        escaped, word, select, mark = match.group(1, 2, 3, 4)
        if escaped is not None:
            yield "name", escaped[1:]
        elif word is not None:
            yield "name", word
        elif select is not None:
            yield "select", select
        else:
            yield "mark", mark


def read_netlist(path):
    netlist = Netlist()
    stream = tokens_of(path)

    def take(kind=None, value=None):
        token = next(stream, None)
        if token is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise Failure(f"{path}: unparsed netlist near {token}")
        return token

    take("name", "module")
    take("name")
    take("mark", "(")
    while take()[1] != ")":
        pass
    take("mark", ";")

    while True:
        word = take("name")[1]
        if word == "endmodule":
            break

        # Declarations
        if word in ("input", "output", "inout", "wire"):
            token = take()
            bits = [""]
            if token[0] == "select":
                high, low = (int(value) for value in token[1][1:-1].split(":"))
                bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                token = take()
            while True:
                if token[0] != "name":
                    raise Failure(f"{path}: unparsed declaration near {token}")
                if word != "wire":
                    for bit in bits:
                        netlist.ports[token[1] + bit] = word
                token = take("mark")
                if token[1] == ";":
                    break
                if token[1] != ",":
                    raise Failure(f"{path}: unparsed declaration near {token}")
                token = take()
            continue

        # Instances
        name = take("name")[1]
        take("mark", "(")
        pins = []
        token = take()
        while token != ("mark", ")"):
            if token != ("mark", "."):
                raise Failure(f"{path}: unparsed connection of {name}")
            pin = take("name")[1]
            take("mark", "(")
            token = take()
            bus = token == ("mark", "{")
            if bus:
                token = take()
            nets = []
            while token[0] == "name":
                net = token[1]
                token = take()
                if token[0] == "select":
                    net += token[1]
                    token = take()
                nets.append(net)
                if bus and token == ("mark", ","):
                    token = take()
            if bus:
                if token != ("mark", "}") or not nets:
                    raise Failure(f"{path}: unparsed connection {name}/{pin}")
                token = take()
            if token != ("mark", ")") or (len(nets) > 1 and not bus):
                raise Failure(f"{path}: unparsed connection {name}/{pin}")
            if bus:
                # A concatenation lists the bus from its highest bit down.
                pins += [(f"{pin}[{len(nets) - 1 - bit}]", net) for bit, net in enumerate(nets)]
            elif nets:
                pins.append((pin, nets[0]))
            token = take()
            if token == ("mark", ","):
                token = take()
        take("mark", ";")
        if name in netlist.cells:
            raise Failure(f"{path}: instance {name} listed twice")
        netlist.cells[name] = word
        netlist.pins[name] = pins
    return netlist


def connect(netlist, directions):
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = (None, port)
    for name, pins in netlist.pins.items():
        cell = netlist.cells[name]
        for pin, net in pins:
            direction = directions.get((cell, pin))
            if direction is None:
                raise Failure(f"no direction for {cell}/{pin}")
            netlist.net_pins[net].append((name, pin, direction))
            if direction == "OUTPUT":
                if net in netlist.drivers:
                    raise Failure(f"net {net} has two drivers")
                netlist.drivers[net] = (name, pin)


def output_nets(netlist, name):
    return [net for pin, net in netlist.pins[name] if netlist.drivers.get(net) == (name, pin)]


def output_pin(netlist, name):
    return next(pin for pin, net in netlist.pins[name] if netlist.drivers.get(net) == (name, pin))


def input_nets(netlist, name):
    return [net for pin, net in netlist.pins[name] if netlist.drivers.get(net) != (name, pin)]


def loads(netlist, net):
    return [name for name, pin, direction in netlist.net_pins[net] if direction == "INPUT"]


def driver(netlist, net):
    return netlist.drivers.get(net, (None, None))[0]


# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

def group_of(name, power, groups):
    cell = power[name].cell
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if name in groups["clock"]:
        return "clock"
    if name in groups["sequential"]:
        return "sequential"
    return "combinational"


class Sum:
    def __init__(self):
        self.internal = self.switching = self.leakage = self.total = 0.0
        self.cells = 0

    def add(self, entry):
        self.internal += entry.internal
        self.switching += entry.switching
        self.leakage += entry.leakage
        self.total += entry.total
        self.cells += 1


def check_groups(power, groups, report):
    for group, names in groups.items():
        unknown = sorted(names - power.keys())
        if unknown:
            raise Failure(f"{len(unknown)} instances of GROUP {group} have no power, {unknown[0]} first")
    totals = {group: Sum() for group in GROUPS}
    for name, entry in power.items():
        totals[group_of(name, power, groups)].add(entry)
    checks = [(GROUP_FIGURES[group], totals[group].total) for group in GROUPS]
    checks += [(KIND_FIGURES[kind], sum(getattr(totals[group], kind) for group in GROUPS)) for kind in KINDS]
    for figure, watts in checks:
        if abs(watts * 1e3 - report[figure]) > TOLERANCE_MW:
            raise Failure(f"{figure} sums to {watts * 1e3:.4f} mW, the report gives {report[figure]:.4f} mW")
    return totals


# ----------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------

def root_buffer(netlist, tree_stages):
    roots = [name for name, stage in tree_stages.items() if stage == "root_trunk"
             and not any(driver(netlist, net) in tree_stages for net in input_nets(netlist, name))]
    if len(roots) != 1:
        raise Failure("the clk_core tree has no single root buffer")
    return roots[0]


def clock_stages(netlist, power, groups, tree_stages):
    clock_cells = {name for name in groups["clock"] if group_of(name, power, groups) == "clock"}
    stages = {}
    for name, stage in tree_stages.items():
        if name not in clock_cells:
            raise Failure(f"clk_core tree cell {name} is not in the clock group")
        stages[name] = stage

    def walk(starts, stage):
        queue = list(starts)
        while queue:
            name = queue.pop()
            if name in stages:
                continue
            stages[name] = stage
            for net in output_nets(netlist, name):
                queue += [load for load in loads(netlist, net) if load in clock_cells]

    def loads_of(name):
        if name not in netlist.cells:
            raise Failure(f"no cell {name} in the netlist")
        return [load for net in output_nets(netlist, name) for load in loads(netlist, net) if load in clock_cells]

    # Glitch-free multiplexer, back from the clk_core root buffer
    queue = [driver(netlist, net) for net in input_nets(netlist, root_buffer(netlist, tree_stages))]
    while queue:
        name = queue.pop()
        if name in clock_cells and name not in stages:
            stages[name] = "mux"
            queue += [driver(netlist, net) for net in input_nets(netlist, name)]

    # Other trees, forward from their sources
    walk(loads_of("u_pad_rx_clk"), "rx")
    walk(loads_of("u_pad_spi_sck"), "spi")
    tx_source = "u_core.u_clock_unit.u_tx_div_buffer"
    walk([tx_source] if tx_source in clock_cells else [], "tx")
    walk(loads_of("u_pad_clk_beam") + loads_of("u_pad_clk_local"), "pad_buffers")

    unplaced = sorted(clock_cells - stages.keys())
    if unplaced:
        raise Failure(f"{len(unplaced)} clock-group cells have no stage, {unplaced[0]} first")
    return stages


# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

def place_of(name):
    """(scope, unit) of a hierarchical name, with no unit at a quadrant's or
    the core's own level."""
    match = re.match(r"u_core\.u_quadrant_(\d)\.(?:(u_[a-z_]+)\.)?", name)
    if match:
        return f"quadrant {match.group(1)}", QUADRANT_UNITS.get(match.group(2))
    match = re.match(r"u_core\.(?:(u_[a-z_]+)\.)?", name)
    if match:
        return "core", CORE_UNITS.get(match.group(1))
    return None, None


def instance_unit(name):
    scope, unit = place_of(name + ".")
    if scope is None:
        return None
    if unit is None:
        unit = "quadrant glue" if scope.startswith("quadrant") else "core glue"
    return scope, unit


def is_repeater(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def attribute(netlist, power, groups, stages):
    labels = {}
    methods = {}
    logic = []
    repeaters = []
    for name in netlist.cells:
        group = group_of(name, power, groups)
        if group == "pad" or (group == "clock" and stages[name] not in GATE_STAGES):
            continue
        unit = instance_unit(name)
        if unit:
            labels[name] = unit
            methods[name] = "path"
        elif is_repeater(netlist.cells[name]) and input_nets(netlist, name):
            repeaters.append(name)
        else:
            logic.append(name)

    clock_nets = {net for name in stages for net in output_nets(netlist, name)}

    # Repair buffers and hold cells are looked through, so that a net is
    # known by the name that it has at its driver.
    def source(net):
        seen = set()
        while True:
            name = driver(netlist, net)
            if name is None or name in stages or name in seen or not is_repeater(netlist.cells[name]):
                return net
            seen.add(name)
            net = input_nets(netlist, name)[0]

    sink_cache = {}

    def sinks(net):
        if net not in sink_cache:
            found = []
            for name in loads(netlist, net):
                if is_repeater(netlist.cells[name]) and name not in stages:
                    for output in output_nets(netlist, name):
                        found += sinks(output)
                else:
                    found.append(name)
            sink_cache[net] = found
        return sink_cache[net]

    def logical_nets(name):
        outputs = output_nets(netlist, name)
        nets = [(net, True) for net in outputs]
        nets += [(source(net), False) for net in input_nets(netlist, name)]
        return [(net, is_output) for net, is_output in nets if net not in clock_nets]

    def majority(votes):
        return max(sorted(votes), key=votes.get)

    # Named nets
    unnamed = []
    for name in logic:
        votes = collections.Counter()
        for net, is_output in logical_nets(name):
            scope, unit = place_of(net)
            if unit:
                votes[scope, unit] += 1
        if votes:
            labels[name] = majority(votes)
            methods[name] = "net name"
        else:
            unnamed.append(name)

    # Neighbours through nets
    neighbours = {}
    for name in unnamed:
        near = []
        for net, is_output in logical_nets(name):
            if len(sinks(net)) > FANOUT_LIMIT:
                continue
            if is_output:
                near += sinks(net)
            elif driver(netlist, net) is not None:
                near.append(driver(netlist, net))
        neighbours[name] = near
    rounds = 0
    while unnamed:
        found = {}
        for name in unnamed:
            votes = collections.Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                found[name] = majority(votes)
        if not found:
            break
        rounds += 1
        for name, unit in found.items():
            labels[name] = unit
            methods[name] = "neighbours"
        unnamed = [name for name in unnamed if name not in found]

    # Repeaters
    for name in repeaters:
        origin = driver(netlist, source(input_nets(netlist, name)[0]))
        if origin in labels:
            labels[name] = labels[origin]
            methods[name] = "net source"
            continue
        votes = collections.Counter(labels[end] for net in output_nets(netlist, name)
                                    for end in sinks(net) if end in labels)
        if votes:
            labels[name] = majority(votes)
            methods[name] = "net loads"
    for name in unnamed + repeaters:
        methods.setdefault(name, "none")
    return labels, methods, rounds


# ----------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------

def clock_pin(netlist, clock_pins, name):
    cell = netlist.cells[name]
    found = [(pin, net) for pin, net in netlist.pins[name] if pin in clock_pins.get(cell, ())]
    if len(found) != 1:
        raise Failure(f"{name} has {len(found)} connected clock pins")
    return found[0]


Register = collections.namedtuple("Register", "kind clock_rate gate")


def registers_by_clock(netlist, power, groups, stages, clock_pins, activity):
    registers = {}
    for name in sorted(groups["sequential"]):
        if group_of(name, power, groups) != "sequential":
            continue
        pin, net = clock_pin(netlist, clock_pins, name)
        source = driver(netlist, net)
        kind = next((kind for kind, kind_stages, label in REGISTER_CLASSES if stages.get(source) in kind_stages),
                    None)
        if kind is None:
            raise Failure(f"{name} is clocked from {source}, which ends no clock tree")
        gate = None
        if kind == "gated":
            gate = source
            if stages[source] == "gated_leaf":
                gate = driver(netlist, input_nets(netlist, source)[0])
                if stages.get(gate) not in GATE_STAGES:
                    raise Failure(f"gated leaf buffer {source} is driven by {gate}, which is no clock gate")
        registers[name] = Register(kind, pin_activity(activity, name, pin), gate)
    return registers


def clock_energy(netlist, power, registers, activity):
    """Internal energy per clock transition of each register cell, from the
    registers whose data pins and output never moved in the workload."""
    samples = collections.defaultdict(list)
    for name, register in registers.items():
        quiet = all(pin_activity(activity, name, pin) == 0 for pin, net in netlist.pins[name]
                    if pin in ("D", "SCD", "Q"))
        if quiet and register.clock_rate > 0:
            samples[power[name].cell].append(power[name].internal / register.clock_rate)
    return {cell: sorted(values)[len(values) // 2] for cell, values in samples.items()}


def gate_class(name):
    return next((label for label, pattern in GATE_CLASSES if pattern.search(name)), "any other")


def register_stem(name):
    scope, unit = instance_unit(name)
    stem = re.sub(r"\$.*$", "", name)
    stem = re.sub(r"^u_core\.(u_quadrant_\d\.)?", "", stem)
    if unit not in ("quadrant glue", "core glue"):
        stem = stem.split(".", 1)[1]
    return unit, re.sub(r"\[\d+\]", "[*]", stem)


def candidates_of(power, stages, registers, energy, activity, gate_cost):
    banks = collections.defaultdict(list)
    for name, register in registers.items():
        if register.kind not in CANDIDATE_CLOCKS or register.clock_rate <= 0 or instance_unit(name) is None:
            continue
        change = pin_activity(activity, name, "Q") / (register.clock_rate / 2)
        banks[register_stem(name) + (register.kind,)].append((name, change))
    candidates = []
    for (unit, stem, kind), members in banks.items():
        highest = max(change for name, change in members)
        if highest >= CHANGE_LIMIT:
            continue
        clock_internal = 0.0
        for name, change in members:
            if power[name].cell not in energy:
                raise Failure(f"no quiet register of {power[name].cell} to measure its clock energy")
            clock_internal += min(power[name].internal, energy[power[name].cell] * registers[name].clock_rate)
        gates = math.ceil(len(members) / REGISTERS_PER_GATE)
        candidates.append({
            "unit": unit, "stem": stem, "clock": CANDIDATE_CLOCKS[kind], "registers": len(members),
            "change": highest, "power": sum(power[name].total for name, change in members),
            "clock_internal": clock_internal, "gates": gates,
            "saving": clock_internal * (1 - highest) - gates * gate_cost})
    candidates.sort(key=lambda item: (-item["saving"], item["unit"], item["stem"]))
    return candidates


# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.3f}"


def count(value):
    return f"{value:,}"


def percent(fraction):
    return f"{fraction * 100:.2f}"


def spread(fractions):
    if not fractions:
        return "--"
    return " / ".join(percent(value) for value in (min(fractions), sum(fractions) / len(fractions), max(fractions)))


def table(headers, rows):
    columns = list(zip(headers, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    numeric = [index > 0 and all(re.fullmatch(r"[-0-9.,/ ]*", cell) for cell in column[1:])
               for index, column in enumerate(columns)]

    def line(cells):
        return "  ".join(cell.rjust(width) if right else cell.ljust(width)
                         for cell, width, right in zip(cells, widths, numeric)).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return [rule, line(headers), rule, *(line(row) for row in rows), rule, ""]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""]


def paragraph(*sentences):
    lines = []
    current = ""
    for word in " ".join(sentences).split():
        if current and len(current) + 1 + len(word) > 76:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}".strip()
    return lines + [current, ""]


# ----------------------------------------------------------------------
# Run summary
# ----------------------------------------------------------------------

SUMMARY_FORMAT = "scripts/power_breakdown.py summary 1"
SUMMARY_PARTS = ("groups", "units", "quadrants", "stages", "register_classes", "gate_classes")


def sum_figures(total):
    return {"cells": total.cells, "internal_mw": total.internal * 1e3, "switching_mw": total.switching * 1e3,
            "leakage_mw": total.leakage * 1e3, "total_mw": total.total * 1e3}


class Before:
    def __init__(self, path):
        with open_input(path) as handle:
            try:
                summary = json.load(handle)
            except json.JSONDecodeError as error:
                raise Failure(f"{path}: {error}") from None
        if not isinstance(summary, dict) or summary.get("format") != SUMMARY_FORMAT:
            raise Failure(f"{path} is not a summary written by scripts/power_breakdown.py")
        missing = [part for part in ("run",) + SUMMARY_PARTS if part not in summary]
        if missing:
            raise Failure(f"{path} has no {', '.join(missing)}")
        self.path = path
        self.run = str(summary["run"])
        self.summary = summary

    def figure(self, part, key, field):
        value = self.summary[part].get(key, {}).get(field)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{self.path} has no figure {part} / {key} / {field}")
        return value

    def text(self, part, key, field):
        value = self.figure(part, key, field)
        return count(int(value)) if field == "cells" else f"{value:.3f}"


def compared_table(headers, rows, keys, part, fields, before):
    """The table with a column of the earlier run's figure after each
    column in fields (column index: summary field)."""
    if before is None:
        return table(headers, rows)
    wide_headers = []
    for index, header in enumerate(headers):
        wide_headers.append(header)
        if index in fields:
            wide_headers.append(f"Before ({before.run})")
    wide_rows = []
    for row, key in zip(rows, keys):
        wide = []
        for index, cell in enumerate(row):
            wide.append(cell)
            if index in fields:
                wide.append(before.text(part, key, fields[index]) if cell else "")
        wide_rows.append(wide)
    return table(wide_headers, wide_rows)


def write_tables(arguments, report, power, groups, group_totals, netlist, stages, labels, methods, rounds,
                 registers, energy, activity, clock_pins, before):
    out = []
    summary = {"format": SUMMARY_FORMAT, "run": arguments.run, "report": report["total_text"]}
    summary.update({part: {} for part in SUMMARY_PARTS})
    gated_leaves = any(stage == "gated_leaf" for stage in stages.values())
    tree_script = "flow/lowpower/clock_trunk.tcl" if gated_leaves else "flow/clock_trunk.tcl"
    title = f"Pearlite-L0T power breakdown, run {arguments.run}"
    out += [".. " + "=" * 70,
            f".. {os.path.basename(arguments.output)}    Power by group, unit and clock stage",
            ".. " + "=" * 70,
            ".. Generated by scripts/power_breakdown.py from the files of section 1. Do not edit.",
            "",
            "=" * len(title), title, "=" * len(title), ""]

    # Sources
    comparison = ""
    if before is not None:
        comparison = (f"Each figure of sections 4 to 6 is followed by that of run {before.run} in a column headed"
                      f" Before ({before.run}), read from the summary that this script wrote for that run.")
    out += section(1, "Sources")
    out += paragraph(
        f"The figures are those of the sign-off power check of run {arguments.run}, which reported",
        f"\"{report['total_text']}\".",
        "The power of each leaf instance, the tool's clock and sequential groups, the pin activity that",
        "the power was computed with and the group totals were read from the sign-off's own files.",
        "Connectivity was read from the final netlist, and the stage of every clk_core tree cell was",
        "found in the final database by scripts/clock_tree_levels.tcl.",
        f"Every group sum equals the report's figure to {TOLERANCE_MW} mW, or the script fails.",
        comparison,
        "The files read are listed in the next table.")
    files = [("Sign-off report", arguments.report), ("Power per instance", arguments.instances),
             ("Clock and sequential groups", arguments.clocks), ("Pin activity", arguments.activity),
             ("Final database", arguments.odb), ("Final netlist", arguments.netlist)]
    if before is not None:
        files.append((f"Summary of run {before.run}", before.path))
    summary["sources"] = dict(files)
    out += table(["File", "Path"], [[label, f"``{path}``"] for label, path in files])

    # Attribution
    method_sums = collections.defaultdict(Sum)
    for name, method in methods.items():
        if power[name].total > 0:
            method_sums[method].add(power[name])
    out += section(2, "Attribution to units")
    out += paragraph(
        "Registers, clock gates, tie cells and SRAMs carry the RTL path of their unit in their names",
        "and are given that unit.",
        "A logic cell without a path takes the unit that most of the net names on its pins point to.",
        "Only names below a unit count (u_core.u_quadrant_2.u_pairing and the like), and a net is read",
        "through its repair buffers and hold cells by the name that it has at its driver.",
        "A logic cell without such a name takes the unit most common among its neighbours, which are",
        "the driver of each input net and the loads of its output net, in rounds until no cell is",
        f"added ({rounds} rounds).",
        f"Clock nets and nets with more than {FANOUT_LIMIT} loads are not followed.",
        "Repair buffers, hold cells and other repeaters take the unit of the cell that drives their net",
        "through the repeater chain or, where that is a pad or a port, the unit most common among the",
        "loads of the chain.",
        "Clock network cells other than the clock gates, and the pad cells, are rows of their own.")
    out += paragraph(
        "The cells that draw power are counted by the way that their unit was found in the next table.",
        f"{count(method_sums['none'].cells)} cells with {method_sums['none'].total * 1e6:.2f} uW in all",
        "were left unattributed.")
    out += table(["Unit found by", "Cells", "Power (mW)"],
                 [[label, count(method_sums[method].cells), mw(method_sums[method].total)]
                  for method, label in METHODS])

    # Estimates
    gate_cells = sorted(name for name, stage in stages.items() if stage in GATE_STAGES)
    enabled = {}
    for name in gate_cells:
        clock_rate = pin_activity(activity, name, "CLK")
        if clock_rate <= 0:
            raise Failure(f"clock gate {name} has no clock activity")
        enabled[name] = pin_activity(activity, name, "GCLK") / clock_rate
    quiet_gates = [name for name in gate_cells if enabled[name] < CHANGE_LIMIT]
    if not quiet_gates:
        raise Failure("no clock gate is enabled in under the change limit to give a gate's cost")
    gate_cost = sum(power[name].total for name in quiet_gates) / len(quiet_gates)
    out += section(3, "Estimates")
    out += paragraph(
        "Every power figure is the sign-off tool's, summed over instances, except the estimates of",
        "section 9, which are made as given here.",
        "The clock-pin internal power of a register is the internal energy per clock transition of its",
        "cell times its clock-pin transitions.",
        "That energy is the median over the registers of the cell whose D, SCD and Q pins did not move",
        "in the workload (" + ", ".join(f"{cell.replace('sg13g2_', '')} {value * 1e15:.1f} fJ"
                                        for cell, value in sorted(energy.items())) + ").",
        "The register's own internal power is taken where that is lower, as it is for many registers",
        "whose outputs are high for part of the run.",
        "The change fraction of a register is its Q transitions over half its clock-pin transitions.",
        "That of a bank is the highest of its registers, which is a lower bound on the fraction of",
        "cycles in which a gate for the whole bank would be enabled.",
        "The saving of a bank is its registers' clock-pin internal power times one less its change",
        f"fraction, less one clock gate per {REGISTERS_PER_GATE} registers at {gate_cost * 1e6:.3f} uW.",
        f"That is the mean power of the {count(len(quiet_gates))} gate cells of the layout that are",
        f"enabled in under {CHANGE_LIMIT * 100:.0f}% of cycles.")

    # Groups
    out += section(4, "Power by group")
    out += paragraph(
        "The tool's groups are rebuilt from clocks.log in the next table.",
        "Pads are every sg13g2_IOPad cell and macros the eight SRAMs.",
        "The clock network is the rest of the clock group, clock gates included, and the sequential",
        "group the rest of the registers and latches.")
    rows = [[GROUP_NAMES[group], count(group_totals[group].cells),
             *(mw(getattr(group_totals[group], kind)) for kind in KINDS), f"{report[GROUP_FIGURES[group]]:.3f}"]
            for group in GROUPS]
    rows.append(["Total", count(sum(group_totals[group].cells for group in GROUPS)),
                 *(mw(sum(getattr(group_totals[group], kind) for group in GROUPS)) for kind in KINDS),
                 f"{report['power_mw']:.3f}"])
    for group in GROUPS:
        summary["groups"][group] = dict(sum_figures(group_totals[group]), report_mw=report[GROUP_FIGURES[group]])
    summary["groups"]["total"] = {field: sum(summary["groups"][group][field] for group in GROUPS)
                                  for field in ("cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw")}
    summary["groups"]["total"]["report_mw"] = report["power_mw"]
    out += compared_table(["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                           "Report (mW)"], rows, [*GROUPS, "total"], "groups",
                          {1: "cells", 2: "internal_mw", 3: "switching_mw", 4: "leakage_mw", 5: "total_mw",
                           6: "report_mw"}, before)

    # Units
    columns = ("sequential", "combinational", "gate", "macro")
    unit_power = collections.defaultdict(collections.Counter)
    unit_cells = collections.Counter()
    other_rows = collections.defaultdict(Sum)
    for name in netlist.cells:
        entry = power[name]
        group = group_of(name, power, groups)
        if group == "pad":
            other_rows["Pads"].add(entry)
        elif group == "clock" and stages[name] not in GATE_STAGES:
            other_rows["Clock network"].add(entry)
        elif name in labels:
            unit_power[labels[name]]["gate" if group == "clock" else group] += entry.total
            unit_cells[labels[name]] += entry.total > 0
        elif entry.total > 0:
            other_rows["Unattributed"].add(entry)

    def unit_row(label, keys):
        values = [sum(unit_power[key][column] for key in keys) for column in columns]
        cells = sum(unit_cells[key] for key in keys)
        summary["units"][label] = {"registers_mw": values[0] * 1e3, "logic_mw": values[1] * 1e3,
                                   "gates_mw": values[2] * 1e3, "srams_mw": values[3] * 1e3,
                                   "total_mw": sum(values) * 1e3, "cells": cells}
        return [label, *(mw(value) for value in values), mw(sum(values)), count(cells)]

    quadrants = [f"quadrant {number}" for number in range(4)]
    out += section(5, "Power by unit")
    out += paragraph(
        "The power of each unit is split by cell class in the next table, with the units of the four",
        "quadrants summed.",
        "Registers are the sequential group, logic the combinational group with its buffers, and clock",
        "gates the u_clock_gate.u_gate cells with their clones.",
        "The glue of a quadrant or of the core is the logic at its own level, outside its units.",
        "Cells that draw no power (fillers, unconnected antenna diodes) are left out of the counts.")
    rows = [unit_row(f"{unit}, four quadrants", [(quadrant, unit) for quadrant in quadrants])
            for unit in QUADRANT_ORDER]
    rows.append(unit_row("Four quadrants", [(quadrant, unit) for quadrant in quadrants for unit in QUADRANT_ORDER]))
    rows += [unit_row(unit, [("core", unit)]) for unit in CORE_ORDER]
    for label in ("Clock network", "Pads", "Unattributed"):
        rows.append([label, "", "", "", "", mw(other_rows[label].total), count(other_rows[label].cells)])
        summary["units"][label] = {"total_mw": other_rows[label].total * 1e3, "cells": other_rows[label].cells}
    grand = sum(sum(values.values()) for values in unit_power.values())
    grand += sum(total.total for total in other_rows.values())
    if abs(grand * 1e3 - report["power_mw"]) > TOLERANCE_MW:
        raise Failure(f"the units sum to {grand * 1e3:.4f} mW, the report gives {report['power_mw']:.4f} mW")
    rows.append(["Total", "", "", "", "", mw(grand), ""])
    summary["units"]["Total"] = {"total_mw": grand * 1e3}
    out += compared_table(["Unit", "Registers (mW)", "Logic (mW)", "Clock gates (mW)", "SRAMs (mW)", "Total (mW)",
                           "Cells"], rows, [row[0] for row in rows], "units",
                          {1: "registers_mw", 2: "logic_mw", 3: "gates_mw", 4: "srams_mw", 5: "total_mw",
                           6: "cells"}, before)

    out += paragraph("The total of each unit in each quadrant is given in the next table.")
    rows = []
    for unit in QUADRANT_ORDER + (None,):
        units = QUADRANT_ORDER if unit is None else (unit,)
        values = [sum(sum(unit_power[quadrant, key].values()) for key in units) for quadrant in quadrants]
        rows.append([unit or "Quadrant", *(mw(value) for value in values), mw(sum(values))])
        summary["quadrants"][unit or "Quadrant"] = {f"quadrant_{number}_mw": value * 1e3
                                                    for number, value in enumerate(values)}
        summary["quadrants"][unit or "Quadrant"]["four_mw"] = sum(values) * 1e3
    out += table(["Unit (mW)", "Quadrant 0", "Quadrant 1", "Quadrant 2", "Quadrant 3", "Four"], rows)

    # Clock stages
    out += section(6, "Clock network by stage")
    out += paragraph(
        "The clock network is split by tree stage in the next table.",
        f"The depth of a clk_core stage is its depth in the tree that {tree_script} builds, with",
        "the trunk repeaters of an edge counted with the node that they feed.",
        "The clock gates share the unit depth with the leaf and macro buffers.",
        "The gated leaf buffers that the clock gates drive are the stage below them." if gated_leaves else "",
        "The other trees were built by the stock tree builder (``clkbuf_N_`` cells) and hold their wire",
        "buffers, scan clock multiplexers and dummy loads.",
        "The clock pad cells are in the pad group and are not listed.")
    rows = []
    keys = []
    tree_sum = Sum()
    network_sum = Sum()
    for stage, depth, label in STAGES:
        members = sorted(name for name, value in stages.items() if value == stage)
        stage_sum = Sum()
        for member in members:
            stage_sum.add(power[member])
            network_sum.add(power[member])
            if stage in CLK_CORE_STAGES:
                tree_sum.add(power[member])
        types = collections.Counter(netlist.cells[member].replace("sg13g2_", "") for member in members)
        summary["stages"][stage] = dict(sum_figures(stage_sum), depth=depth, cell_types=dict(types.most_common()))

        # A tree without gated leaf buffers (release 1.1) has no row for them.
        listed = stage != "gated_leaf" or members or (before and before.figure("stages", stage, "cells") > 0)
        if listed:
            rows.append([label, "--" if depth is None else str(depth), count(len(members)),
                         ", ".join(f"{cell} ({number})" for cell, number in types.most_common()),
                         mw(stage_sum.internal), mw(stage_sum.switching), mw(stage_sum.total)])
            keys.append(stage)
        if stage == CLK_CORE_STAGES[-1]:
            rows.append(["clk_core tree", "", count(tree_sum.cells), "", mw(tree_sum.internal),
                         mw(tree_sum.switching), mw(tree_sum.total)])
            keys.append("clk_core_tree")
            summary["stages"]["clk_core_tree"] = sum_figures(tree_sum)
    if abs(network_sum.total * 1e3 - report["clock_power_mw"]) > TOLERANCE_MW:
        raise Failure("the clock stages do not sum to the clock group")
    rows.append(["Clock network", "", count(network_sum.cells), "", mw(network_sum.internal),
                 mw(network_sum.switching), mw(network_sum.total)])
    keys.append("clock_network")
    summary["stages"]["clock_network"] = sum_figures(network_sum)
    out += compared_table(["Stage", "Depth", "Cells", "Cell types", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                          rows, keys, "stages", {2: "cells", 4: "internal_mw", 5: "switching_mw", 6: "total_mw"},
                          before)

    # Register clock pins
    root = root_buffer(netlist, {name: stage for name, stage in stages.items() if stage in CLK_CORE_STAGES})
    root_rate = pin_activity(activity, root, output_pin(netlist, root))
    out += section(7, "Register clock pins")
    out += paragraph(
        "The sequential group is split by what drives each register's clock pin in the next table,",
        "with the SRAMs after it.",
        "The activity is the mean of the clock pins' transitions per second, also given as a share of",
        f"the {root_rate / 1e6:.1f} million of the clk_core root buffer's output.")
    rows = []
    sequential_sum = Sum()
    for kind, kind_stages, label in REGISTER_CLASSES:
        members = sorted(name for name, register in registers.items() if register.kind == kind)
        kind_sum = Sum()
        for member in members:
            kind_sum.add(power[member])
            sequential_sum.add(power[member])
        rate = sum(registers[member].clock_rate for member in members) / max(len(members), 1)
        rows.append([label, count(len(members)), mw(kind_sum.internal), mw(kind_sum.switching),
                     mw(kind_sum.total), f"{rate / 1e6:.2f}", percent(rate / root_rate)])
        summary["register_classes"][kind] = dict(sum_figures(kind_sum), clock_rate_per_s=rate)
    if abs(sequential_sum.total * 1e3 - report["sequential_power_mw"]) > TOLERANCE_MW:
        raise Failure("the register classes do not sum to the sequential group")
    rows.append(["Sequential group", count(sequential_sum.cells), mw(sequential_sum.internal),
                 mw(sequential_sum.switching), mw(sequential_sum.total), "", ""])
    summary["register_classes"]["sequential"] = sum_figures(sequential_sum)
    sram_sum = Sum()
    sram_rates = []
    for name in sorted(name for name in netlist.cells if group_of(name, power, groups) == "macro"):
        sram_sum.add(power[name])
        for pin, net in netlist.pins[name]:
            if pin in clock_pins.get(netlist.cells[name], ()) and stages.get(driver(netlist, net)) == "macro":
                sram_rates.append(pin_activity(activity, name, pin))
    if not sram_rates:
        raise Failure("no SRAM clock pin is driven by a macro buffer")
    rate = sum(sram_rates) / len(sram_rates)
    rows.append([f"SRAMs ({len(sram_rates)} clock pins)", count(sram_sum.cells), mw(sram_sum.internal),
                 mw(sram_sum.switching), mw(sram_sum.total), f"{rate / 1e6:.2f}", percent(rate / root_rate)])
    summary["register_classes"]["srams"] = dict(sum_figures(sram_sum), clock_pins=len(sram_rates),
                                                clock_rate_per_s=rate)
    out += table(["Clock pins", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Activity (10^6/s)",
                  "Of clk_core (%)"], rows)

    # Clock gates
    out += section(8, "Clock gates")
    if gated_leaves:
        clones = ("made in the layout, one for each cluster of up to 16 registers within 200 um.",
                  "The registers of a gate are counted through its gated leaf buffers.")
    else:
        clones = ("made in the layout so that no gate drives more than three registers.",)
    out += paragraph(
        "The clock gates of the netlist are counted by class in the next table, with the clones that",
        tree_script, *clones,
        "The enabled fraction of a gate is its GCLK transitions over its CLK transitions in the",
        "workload, given over the gates of the netlist, since every clone shares the enable of its",
        "original.")
    for name in gate_cells:
        original = re.sub(r"_clone_\d+$", "", name)
        if enabled.get(original) != enabled[name]:
            raise Failure(f"clock gate {name} is enabled apart from its original")
    behind = collections.Counter(gate_class(register.gate) for register in registers.values()
                                 if register.kind == "gated")
    rows = []
    for label in [label for label, pattern in GATE_CLASSES] + ["any other", None]:
        members = [name for name in gate_cells if label is None or gate_class(name) == label]
        originals = [name for name in members if stages[name] == "gate"]
        gated = sum(behind.values()) if label is None else behind[label]
        fractions = [enabled[name] for name in originals]
        rows.append([label or "All", count(len(originals)), count(len(members) - len(originals)), count(gated),
                     mw(sum(power[name].total for name in members)), spread(fractions)])
        summary["gate_classes"][label or "All"] = {
            "gates": len(originals), "clones": len(members) - len(originals), "registers": gated,
            "total_mw": sum(power[name].total for name in members) * 1e3,
            "enabled_min": min(fractions, default=None), "enabled_max": max(fractions, default=None),
            "enabled_mean": sum(fractions) / len(fractions) if fractions else None}
    out += table(["Class", "Gates", "Clones", "Registers", "Power (mW)", "Enabled min / mean / max (%)"], rows)

    # Candidates
    candidates = candidates_of(power, stages, registers, energy, activity, gate_cost)
    out += section(9, "Clock-gating candidates")
    out += paragraph(
        f"{count(len(candidates))} register banks on free-running clocks change their outputs in under",
        f"{CHANGE_LIMIT * 100:.0f}% of their clock cycles, with an estimated saving of",
        f"{mw(sum(item['saving'] for item in candidates if item['saving'] > 0))} mW in all.",
        "The ten largest are listed in the next table.",
        "A bank is a register name with its indices merged, summed over the four quadrants for a unit",
        "of the quadrant, since one RTL change serves all four.")
    rows = [[item["unit"], f"``{item['stem']}``", item["clock"], count(item["registers"]), percent(item["change"]),
             mw(item["power"]), mw(item["clock_internal"]), str(item["gates"]), mw(item["saving"])]
            for item in candidates[:10]]
    out += table(["Unit", "Registers", "Clock", "Count", "Change (%)", "Power (mW)", "Clock pin (mW)", "Gates",
                  "Saving (mW)"], rows)
    return out, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--compare")
    arguments = parser.parse_args()
    before = None if arguments.compare is None else Before(arguments.compare)

    report = read_report(arguments.report)
    power = read_instances(arguments.instances)
    groups = read_groups(arguments.clocks)
    group_totals = check_groups(power, groups, report)
    activity = read_activity(arguments.activity)
    tree_stages, directions, clock_pins = dump_tree(arguments.odb)

    netlist = read_netlist(arguments.netlist)
    connect(netlist, directions)
    missing = sorted(netlist.cells.keys() - power.keys())
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power, {missing[0]} first")
    extra = sorted(name for name in power.keys() - netlist.cells.keys() if power[name].total != 0)
    if extra:
        raise Failure(f"{len(extra)} instances that draw power are not in the netlist, {extra[0]} first")

    stages = clock_stages(netlist, power, groups, tree_stages)
    labels, methods, rounds = attribute(netlist, power, groups, stages)
    registers = registers_by_clock(netlist, power, groups, stages, clock_pins, activity)
    energy = clock_energy(netlist, power, registers, activity)

    lines, summary = write_tables(arguments, report, power, groups, group_totals, netlist, stages, labels,
                                  methods, rounds, registers, energy, activity, clock_pins, before)
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"power_breakdown: {arguments.output} written")
    if arguments.summary:
        with open(arguments.summary, "w", encoding="utf-8") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")
        print(f"power_breakdown: {arguments.summary} written")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        sys.exit(f"power_breakdown: error: {error}")
