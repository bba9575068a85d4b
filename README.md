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

Run r16 ended **SIGNOFF PASS** at `pearlite`, and every final check
passed, but it was not made from a clean checkout, so the design is not yet
signed off by the project's rule, and release 1.0 has not been made. The
last whole run, `make signoff` from a clean checkout of commit 4181fd8
(run r15), rebuilt the chip from the RTL to the GDS and ended
SIGNOFF FAIL. Every check passed but one: beam setup at the slow corner
missed by 0.241 ns on five clock-gate enables of quadrant 2. The miss came
from the ECO at the end of the route stage, whose electrical repair put two
single-strength buffers on a net that met every limit at sign-off (run
record r08_closure.rst). The ECO now repairs slew and load only where a
pin misses its limit (commit 87e23ef). Run r16 is the route stage of that commit on run r15's clock-tree database
(the same inputs), followed by `make signoff KEEP_BUILD=1` on that build
folder: setup and hold met in every mode and corner (beam at slow
+0.085 ns, hold +0.042 ns at fast), and SIGNOFF PASS with 28 checks
passed. A whole `make signoff` of that commit from a clean checkout has
not been run, and it is the next step. `signoff/pending` is empty. The
picture is the final database of run r16. RTL freeze holds from commit 4b523a9.

## Targets and results

Measured figures come from the run and commit named in each row (runs are
listed in [runs/runs.rst](runs/runs.rst), runs r14 to r16 in
[runs/r08_closure.rst](runs/r08_closure.rst)). Sign-off times the slow
corner (1.08 V, 125 C) with maximum RC (extracted capacitance times 1.12)
and the fast corner with minimum RC, with 5% OCV and the mode's
uncertainty. Run r15 is `make signoff` from a clean checkout of 4181fd8.
Run r16 is the route stage of 87e23ef on r15's clock-tree database, with
`make signoff KEEP_BUILD=1` of a3ff7b0 on that build folder (not a clean checkout); SIGNOFF PASS.

| Target | Limit | r15, 4181fd8 (whole run) | r16, 87e23ef |
|---|---|---|---|
| Beam mode setup, clk_core 118 MHz, slow / typical / fast | WNS >= 0 | **-0.241** (TNS -1.142, 5 endpoints) / +2.512 / +3.147 ns | +0.085 / +2.534 / +3.147 ns, TNS 0 |
| Standalone mode setup, 100 MHz, slow / typical / fast | WNS >= 0 | +0.728 / +2.462 / +3.097 ns, TNS 0 | +0.759 / +2.484 / +3.097 ns, TNS 0 |
| Scan shift setup, 25 MHz, slow / typical / fast | WNS >= 0 | +1.854 / +2.645 / +3.097 ns, TNS 0 | +1.854 / +2.645 / +3.097 ns, TNS 0 |
| Hold, beam / standalone / shift, slow | >= 0 | +0.163 / +0.163 / +0.163 ns | +0.163 / +0.163 / +0.163 ns |
| Hold, beam / standalone / shift, typical | >= 0 | +0.098 / +0.098 / +0.097 ns | +0.098 / +0.098 / +0.097 ns |
| Hold, beam / standalone / shift, fast | >= 0 | +0.051 / +0.051 / +0.041 ns, TNS 0 | +0.051 / +0.051 / +0.042 ns, TNS 0 |
| Clock-gating checks of the glitch-free mux, every mode, slow and fast | >= 0 | setup +1.854 ns, hold +0.467 ns worst | setup +1.854 ns, hold +0.467 ns worst |
| clk_core insertion from either pad, beam and standalone | 3.5 ns | 3.133 ns slow, 1.345 ns fast | 3.132 ns slow, 1.345 ns fast |
| clk_core skew, beam and standalone | 0.6 ns | 0.377 ns slow, 0.166 ns fast | 0.379 ns slow, 0.167 ns fast |
| Clock-pin slew at typical (sign-off) | 150 ps | 118.8 ps | 118.8 ps |
| Port-register clock skew (sign-off) | 1.2 ns | 1.045 ns worst, the mux registers listed as clocked apart | 1.044 ns worst |
| Electrical: slew, capacitance, fanout (sign-off) | Liberty | pass (28 of 28) | pass (28 of 28) |
| Slew margin, nets into SRAM and pad inputs (report) | > 0 | +0.025 ns (quadrant 3 ring SRAM B_ADDR[0]), pads +2.078 ns | the same |
| Signal layers (own check, final database) | Metal1 to Metal5 | Metal5 highest; 69 ports above, all on bond pads | the same (87,045 routed nets) |
| Static IR drop per rail | 3% | VDD 0.474%, VSS 0.486% | VDD 0.474%, VSS 0.486% |
| Router DRC, antenna, overflow after the ECO | 0 | 0, 0, 0 | 0, 0, 0 |
| Kit DRC on the GDS | clean | pass (3 of 3) | pass (3 of 3) |
| LVS of the GDS | clean | pass (22 of 22) | pass (22 of 22) |
| Die area | 10,240,000 um2 | 10,240,000 um2 | 10,240,000 um2 |
| Core bounding box | 5,260,000 um2 | 5,253,540 um2 (2,293.44 x 2,290.68 um) | 5,253,540 um2 |
| Utilization over the L-shaped core | 52% at floorplan | 53.9% placed of 3.940 mm2 | 53.9% placed |
| TopMetal2 spacing (TM2.bR) | 5 um | 6.0 um | 6.0 um |
| Scan shift through every chain, final netlist | pass | 4 chains of 3,150 registers pass | pass |
| SRAM input hold at fast, every mode | >= 0 | +0.051 ns worst | +0.051 ns worst |
| Beam to standalone to beam switch at 80% of link peak | within 50,000 cycles | 6,000 words in 7,500 rx_clk cycles (80.0%), 8,398 clk_core cycles; pass on RTL, synthesized and final netlists | same bench |
| Link words taken at peak in beam mode (bench) | 100% | 100% | 100% |
| Core cycles per hit in the crossing match (bench) | <= 2.0 | 2.0 | 2.0 |
| RTL lines and branches covered | 90% | 100% lines, 98.4% branches | same |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | 28 / 19 |
| Gate-level bench on the final netlist | pass | pass (24 of 24) | pass (24 of 24) |
| Logic cells, first synthesis (run r01) | planned about 31,000 | 55,300 at CROSS_DEPTH 6, 69,755 at 8 | |
| Logic cells by unit, hierarchy kept, CROSS_DEPTH 6 (make unit_size, RTL of 4181fd8) | corrected plan 55,300 | 60,206: quadrants 4 x 12,510 (crossing match 5,617 each), rest of the core 10,166 | |
| Logic cells, final netlist (sign-off count) | | 54,616 | 54,616 |
| Power, bench workload, typical | (none) | 92.2 mW | 92.2 mW |

## Status

Closed: the specification and interface, the reference model, the RTL at
full size (frozen), the self-checking testbench (twelve runs; coverage,
mutants and the gate-level runs pass), the constraints of the three modes,
synthesis, the fixed floorplan with the pad ring and the L-shaped core,
the power grid, scan replacement with four chains of 3,150 registers, the
clock trees within the skew and insertion targets, timing repair in every
mode and corner, routing with repair at global route and an ECO in the
routing session, the GDS with seal ring and fill, and the hand-off views
(`make handoff`, read back on run r13's layout). Run r15 passed every
sign-off check but slack, among them the kit DRC, LVS, electrical, clocks
(port skew included) and the outline goals, and every final check passed.
Run r16 passed every sign-off check and every final check.
The landing checks (`make test`) pass on a clean clone of 025906b (13 of
13 steps, 1,092 s on a loaded machine).

Open:

* A whole `make signoff` from a clean checkout of a commit with the ECO
  fix (87e23ef or later) has not been run. Run r16, which has the fix,
  ended SIGNOFF PASS on a build folder that took run r15's databases up to
  the clock tree.
* Release 1.0 (`signoff run --release`, then the README and the hand-off
  views from the signed-off database) waits for that run.
* Three mutants survive (28 of 30 and 19 of 20 caught); each is argued
  equivalent in the verification plan, section 12, and the tool still
  counts them.
* repair_design counts antenna diodes against the fanout limit, where
  sign-off does not, so an ECO that does find a slew or capacitance miss
  can still split nets that met every limit (run r15).

The logic is 1.8 times the requirements' estimate of 31,000 cells; the
specification (section 12.2) gives the corrected plan by unit. The design
has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants; synthesis, floorplan, placement and scan stitching; the early sign-off run on the stitched database; the floorplan and scan target check, the signal layers, the scan shift and reset checks, and the project's checks on their bad inputs |
| `make synth` | ORFS synthesis to `build/pearlite/1_synth.v` |
| `make floorplan`, `make place` | own Tcl stages to `build/pearlite/3_place.odb` |
| `make place_timing` | ideal-clock timing of the placed database in each mode |
| `make scan`, `make cts` | scan stitching, clock trees and timing repair to `4_3_repair.odb` |
| `make check_clocks` | clk_core skew and insertion from both pads, and clock-path slew |
| `make route` (or `make eco`) | global route with electrical repair, detailed route, then the ECO in the same session: extraction and timing of each mode and corner in sessions of their own, repair, reroute of the touched nets (`5_2_route.odb`, `5_3_eco.odb`) |
| `make finish`, `make gds`, `make handoff` | final database, GDS with seal ring and fill, hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) read back in the tools that use them |
| `make unit_size` | the RTL synthesized with its hierarchy kept, logic cells by unit |
| `make signoff` | rebuilds everything to the GDS, runs `signoff run signoff/pearlite.toml --record` and then `make final_checks` |
| `make final_checks` | the project's checks on the final layout: floorplan and utilization, TopMetal2 spacing, signal layers, clk_core skew, insertion and clock slew with the routed parasitics, scan shift through every chain, SRAM input hold, the slew and load margin of the nets into SRAM and pad inputs (a report), four-state reset |
| `signoff run signoff/pearlite.toml` | the full sign-off, the project's sign-off tool |

The test command is `make test`, which `.ci/run` calls. It runs the
function sign-off beside the flow, and the checks of the placed and
stitched databases side by side.

Every stage of the flow is keyed on the content of its inputs rather than
on file dates. Before a stage runs, make writes `build/pearlite/keys/STAGE.key`
with the SHA-256 checksums of the stage's scripts, constraints and RTL, of
the upstream stage's output and of a tool file holding the tool versions and
kit paths, and rewrites the key only when that content has changed. A fresh
checkout with a restored build folder therefore reruns nothing, and a stage
that gives a byte-identical output again does not rerun the stages after it.
Each stage pins its own thread count, so THREADS is not part of the keys. A
build folder without keys keeps a stage whose outputs are newer than all of
its inputs, and `KEEP_BUILD=1` takes a restored build folder as built from
the checkout by comparing only the dates of its own outputs. Because every
key is checked on each run, `make -q` and `make -n` report every stage as
out of date; `make --debug=b` shows what a run rebuilds.

The specification keeps signals and clocks on Metal1 to Metal5 and uses
TopMetal1 and TopMetal2 for the grid and the pad connections. The
sign-off's routing item no longer judges the top signal layer, because it
counted the bond pads on TopMetal2, which are the chip's ports, as signal
wires. `make check_signal_layers` (`scripts/check_signal_layers.py`)
measures the layers instead: every wire, patch and via of every signal and
clock net must lie on Metal5 or below, and above Metal5 only the port pins
on the bond pads and the pad cells' own pins may carry a signal. It runs on
the final database in `make final_checks` and on the stitched database in
`make test`, and `make check_cases` shows it failing on a placed database
with one signal wire added on TopMetal1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `pearlite` |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated cases and their generator |
| `sdc/` | constraints of the modes beam, standalone and shift |
| `flow/` | synthesis settings and the Tcl stages after synthesis, with the pin order |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and run records |
