# ======================================================================
# handoff_readback.py    Every hand-off view read back by its own tool
# ======================================================================
#
# Run as: python3 scripts/handoff_readback.py --handoff DIR [--only VIEW,...]
#
# A view fails when it is missing or empty, when its reader fails or
# reports a fault, or when a timing model's port slack strays from the
# layout's by more than the tolerance.

import argparse
import os
import re
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"slow": "slow", "typ": "nominal", "fast": "fast"}
SPEF_SCALE = {"slow": 1.12, "nominal": 1.0, "fast": 0.88}
MODES = ("beam", "standalone", "shift")
MODEL_MODES = ("beam", "standalone")
CLOCKS = {
    "beam": {"clk_beam", "clk_local", "clk_core", "rx_clk", "spi_sck", "tx_clk_div", "tx_clk"},
    "standalone": {"clk_beam", "clk_local", "clk_core", "rx_clk", "spi_sck", "tx_clk_div", "tx_clk"},
    "shift": {"clk_beam", "clk_local", "clk_core", "tx_clk"},
}
SUPPLY_PORTS = 4

# The rows end at the notch edge, and a cell's Metal1 rail is centred on
# the row edge, so the abstract may reach past that edge by a rail's half
# width. An abstract that keeps the keep-out obstructions reaches across
# the whole notch.
NOTCH_REACH_UM = 1.0

# The transmit bus is launched by clocks made inside the chip, which the
# model cannot relate to a port, so it has no arc there.
NO_ARC = {"tx_data[0]"}


def views():
    table = [("gds", "pearlite.gds"), ("lef", "pearlite.lef"),
             ("netlist", "netlist/pearlite.v"), ("netlist_physical", "netlist/pearlite_physical.v")]
    table += [(f"spef_{corner}", f"spef/{name}.spef") for corner, name in CORNERS.items()]
    table += [(f"liberty_{mode}_{corner}", f"liberty/pearlite_{mode}_{corner}.lib")
              for corner in CORNERS for mode in MODEL_MODES]
    table += [(f"sdc_{mode}", f"sdc/{mode}.sdc") for mode in MODES]
    return table


def run(command, log, env=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})})
    with open(log) as output:
        return result.returncode, output.read()


def tool_error(text):
    lines = [line for line in text.splitlines() if re.search(r"\[ERROR|^Error|FAIL|Traceback", line)]
    return lines[0].strip() if lines else "no message"


class Readback:
    def __init__(self, handoff, work, only, tolerance, threads):
        self.handoff = handoff
        self.work = work
        self.only = only
        self.tolerance = tolerance
        self.threads = threads
        self.results = {}
        self.facts = {}
        self.port_rows = []

    def wanted(self, key):
        return not self.only or key in self.only

    def path(self, relative):
        return os.path.join(self.handoff, relative)

    def result(self, key, passed, detail):
        if key not in self.results or self.results[key][0]:
            self.results[key] = (passed, detail)

    def openroad(self, script, log, env):
        return run(["openroad", "-no_init", "-no_splash", "-threads", str(self.threads), "-exit",
                    os.path.join(SCRIPTS, script)], log, {"HANDOFF": self.handoff, **env})

    # ------------------------------------------------------------------
    # GDS, abstract
    # ------------------------------------------------------------------

    def read_gds(self):
        command = [os.environ.get("PYTHON_EXE", sys.executable), os.path.join(SCRIPTS, "handoff_read_gds.py"),
                   self.path("pearlite.gds")]
        status, text = run(command, os.path.join(self.work, "gds.log"))
        match = re.search(r"^GDS  top (\S+)  bbox (\S+) (\S+) (\S+) (\S+)  layers (\d+)", text, re.M)
        if status or not match:
            self.result("gds", False, f"KLayout: {tool_error(text)}")
            return
        top, x0, y0, x1, y1, layers = match.groups()
        size = (float(x1) - float(x0), float(y1) - float(y0))
        self.facts["gds_size"] = size
        self.result("gds", True, f"KLayout: top {top}, {size[0]:g} x {size[1]:g} um, {layers} layers")

    def read_lef(self):
        status, text = self.openroad("handoff_read_lef.tcl", os.path.join(self.work, "lef.log"),
                                     {"HANDOFF_LEF": self.path("pearlite.lef"),
                                      "HANDOFF_NOTCH": self.path("logs/notch_box.txt")})
        match = re.search(r"^LEF  macro (\S+)  class (\S+)  size (\S+) (\S+)  pins (\d+) signal (\d+) supply"
                          r"  obstructions (\d+) on (\d+) layers  (\d+) in the notch reaching (\S+)", text, re.M)
        if status or not match:
            self.result("lef", False, f"OpenROAD read_lef: {tool_error(text)}")
            return
        name, kind, width, height, signal, supply, shapes, layers, in_notch, reach = match.groups()
        self.facts["lef_size"] = (float(width), float(height))
        self.facts["lef_signal"] = int(signal)
        passed = (kind == "BLOCK" and int(supply) == SUPPLY_PORTS and int(shapes) > 0
                  and float(reach) <= NOTCH_REACH_UM)
        self.result("lef", passed, f"OpenROAD: {kind} {float(width):g} x {float(height):g} um, "
                                   f"{signal}+{supply} pins, obstructions on {layers} layers, "
                                   f"{in_notch} reaching {float(reach):g} um into the notch")

    # ------------------------------------------------------------------
    # Netlists, parasitics and constraints
    # ------------------------------------------------------------------

    def read_netlist(self):
        timing = any(self.wanted(key) for key, _ in views() if key.startswith(("spef_", "sdc_")))
        status, text = self.openroad("handoff_read_netlist.tcl", os.path.join(self.work, "netlist.log"),
                                     {"HANDOFF_NETLIST": self.path("netlist/pearlite.v"),
                                      "HANDOFF_WORK": self.work, "HANDOFF_TIMING": "1" if timing else "0"})
        match = re.search(r"^NETLIST  instances (\d+)  ports (\d+)  nets (\d+)", text, re.M)
        if not match:
            self.result("netlist", False, f"OpenROAD link: {tool_error(text)}")
        else:
            instances, ports, nets = (int(value) for value in match.groups())
            self.facts["netlist"] = (instances, ports, nets)
            self.result("netlist", instances > 0 and ports > 0,
                        f"OpenROAD link: {instances} instances, {ports} ports")

        for corner in CORNERS.values():
            key = f"spef_{[name for name, value in CORNERS.items() if value == corner][0]}"
            block = re.search(rf"^BEGIN spef {corner}\n(.*?)^END spef {corner}", text, re.M | re.S)
            found = block and re.search(r"^SPEF  \S+  unannotated drivers: (\d+) without a cell load, "
                                        r"(\d+) input ports, (\d+) wired  partial (\d+)", block.group(1), re.M)
            if not found:
                self.result(key, False, f"OpenROAD read_spef: {tool_error(block.group(1) if block else text)}")
                continue
            unloaded, ports, wired, partial = (int(value) for value in found.groups())
            warnings = len(re.findall(r"^\[WARNING", block.group(1), re.M))
            scale = self.spef_scale(corner)
            passed = wired == 0 and partial == 0 and warnings == 0 and scale == SPEF_SCALE[corner]
            self.result(key, passed, f"OpenROAD: C x{scale:g}, {warnings} warnings, unannotated drivers "
                                     f"{wired} wired, {partial} partial ({unloaded} unloaded, {ports} ports)")

        for mode in MODES:
            block = re.search(rf"^BEGIN sdc {mode}\n(.*?)^END sdc {mode}", text, re.M | re.S)
            found = block and re.search(rf"^SDC  {mode}  clocks (.*)$", block.group(1), re.M)
            if not found:
                self.result(f"sdc_{mode}", False,
                            f"OpenROAD read_sdc: {tool_error(block.group(1) if block else text)}")
                continue
            clocks = set(found.group(1).split())
            warnings = len(re.findall(r"^\[(WARNING|ERROR)", block.group(1), re.M))
            self.result(f"sdc_{mode}", clocks == CLOCKS[mode] and warnings == 0,
                        f"OpenROAD on the netlist: {len(clocks)} clocks, {warnings} warnings")
        if status:
            self.result("netlist", False, f"OpenROAD: {tool_error(text)}")

    def spef_scale(self, corner):
        with open(self.path(f"spef/{corner}.spef")) as spef:
            for line in spef:
                match = re.match(r"\*C_UNIT\s+(\S+)\s+PF", line)
                if match:
                    return round(float(match.group(1)), 4)
                if line.startswith("*NAME_MAP"):
                    break
        return None

    def read_physical_netlist(self):
        status, text = self.openroad("handoff_read_netlist.tcl", os.path.join(self.work, "netlist_physical.log"),
                                     {"HANDOFF_NETLIST": self.path("netlist/pearlite_physical.v"),
                                      "HANDOFF_WORK": self.work, "HANDOFF_TIMING": "0"})
        match = re.search(r"^NETLIST  instances (\d+)  ports (\d+)  nets (\d+)", text, re.M)
        if status or not match:
            self.result("netlist_physical", False, f"OpenROAD link: {tool_error(text)}")
            return
        instances, ports, nets = (int(value) for value in match.groups())
        detail = f"OpenROAD link: {instances} instances, {ports} ports"
        passed = True
        with open(self.path("logs/physical.log")) as log:
            written = re.search(r"Instances: (\d+) in the netlist, (\d+) physical-only", log.read())
        if not written:
            passed, detail = False, "no instance count in logs/physical.log"
        elif instances != int(written.group(1)) + int(written.group(2)):
            passed, detail = False, f"{detail}, the database has {int(written.group(1)) + int(written.group(2))}"
        if "netlist" in self.facts:
            logical = self.facts["netlist"]
            if ports != logical[1] + SUPPLY_PORTS or nets != logical[2] + SUPPLY_PORTS:
                passed, detail = False, f"{detail}, not the netlist's ports and nets with {SUPPLY_PORTS} supplies"
        self.result("netlist_physical", passed, detail)

    # ------------------------------------------------------------------
    # Timing models
    # ------------------------------------------------------------------

    def layout_slacks(self, corner):
        slacks = {}
        log = self.path(f"logs/port_timing_{corner}.log")
        if os.path.exists(log):
            with open(log) as text:
                for line in text:
                    match = re.match(r"PORT  (\S+)\s+(\S+)\s+(signoff|underated)\s+(\S+)", line)
                    if match:
                        port, check, source, value = match.groups()
                        slacks[(port, check, source)] = value
        return slacks

    def read_liberty(self, mode, corner):
        key = f"liberty_{mode}_{corner}"
        compare = mode == "beam"
        status, text = run(["sta", "-no_init", "-exit", os.path.join(SCRIPTS, "handoff_read_liberty.tcl")],
                           os.path.join(self.work, f"{key}.log"),
                           {"HANDOFF_LIBERTY": self.path(f"liberty/pearlite_{mode}_{corner}.lib"),
                            "HANDOFF_CORNER": corner, "HANDOFF_WORK": os.path.join(self.work, key),
                            "HANDOFF_PORTS": "1" if compare else "0"})
        match = re.search(r"^MODEL  ports (\d+)  buses (\d+)  arcs (\d+)", text, re.M)
        warnings = len(re.findall(r"^Warning", text, re.M))
        if status or not match or warnings:
            self.result(key, False, f"OpenSTA: {tool_error(text) if not warnings else f'{warnings} warnings'}")
            return
        ports, _, arcs = (int(value) for value in match.groups())
        detail = f"OpenSTA: {ports} ports, {arcs} arcs"
        passed = arcs > 0 and ("lef_signal" not in self.facts
                               or ports == self.facts["lef_signal"] + SUPPLY_PORTS)
        if not compare:
            same = self.same_arcs(f"liberty/pearlite_beam_{corner}.lib", f"liberty/pearlite_{mode}_{corner}.lib")
            detail += ", arcs as in beam" if same else ", arcs differ from beam"
            self.result(key, passed, detail)
            return

        layout = self.layout_slacks(corner)
        if not layout:
            self.result(key, False, f"{detail}; no layout slacks in logs/port_timing_{corner}.log")
            return
        worst = 0.0
        for port, check, value in re.findall(r"^PORT  (\S+)\s+(\S+)\s+model\s+(\S+)", text, re.M):
            signoff = layout.get((port, check, "signoff"), "none")
            underated = layout.get((port, check, "underated"), "none")
            if port in NO_ARC:
                agrees = value == "none"
                difference = "no arc"
            elif "none" in (value, underated):
                agrees, difference = False, "missing"
            else:
                delta = float(value) - float(underated)
                worst = max(worst, abs(delta))
                agrees = abs(delta) <= self.tolerance
                difference = f"{delta:+.3f}"
            self.port_rows.append((corner, port, check, signoff, underated, value, difference,
                                   "PASS" if agrees else "FAIL"))
            passed = passed and agrees
        self.result(key, passed, f"{detail}, port slacks within {worst:.3f} ns of the layout")

    def same_arcs(self, first, second):
        texts = []
        for relative in (first, second):
            with open(self.path(relative)) as liberty:
                texts.append(re.sub(r"^library \(\S+\)", "", liberty.read(), count=1))
        return texts[0] == texts[1]

    # ------------------------------------------------------------------
    # Run and report
    # ------------------------------------------------------------------

    def run(self):
        present = {}
        for key, relative in views():
            if not self.wanted(key):
                continue
            path = self.path(relative)
            if not os.path.exists(path):
                self.result(key, False, "missing")
            elif os.path.getsize(path) == 0:
                self.result(key, False, "empty file")
            else:
                present[key] = True
        for mode in MODES:
            for sourced in ("functional.tcl", "environment.tcl"):
                path = self.path(f"sdc/{sourced}")
                if present.get(f"sdc_{mode}") and (not os.path.exists(path) or os.path.getsize(path) == 0):
                    self.result(f"sdc_{mode}", False, f"sdc/{sourced} missing or empty")

        if present.get("lef"):
            self.read_lef()
        if present.get("gds"):
            self.read_gds()
        if "gds_size" in self.facts and "lef_size" in self.facts \
                and self.facts["gds_size"] != self.facts["lef_size"]:
            self.result("gds", False, f"GDS {self.facts['gds_size']} against the abstract {self.facts['lef_size']}")
        if any(present.get(key) for key in ("netlist", "spef_slow", "spef_typ", "spef_fast",
                                            "sdc_beam", "sdc_standalone", "sdc_shift")):
            self.read_netlist()
        if present.get("netlist_physical"):
            self.read_physical_netlist()
        for corner in CORNERS:
            for mode in MODEL_MODES:
                if present.get(f"liberty_{mode}_{corner}"):
                    self.read_liberty(mode, corner)

        if self.port_rows:
            print("Port slacks in beam mode (ns): layout as signed off, layout without derate, model")
            print(f"{'corner':<7} {'port':<11} {'check':<11} {'signoff':>8} {'underated':>10} "
                  f"{'model':>8} {'model-lay':>10}")
            for row in self.port_rows:
                print(f"{row[0]:<7} {row[1]:<11} {row[2]:<11} {row[3]:>8} {row[4]:>10} {row[5]:>8} "
                      f"{row[6]:>10}  {row[7]}")
            print()

        failed = 0
        print(f"{'':6}{'view':<25} {'file':<36} {'bytes':>11}  readback")
        for key, relative in views():
            if not self.wanted(key):
                continue
            passed, detail = self.results.get(key, (False, "not read back"))
            path = self.path(relative)
            size = os.path.getsize(path) if os.path.exists(path) else 0
            print(f"{'PASS' if passed else 'FAIL'}  {key:<25} {relative:<36} {size:>11,}  {detail}")
            failed += not passed
        print(f"{'FAIL' if failed else 'PASS'}  {failed} of {len(self.results)} views failed the readback")
        return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--only", help="comma-separated view names")
    parser.add_argument("--tolerance", type=float, default=0.10,
                        help="largest model-to-layout port slack difference, ns")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    handoff = os.path.abspath(args.handoff)
    work = os.path.join(handoff, "readback")
    os.makedirs(work, exist_ok=True)
    only = set(args.only.split(",")) if args.only else None
    if only and not only <= {key for key, _ in views()}:
        print(f"FAIL  unknown views: {', '.join(sorted(only - {key for key, _ in views()}))}")
        return 1
    return Readback(handoff, work, only, args.tolerance, args.threads).run()


if __name__ == "__main__":
    sys.exit(main())
