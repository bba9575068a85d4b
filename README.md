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

**Release 1.0** is made from commit 7aece87. `make signoff` from a clean
checkout of that commit into an empty build folder (run r17, eight
threads) rebuilt the chip from the RTL to the GDS in 1 hour 24 minutes,
ended **SIGNOFF PASS** at `pearlite` with 29 checks passed, and every
final check passed (exit 0). `signoff run signoff/pearlite.toml --release`
on the same checkout and database (run r18) ended **SIGNOFF PASS** with the
release bars applied (30 passed, nothing open, its record item within 2%
of runs/signoff.csv).
`signoff/pending` is empty. The picture is the final database of run r17.
Later commits add documents, run records and the stricter antenna check
(`make check_antenna_strict`), and change no stage of the flow. RTL freeze
holds from commit 4b523a9.

## Targets and results

Every figure comes from run r17 (`make signoff` from a clean checkout of
7aece87) unless its row names another run; runs are listed in
[runs/runs.rst](runs/runs.rst), and runs r17 and r18 are recorded in
[runs/r09_release.rst](runs/r09_release.rst) with run r19 (the stricter
antenna deck), and the worst paths in
[runs/r09_worst_paths.rst](runs/r09_worst_paths.rst). Sign-off times the slow
corner (1.08 V, 125 C) with maximum RC (extracted capacitance times 1.12)
and the fast corner with minimum RC, with 5% OCV and the mode's
uncertainty. Run r17's databases equal run r16's byte for byte (the
flow is deterministic at a fixed thread count); run r15 is the last whole
run before the ECO fix.

| Target | Limit | r17, 7aece87 (whole run, release) | r15, 4181fd8 (whole run, before the ECO fix) |
|---|---|---|---|
| Beam mode setup, clk_core 118 MHz, slow / typical / fast | WNS >= 0 | +0.085 / +2.534 / +3.147 ns, TNS 0 | **-0.241** (TNS -1.142, 5 endpoints) / +2.512 / +3.147 ns |
| Standalone mode setup, 100 MHz, slow / typical / fast | WNS >= 0 | +0.759 / +2.484 / +3.097 ns, TNS 0 | +0.728 / +2.462 / +3.097 ns |
| Scan shift setup, 25 MHz, slow / typical / fast | WNS >= 0 | +1.854 / +2.645 / +3.097 ns, TNS 0 | +1.854 / +2.645 / +3.097 ns |
| Hold, beam / standalone / shift, slow | >= 0 | +0.163 / +0.163 / +0.163 ns | the same |
| Hold, beam / standalone / shift, typical | >= 0 | +0.098 / +0.098 / +0.097 ns | the same |
| Hold, beam / standalone / shift, fast | >= 0 | +0.051 / +0.051 / +0.042 ns, TNS 0 | +0.051 / +0.051 / +0.041 ns |
| Clock-gating checks of the glitch-free mux, every mode, slow and fast | >= 0 | setup +1.854 ns, hold +0.467 ns worst | the same |
| clk_core insertion from either pad, beam and standalone | 3.5 ns | 3.132 ns slow, 1.345 ns fast | 3.133 / 1.345 ns |
| clk_core skew, beam and standalone | 0.6 ns | 0.379 ns slow, 0.167 ns fast | 0.377 / 0.166 ns |
| Clock-pin slew at typical (sign-off) | 150 ps | 118.8 ps | 118.8 ps |
| Port-register clock skew (sign-off), against each port's own limit | 0.5 to 3 ns by port clock | spi_sck 1.044 ns (limit 3 ns); shift mode clk_local 0.819 ns (limit 1.2 ns), the mux registers listed as clocked apart | spi_sck 1.045 ns |
| Electrical: slew, capacitance, fanout (sign-off) | Liberty | pass (28 of 28) | pass |
| Slew margin, nets into SRAM and pad inputs (report) | > 0 | +0.025 ns (quadrant 3 ring SRAM B_ADDR[0]), pads +2.078 ns | the same |
| Signal layers (own check, final database) | Metal1 to Metal5 | Metal5 highest; 69 ports above it, all on bond pads (87,045 routed nets) | the same |
| Static IR drop per rail | 3% | VDD 0.474%, VSS 0.486% | the same |
| Router DRC, antenna, overflow after the ECO | 0 | 0, 0, 0 | 0, 0, 0 |
| Kit DRC on the GDS | clean | pass (3 of 3) | pass |
| Antenna ratio by the stricter deck (own check, `make check_antenna_strict`) | 220 (rule 200) | **241** on one net: quadrant 0 ring SRAM A_ADDR[5]; open | not run |
| LVS of the GDS | clean | pass (22 of 22) | pass |
| Die area | 10,240,000 um2 | 10,240,000 um2 (3,200 x 3,200 um) | the same |
| Core bounding box | 5,260,000 um2 | 5,253,537 um2 (2,293.44 x 2,290.68 um) | the same |
| Utilization over the L-shaped core | 52% at floorplan | 53.9% placed of 3.940 mm2 | the same |
| TopMetal2 spacing (TM2.bR) | 5 um | 6.0 um | the same |
| Scan shift through every chain, final netlist | pass | 4 chains of 3,150 registers pass | pass |
| SRAM input hold at fast, every mode | >= 0 | +0.051 ns worst | the same |
| Beam to standalone to beam switch at 80% of link peak (bench, RTL, synthesized and final netlists) | within 50,000 cycles | 6,000 words in 7,500 rx_clk cycles (80.0%), 8,398 clk_core cycles; pass | the same |
| Link words taken at peak in beam mode (bench) | 100% | 100% | 100% |
| Core cycles per hit in the crossing match (bench) | <= 2.0 | 2.0 | 2.0 |
| RTL lines and branches covered | 90% | 100% lines, 98.4% branches | the same |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | 28 / 19 |
| Gate-level bench on the final netlist | pass | pass (24 of 24) | pass |
| Logic cells, first synthesis (run r01) | planned about 31,000 | 55,300 at CROSS_DEPTH 6, 69,755 at 8 | |
| Logic cells by unit, hierarchy kept, CROSS_DEPTH 6 (make unit_size, RTL of 4181fd8) | corrected plan 55,300 | 60,206: quadrants 4 x 12,510 (crossing match 5,617 each), rest of the core 10,166 | |
| Logic cells, final netlist (sign-off count) | | 54,616 | 54,616 |
| Power, bench workload, typical | (none) | 92.2 mW | 92.2 mW |
| Hand-off views built and read back (make handoff, run r17's database) | 16 views | 16 of 16 pass: GDS 169.7 MB, LEF 0.62 MB, netlists 14.8 / 25.5 MB, SPEF 90.4 MB a corner, six Liberty models of 27 kB (port slacks within 0.078 / 0.046 / 0.032 ns of the layout at slow / typ / fast), three SDC | |

## Status

Closed: the specification and interface, the reference model, the RTL at
full size (frozen), the self-checking testbench (twelve runs; coverage,
mutants and the gate-level runs pass), the constraints of the three modes,
synthesis, the fixed floorplan with the pad ring and the L-shaped core,
the power grid, scan replacement with four chains of 3,150 registers, the
clock trees within the skew and insertion targets, timing repair in every
mode and corner, routing with repair at global route and an ECO in the
routing session, the GDS with seal ring and fill, sign-off (run r17,
SIGNOFF PASS from a clean checkout), release 1.0 (run r18) and the
hand-off views of the released database (`make handoff`, 16 views read
back). The landing checks (`make test`) pass on a clean clone of 7aece87
(13 of 13 steps, 1,119 s) and of ca4f0c4, which adds the stricter antenna
check and the documents of this release (13 of 13 steps, 1,196 s).

Open:

* The stricter antenna deck (`make check_antenna_strict`, a copy of the
  kit's deck made at run time that gives no credit for a diode joined only
  through a higher metal) finds one gate over its tolerance in the released
  GDS (run r19): quadrant 0's ring SRAM input A_ADDR[5], cumulative ratio
  241 against the rule's 200 and the 220 that may stand. The net, driven
  by a sg13g2_buf_2, carries about 170 um of Metal3 and no antenna diode,
  and the SRAM's own Metal2 behind the pin (13.3 um2 in its abstract)
  gives about 66 of the ratio. The kit's deck, which looks for a diode over
  the completed net, and the router's antenna check both pass it, so
  sign-off passes. A diode beside that pin, or an antenna repair that
  counts the macro's own metal, needs a new whole run.
* Three mutants survive (28 of 30 and 19 of 20 caught); each is argued
  equivalent in the verification plan, section 12, and the tool still
  counts them.
* repair_design counts antenna diodes against the fanout limit, where
  sign-off does not, so an ECO that does find a slew or capacitance miss
  can still split nets that met every limit (run r15). Runs r16 and r17
  found no such miss, so the ECO ran no repair_design.
* The Liberty models have no arcs for the transmit bus, scan_in[3] and
  scan_out, whose clocks are made inside the chip; the integration notes
  give their flat timing instead.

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
| `make check_antenna_strict` | the GDS under a stricter copy of the kit's antenna deck, made at run time from the kit's file (about 40 minutes on one thread; not in `make final_checks`, and it fails on the released GDS, see Open) |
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
