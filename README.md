# Pearlite-L0T

Pearlite-L0T is the Level-0 quadrant coincidence trigger of a charged
hodoscope. It receives time-stamped slab edges from the TDC concentrator on a
100 MHz forwarded-clock link, pairs leading and trailing edges, corrects
their slew, forms vertical-horizontal crossings in four quadrants and
searches every 25 ns slot for quadrant coincidences, which leave the chip as
24-bit trigger primitives on a forwarded-clock transmit bus. The core runs at
118 MHz from the beam clock or at 100 MHz from a local oscillator, and is
configured over a mode 0 SPI port. The chip is built on IHP SG13G2 as one
flat level, `pearlite`, with its pad ring: a 3,200 um square die whose
L-shaped core leaves the northeast quarter to the front-end group's dose and
temperature monitor, about 55,000 logic cells and eight SRAMs.

![Routed layout](doc/images/layout.png)

The design is **not signed off**. The last full `signoff run` (run r12,
flow of commit 46802cb) ended SIGNOFF FAIL on one check, the kit DRC, whose
only markers (5,288) were filler shapes of a new fill pass; every other
check passed but for three rows of `signoff/pending`. The fill pass was
mended in commit c5255ee, and on that layout (run r13, same routed
database) `signoff run --only drc` passes: no marker in any deck. The
three pending rows are listed under Status. The picture is the final
database of run r12. RTL freeze holds from commit 4b523a9: later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Measured figures come from the run and commit named in each row (runs are
listed in [runs/runs.rst](runs/runs.rst), run r12 in
[runs/r07_second_signoff.rst](runs/r07_second_signoff.rst)). Sign-off
times the slow corner (1.08 V, 125 C) with maximum RC (extracted
capacitance times 1.12) and the fast corner with minimum RC, with 5% OCV
and the mode's uncertainty.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Beam mode setup, clk_core 118 MHz, slow | WNS >= 0 | +0.029 ns, TNS 0 (sign-off) | r12, 46802cb |
| Standalone mode setup, 100 MHz, slow | WNS >= 0 | +1.042 ns (sign-off) | r12, 46802cb |
| Scan shift setup, 25 MHz, slow | WNS >= 0 | +1.854 ns (sign-off) | r12, 46802cb |
| Hold, every mode | >= 0 | +0.161 ns slow, +0.091 ns typical, +0.027 ns fast (sign-off) | r12, 46802cb |
| clk_core insertion from either pad, both modes | 3.5 ns | 3.136 ns (slow), 1.346 ns (fast), routed, extracted | r12, 46802cb |
| clk_core skew, both modes | 0.6 ns | 0.393 ns (slow), 0.171 ns (fast), routed, extracted | r12, 46802cb |
| Clock-pin slew at typical (sign-off) | 150 ps | 115.9 ps worst | r12, 46802cb |
| Port-register clock skew (sign-off) | 1.2 ns in shift | 1.331 ns in shift mode at slow (pending) | r12, 46802cb |
| Electrical: slew, capacitance, fanout (sign-off) | Liberty | one SRAM input at 0.620 ns against 0.595 ns (pending) | r12, 46802cb |
| Static IR drop per rail | 3% | VDD 0.47%, VSS 0.49% | r12, 46802cb |
| TopMetal2 spacing (TM2.bR) | 5 um | 6.0 um closest wide pair, final database | r12, 46802cb |
| Utilization over the L-shaped core | 52% at floorplan | 53.9% placed (3.940 mm2) | r12, 46802cb |
| Routed DRC (router), antenna, overflow | 0 | 0, 0, 0 | r11, 5fd6804 |
| LVS of the GDS | clean | pass (22 of 22 items) | r12, 46802cb |
| Kit DRC on the GDS | clean | pass, every deck (gap fill mended in c5255ee); r12 had 5,288 filler-shape markers of the earlier gap fill and nothing else | r13, c5255ee |
| Scan shift through every chain, final netlist | pass | 4 chains of 3,150 registers pass | r12, 46802cb |
| SRAM input hold at fast, every mode | >= 0 | +0.027 ns worst, 887 hold buffers | r12, 46802cb |
| Link words taken at peak in beam mode (bench) | 100% | 100% | bench, 46802cb |
| Core cycles per hit in the crossing match (bench) | <= 2.0 | 2.0 | bench, 46802cb |
| RTL lines and branches covered | 90% | 100% lines, 98.4% branches | r12, 46802cb |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 26 / 19 | r12, 46802cb |
| Gate-level bench on the final netlist | pass | pass (24 of 24) | r12, 46802cb |
| Logic cells (CROSS_DEPTH = 6) | planned about 31,000 | 54,616 (sign-off count) | r12, 46802cb |
| Power, bench workload, typical | (none) | 92.2 mW (clock 42.0 mW) | r12, 46802cb |

## Status

Closed: the specification and interface, the reference model, the RTL at
full size (frozen), the self-checking testbench (twelve runs; coverage,
mutants and the gate-level runs pass), the constraints of the three modes,
synthesis, the floorplan with the pad ring and the L-shaped core, the power
grid, scan replacement with a balanced scan-enable tree and four chains of
3,150 registers, the clock trees within the skew and insertion targets on
the routed layout, timing repair in every mode and corner, routing with no
DRC or antenna violation, the GDS with seal ring and fill, and the full
sign-off run r12: setup and hold met in every mode at slow, typical and
fast; structure, equivalence to the RTL and the synthesized netlist,
crossings, constraints, power, IR drop, gate-level simulation, LVS and the
routing rules pass, and the kit DRC passes on the layout with the mended fill (run r13). The landing checks (`make test`) pass on a clean clone (12 of 12 steps, commit c5255ee, 33 minutes on a loaded machine).

Since run r13 the flow has changed as follows (commits 65f9a39 to
4181fd8), and a whole `make signoff` from a clean checkout (run r15) is
the run that will give these items their figures:

* The locked limits fix the outline (die at most 10.24 mm2, core bounding
  box at most 5.26 mm2), which `flow/floorplan.tcl` now takes as the fixed
  side S = 2,293.5 um, and drop the routing top-layer item. The signal
  layers are measured by the project's own check,
  `scripts/check_signal_layers.py`: every wire and via of every signal and
  clock net on Metal5 or below, and above it only the port pins on the bond
  pads. It runs on the final database in `make final_checks` and on the
  stitched database in `make test`; `make check_cases` sees it fail on a
  signal wire added on TopMetal1. On run r12's final database it found
  86,941 routed nets with Metal5 as the highest layer.
* The SRAM input slew miss of run r12 (quadrant 2, slew SRAM, A_DIN[6],
  0.620 ns against 0.595 ns) came from the placement estimate: 74 fF for
  its 430 um net, which routed at 136 fF with maximum RC. The route stage
  now repairs slew and load at global route with 25% margin, and again on
  the extracted route. It stays a row of `signoff/pending` until a whole
  run confirms it.
* The ECO runs inside the routing session (`flow/route_eco.tcl`), where a
  second detailed route keeps the first route: in trial run r14 it added
  262 cells and resized or moved 496, and the reroute of their nets ended
  with 0 router DRC and 0 antenna violations. It times each mode and corner
  in a session of its own, equal to sign-off on run r12's route.
* The port-register skew of shift mode (1.331 ns against 1.2 ns) comes
  from the glitch-free mux's own registers, which run on the clock pads
  ahead of the mux that they steer. They are listed as registers clocked
  apart for pin timing, with the reason in the specification (section 6.2);
  `signoff run --only clocks` on run r13's layout then passes the item.
* Mutants: 28 of 30 and 19 of 20 caught (run mut-h1); the three survivors
  left are argued equivalent in the verification plan, section 12.

The logic is 1.8 times the planned cell count (run record r01). The design
has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants; synthesis, floorplan, placement and scan stitching; the early sign-off run on the stitched database; the floorplan and scan target check, the scan shift and reset checks, and the project's checks on their bad inputs |
| `make synth` | ORFS synthesis to `build/pearlite/1_synth.v` |
| `make floorplan`, `make place` | own Tcl stages to `build/pearlite/3_place.odb` |
| `make place_timing` | ideal-clock timing of the placed database in each mode |
| `make scan`, `make cts` | scan stitching, clock trees and timing repair to `4_3_repair.odb` |
| `make check_clocks` | clk_core skew and insertion from both pads, and clock-path slew |
| `make route`, `make eco`, `make finish`, `make gds`, `make handoff` | routing, the ECO stage on the routed database, final database, GDS with seal ring and fill, hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) |
| `make signoff` | rebuilds everything to the GDS, runs `signoff run signoff/pearlite.toml --record` and then `make final_checks` |
| `make final_checks` | the project's checks on the final layout: floorplan and utilization, TopMetal2 spacing, clk_core skew, insertion and clock slew with the routed parasitics, scan shift through every chain, SRAM input hold, four-state reset |
| `signoff run signoff/pearlite.toml` | the full sign-off, the project's sign-off tool |

The test command is `make test`, which `.ci/run` calls.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pearlite` |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases and their generator |
| `sdc/` | constraints of the modes beam, standalone and shift |
| `flow/` | synthesis settings and the Tcl stages after synthesis, with the pin order |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and run records |
