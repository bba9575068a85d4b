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

![Routed layout of release 1.2](doc/images/layout.png)

**Release 1.2** (power recovery) is made from commit d79a780. It keeps
release 1.1's RTL, netlist, ports, pin order, outline, notch, pad ring,
SRAM places, constraints and limits, and rebuilds the clk_core tree and
everything after it in `build/pearlite-1.2`. The change, planned in the
specification's sections 6.6 and 13 and reviewed (design review items P1
to P9), puts gated leaf buffers beside the clock gates of the pending-edge
tables, crossing-match entries and hit FIFOs, so that 2,240 gate cells
stand on the free-running tree instead of 5,132, and 449 branch buffers
instead of 824. The route holds each SRAM input to what the SRAM's own
Metal2 leaves of the antenna rule, and its ECO mends a slew or capacitance
miss by the next size of the driver. `make signoff` from a clean checkout
of that commit into an empty build folder (run r30, eight threads) built
the layout from the RTL in 1 hour 49 minutes and signed it off with
`signoff/pearlite.toml` (the locked limits plus the goal `power_mw` at
most 83.0, with `clock_power_mw` recorded): **SIGNOFF PASS** `pearlite`,
29 checks passed (lock 3 of 3, slack 78 of 78, clocks 30 of 30, electrical
28 of 28, goals 5 of 5, kit DRC 3 of 3 with its extra rules, LVS 22 of
22), and make signoff ended without error after 3 hours 45 minutes. The
sign-off power check gave **78.98 mW** on the bench workload (release 1.1:
92.23 mW), 14.4% lower and 4.0 mW under the goal, with the clock network
at 28.74 mW (41.98). `signoff run signoff/pearlite.toml --release` on the
same checkout and database (run r31) ended **SIGNOFF PASS** with the
release bars applied (30 passed, nothing open, its record item 19 of 19
within 2% of runs/signoff.csv). The project's final checks passed, the
stricter antenna deck found no gate over 200 on the GDS (SRAM inputs at
most 186.2, standard cells at most 199.1, no drawn change), and `make
handoff` built and read back all 16 views. `signoff/pending` is empty. Run
r30's placed database equals release 1.1's, and its later databases equal
those of runs r28 and r29 byte for byte (run r29 was the route stage and
the stages after it at 7074983 in run r28's build folder), so the figures
of run r29's records hold for it. Records:
[runs/r13_release_1_2.rst](runs/r13_release_1_2.rst) (runs r30 and r31),
[runs/r11_power_breakdown.rst](runs/r11_power_breakdown.rst) (before),
[runs/r12_low_power_tree.rst](runs/r12_low_power_tree.rst) (runs r26 to
r29), [runs/r12_power_breakdown.rst](runs/r12_power_breakdown.rst) (after)
and [runs/r12_worst_paths.rst](runs/r12_worst_paths.rst). Release 1.1's
netlist is unchanged, so the RTL freeze holds from commit 4b523a9. Later
commits change only the documents and run records, and commit
runs/signoff.csv and doc/images/layout.png as run r30 wrote them.

**Release 1.1** is made from commit 7bdb0b8 (runs r23 and r24, record
[runs/r10_eco1.rst](runs/r10_eco1.rst)). It is release 1.0 with one
metal-only ECO (ECO 1, `eco/`): three SRAM input nets are redrawn so that
their long Metal3 runs join the SRAM gate only on Metal4, together with
the driver, and the stricter antenna deck's worst SRAM input falls from
241.3 to 171.2. `make signoff_1_1` rebuilds release 1.0's final database,
applies ECO 1 and signs off the ECO's layout with
`signoff/pearlite-eco1.toml` (run r23: SIGNOFF PASS `pearlite-eco1`;
run r24 with the release bars: SIGNOFF PASS), and `make handoff_1_1`
makes its views. Release 1.0's layout picture is
[doc/images/layout_1_0.png](doc/images/layout_1_0.png); ECO 1 is too
small to show at that scale, and runs/r10_eco1.rst has close-ups of each
net.

**Release 1.0** is made from commit 7aece87 (runs r17 and r18, record
[runs/r09_release.rst](runs/r09_release.rst)); `make signoff_1_0` runs
its sign-off configuration, now `signoff/pearlite-1.0.toml`, on release
1.0's layout.

## Targets and results

Every figure of release 1.2 comes from run r30 (`make signoff` from a
clean checkout of d79a780) or its release run r31, whose figures are the
same, unless its row names another run; release 1.2's records are
[runs/r13_release_1_2.rst](runs/r13_release_1_2.rst) and
[runs/r12_low_power_tree.rst](runs/r12_low_power_tree.rst), and its worst
paths [runs/r12_worst_paths.rst](runs/r12_worst_paths.rst) (run r29, the
same final database). Every figure of release 1.1 comes from run r23
(`make signoff` from a clean checkout of 7bdb0b8, ECO 1 included) unless
its row names another run, and release 1.0's from run r17 (`make signoff`
from a clean checkout of 7aece87); runs are listed in
[runs/runs.rst](runs/runs.rst). Runs r20 to r24 (ECO 1 and release 1.1)
are recorded in [runs/r10_eco1.rst](runs/r10_eco1.rst), runs r17 to r19 in
[runs/r09_release.rst](runs/r09_release.rst), and release 1.0's worst
paths in [runs/r09_worst_paths.rst](runs/r09_worst_paths.rst); ECO 1
changes no slack that sign-off reports, so those paths stand for release
1.1 as well. Sign-off times the slow corner (1.08 V, 125 C) with maximum
RC (extracted capacitance times 1.12) and the fast corner with minimum RC,
with 5% OCV and the mode's uncertainty. Run r23 rebuilt release 1.0's
final database equal to run r17's byte for byte (the flow is deterministic
at a fixed thread count), and ECO 1 changed only the wiring of three nets.

| Target | Limit | r30, d79a780 (whole run, release 1.2) | r23, 7bdb0b8 (whole run with ECO 1, release 1.1) | r17, 7aece87 (whole run, release 1.0) |
|---|---|---|---|---|
| Frozen against release 1.0's final database (sign-off of ECO 1) | unchanged | not applicable: a new layout from release 1.1's netlist (the configuration freezes nothing) | 15 of 15: logic, ports, pins, pin order, outline, clock tree, base layers, and Metal1, Via1, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2; cells added, removed, resized, moved 0; nets rerouted 3 (goal at most 3) | |
| Beam mode setup, clk_core 118 MHz, slow / typical / fast | WNS >= 0 | +0.194 / +2.506 / +3.146 ns, TNS 0 | +0.085 / +2.534 / +3.147 ns, TNS 0 | the same |
| Standalone mode setup, 100 MHz, slow / typical / fast | WNS >= 0 | +0.735 / +2.456 / +3.096 ns, TNS 0 | +0.759 / +2.484 / +3.097 ns, TNS 0 | the same |
| Scan shift setup, 25 MHz, slow / typical / fast | WNS >= 0 | +1.851 / +2.643 / +3.096 ns, TNS 0 | +1.854 / +2.645 / +3.097 ns, TNS 0 | the same |
| Hold, beam / standalone / shift, slow | >= 0 | +0.157 / +0.157 / +0.157 ns | +0.163 / +0.163 / +0.163 ns | the same |
| Hold, beam / standalone / shift, typical | >= 0 | +0.094 / +0.094 / +0.083 ns | +0.098 / +0.098 / +0.097 ns | the same |
| Hold, beam / standalone / shift, fast | >= 0 | +0.053 / +0.053 / **+0.017** ns, TNS 0 | +0.051 / +0.051 / +0.042 ns, TNS 0 | the same |
| Clock-gating checks of the glitch-free mux, every mode, slow and fast | >= 0 | setup +1.851 ns, hold +0.458 ns worst | setup +1.854 ns, hold +0.467 ns worst | the same |
| clk_core insertion from either pad, beam and standalone | 3.5 ns | 3.234 ns slow, 1.386 ns fast | 3.132 ns slow, 1.345 ns fast | the same |
| clk_core skew, beam and standalone | 0.6 ns | 0.517 ns slow, 0.206 ns fast | 0.379 ns slow, 0.167 ns fast | the same |
| Clock-pin slew at typical (sign-off) | 150 ps | 87.9 ps | 118.8 ps | the same |
| Port-register clock skew (sign-off), against each port's own limit | 0.5 to 3 ns by port clock | spi_sck 1.052 ns (limit 3 ns); shift mode clk_local 0.762 ns (limit 1.2 ns) | spi_sck 1.044 ns (limit 3 ns); shift mode clk_local 0.819 ns (limit 1.2 ns), the mux registers listed as clocked apart | the same |
| Electrical: slew, capacitance, fanout (sign-off) | Liberty | pass (28 of 28) | pass (28 of 28) | the same |
| Slew margin, nets into SRAM and pad inputs (report) | > 0 | +0.066 ns (quadrant 2 slew SRAM A_DIN[2]), pads +2.077 ns | +0.025 ns (quadrant 3 ring SRAM B_ADDR[0]), pads +2.078 ns | the same |
| Signal layers (own check, final database) | Metal1 to Metal5 | Metal5 highest; 69 ports above it, all on bond pads (84,981 routed nets) | Metal5 highest; 69 ports above it, all on bond pads (87,045 routed nets) | the same |
| Static IR drop per rail | 3% | VDD 0.418%, VSS 0.474% | VDD 0.474%, VSS 0.486% | the same |
| Router DRC, antenna, overflow after the route stage's ECO; ECO 1 | 0 | 0, 0, 0 (route stage); no ECO 1 | 0, 0, 0 (route stage, equal to run r17's); ECO 1 runs no router: 3 nets drawn, OpenROAD antenna check 0 | 0, 0, 0 |
| Kit DRC on the GDS | clean | pass (3 of 3, with the extra rules) | pass (3 of 3) | the same |
| Antenna ratio by the stricter deck (own check, `make check_antenna_strict`, marks from 150) | 200 (rule) | no gate over 200 with no drawn change; SRAM inputs at most 186.2 (quadrant 0 ring SRAM A_ADDR[6]); 249 gate polygons from 150 up (highest 199.1) | no gate over 200; SRAM inputs at most 171.2 (quadrant 2 slew SRAM A_ADDR[1]); 297 gate polygons from 150 up, 291 of them standard cells (highest 199.6) | **241.3** at quadrant 0 ring SRAM A_ADDR[5] (run r19); 303 polygons from 150 up, 2 over 200 (run r20) |
| LVS of the GDS | clean | pass (22 of 22) | pass (22 of 22) | the same |
| Die area | 10,240,000 um2 | the same | 10,240,000 um2 (3,200 x 3,200 um) | the same |
| Core bounding box | 5,260,000 um2 | the same | 5,253,537 um2 (2,293.44 x 2,290.68 um) | the same |
| Utilization over the L-shaped core | 52% at floorplan | the same (placement equal to release 1.1's) | 53.9% placed of 3.940 mm2 | the same |
| TopMetal2 spacing (TM2.bR) | 5 um | 6.0 um | 6.0 um | the same |
| Scan shift through every chain, final netlist | pass | 4 chains of 3,150 registers pass | 4 chains of 3,150 registers pass | the same |
| SRAM input hold at fast, every mode | >= 0 | +0.053 ns worst | +0.051 ns worst | the same |
| Beam to standalone to beam switch at 80% of link peak (bench, RTL, synthesized and final netlists) | within 50,000 cycles | the same RTL and netlist; pass on release 1.2's final netlist (gate-level runs 24 of 24) | 6,000 words in 7,500 rx_clk cycles (80.0%), 8,398 clk_core cycles; pass | the same |
| Link words taken at peak in beam mode (bench) | 100% | the same | 100% | the same |
| Core cycles per hit in the crossing match (bench) | <= 2.0 | the same | 2.0 | the same |
| RTL lines and branches covered | 90% | the same | 100% lines, 98.4% branches | the same |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | the same | 28 / 19 | the same |
| Gate-level bench on the final netlist | pass | pass (24 of 24) | pass (24 of 24) | the same |
| Logic cells, first synthesis (run r01) | planned about 31,000 |  | 55,300 at CROSS_DEPTH 6, 69,755 at 8 |  |
| Logic cells by unit, hierarchy kept, CROSS_DEPTH 6 (make unit_size, RTL of 4181fd8) | corrected plan 55,300 |  | 60,206: quadrants 4 x 12,510 (crossing match 5,617 each), rest of the core 10,166 |  |
| Logic cells, final netlist (sign-off count) |  | 54,616 | 54,616 | the same |
| Power, bench workload, typical | 83.0 mW (release 1.2's goal) | **78.98 mW** (clock network 28.74) | 92.2 mW (clock network 42.0) | the same |
| Hand-off views built and read back (make handoff) | 16 views | 16 of 16 pass: GDS 166.3 MB, LEF 0.61 MB, netlists 13.7 / 24.7 MB, SPEF 86.6 MB a corner, six Liberty models of 27 kB (port slacks within 0.078 / 0.046 / 0.032 ns of the layout at slow / typ / fast), three SDC byte-identical to release 1.1's | 16 of 16 pass: GDS 169.7 MB, LEF 0.62 MB, netlists 14.8 / 25.5 MB, SPEF 90.4 MB a corner, six Liberty models of 27 kB (port slacks within 0.078 / 0.046 / 0.032 ns of the layout at slow / typ / fast), three SDC; netlists, models and SDC byte-identical to release 1.0's | 16 of 16 pass |

The power by group of release 1.1 (run r25, from run r23's sign-off power
files), release 1.2's estimate after timing repair with placement
parasitics (run r26) and the sign-off power check of release 1.2 (run
r30; run r29 gave the same figures on the same final database) are given
in the next table, in mW at the typical corner on the bench workload in
beam mode.

| Group | Release 1.1 (r25) | Release 1.2 estimate (r26) | Release 1.2 sign-off (r30) |
|---|---|---|---|
| Clock network | 41.98 | 29.0 | 28.74 |
| Registers | 26.02 | 26.0 | 26.02 |
| Logic | 3.78 | 3.9 | 3.79 |
| SRAMs | 8.07 | 8.1 | 8.06 |
| Pads | 12.38 | 12.4 | 12.37 |
| Total | 92.23 | 79.3 | 78.98 |

The estimate (`make power_estimate`) gives 92.2 mW on release 1.1's final
database with sign-off's typical parasitics, equal to sign-off's figure,
and 92.5 mW on its repaired database; it is not a sign-off figure.

Release 1.2's thin margins against release 1.1's (run r30 against run
r23): beam setup at slow +0.194 ns (+0.085), the least hold at fast
+0.017 ns in shift mode (+0.042) and +0.053 ns in beam and standalone
(+0.051), the least SRAM input slew margin +0.066 ns (+0.025), clk_core
insertion 3.234 ns (3.132) and skew 0.517 ns (0.379) at slow.

## Status

Closed: the specification and interface, the reference model, the RTL at
full size (frozen), the self-checking testbench (twelve runs; coverage,
mutants and the gate-level runs pass), the constraints of the three modes,
synthesis, the fixed floorplan with the pad ring and the L-shaped core,
the power grid, scan replacement with four chains of 3,150 registers, the
clock trees within the skew and insertion targets, timing repair in every
mode and corner, routing with repair at global route and an ECO in the
routing session, the GDS with seal ring and fill, sign-off and release 1.0
(runs r17 and r18), ECO 1 and release 1.1 (runs r23 and r24), and release
1.2, the power recovery: the breakdown of release 1.1 by group, unit and
clock-tree stage (run r25), the plan in the specification and its review
(items P1 to P9), the new clk_core tree, and `make signoff` from a clean
checkout (run r30, SIGNOFF PASS `pearlite`, power 78.98 mW against the
goal of 83.0) with the release run (run r31, SIGNOFF PASS) and the
hand-off views of its database (`make handoff`, 16 views read back). The
stricter antenna deck finds no gate over 200 on release 1.2's GDS without
a drawn change. The landing checks (`make test`) pass on clean clones of
0813bdd (13 of 13 steps, 1,168 s), 7375bf3 (13 of 13, 1,537 s), d0f2164
(13 of 13, 1,469 s), e05e5b0 (13 of 13, 1,798 s on a loaded machine) and
d79a780 (13 of 13, 1,502 s, beside run r30) and 039025d (13 of 13,
1,419 s); the later commits change only the README and the
specification's text.

Open:

* The RTL candidates for a later release: 102 register banks on
  free-running clocks that change in under 2% of cycles, about 8.3 mW by
  estimate, are listed in the power breakdown
  (runs/r11_power_breakdown.rst, section 9). The RTL stayed frozen for
  release 1.2.
* The least hold slack at the fast corner is thinner in release 1.2:
  +0.017 ns in shift mode (release 1.1 +0.042 ns), from the link's
  lost-word Gray count into its synchronizer (runs/r12_worst_paths.rst).
  It passes, but with the least margin of any check.
* Gates near the antenna rule by the stricter deck: 249 gate polygons lie
  between 150 and 200 on release 1.2's GDS (the highest standard-cell
  gate 199.1; SRAM inputs at most 186.2, 182.9 and 163.5; run r30). They
  pass the rule, the kit's deck and the router's check. The route's last
  antenna repair, with a 5% margin, added no diode, because the router's
  own ratios read lower than the deck's.
* A detailed route started in a new session on the routed database still
  does not leave the routing alone (run r22: 71 nets rerouted, the TAPER
  of 21 clock nets dropped, 193 spacing violations left), so a later ECO
  that needs the router must run inside the routing session or be drawn,
  as ECO 1 is.
* Three mutants survive (28 of 30 and 19 of 20 caught); each is argued
  equivalent in the verification plan, section 12, and the tool still
  counts them.
* repair_design counts antenna diodes against the fanout limit, where
  sign-off does not, so an ECO that finds a slew or capacitance miss can
  split nets that met every limit. Release 1.2's route ECO sizes the
  miss's driver instead (one miss in run r30, mended by sg13g2_buf_4);
  release 1.1's route stage (`make signoff_1_1`) still runs
  repair_design on a miss, though none has occurred in its runs.
* The Liberty models have no arcs for the transmit bus, scan_in[3] and
  scan_out, whose clocks are made inside the chip; the integration notes
  give their flat timing instead.
* The lock's item on included limits judges only a configuration named
  `pearlite` (release 1.2 since d79a780); `signoff/pearlite-eco1.toml`
  and `signoff/pearlite-1.0.toml` include the same locked limits
  (through `signoff/pearlite.common.toml`), but that item is not applied
  to them.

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
| `make finish`, `make gds` | release 1.0's final database and GDS with seal ring and fill; the hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode) are read back in the tools that use them |
| `make unit_size` | the RTL synthesized with its hierarchy kept, logic cells by unit |
| `make signoff` | release 1.2: builds its final database and GDS in `build/pearlite-1.2` from release 1.1's netlist, runs `signoff run signoff/pearlite.toml --record`, `make final_checks_1_2` on its final database and the stricter antenna deck on its GDS |
| `make signoff_1_0` | release 1.0's sign-off: `signoff run signoff/pearlite-1.0.toml --record` and `make final_checks` on `6_final.odb` and its GDS |
| `make cts_1_2`, `route_1_2`, `gds_1_2` | release 1.2's stages in `build/pearlite-1.2`, from release 1.1's netlist, with the scripts of `flow/lowpower` (gated leaf buffers in the clk_core tree, SRAM input antenna models in the route, driver sizing for a miss in the route stage's ECO) |
| `make signoff_1_1` | release 1.1: rebuilds release 1.0's final database, applies ECO 1 (`make eco1`, `make eco1_gds`, `make eco1_extract`), runs `signoff run signoff/pearlite-eco1.toml --record`, `make final_checks` and `make eco1_net_report` on the ECO's database, and the stricter antenna deck on its GDS |
| `make power_estimate` | workload power of any stage's database (`ESTIMATE_DB`) with placement parasitics and the pin activity of an earlier sign-off run (`ESTIMATE_ACTIVITY`), for judging a change before routing |
| `make power_breakdown` | a sign-off run's power by group, unit, clock-tree stage, register clock pins and clock-gate class, with clock-gating candidates for the RTL (`BREAKDOWN_FLAGS="--summary F"` or `"--compare F"` for before and after) |
| `make final_checks` | the project's checks on a final layout (release 1.0's by default, `FINAL_DB` and `FINAL_SPEF` for another): floorplan and utilization, TopMetal2 spacing, signal layers, clk_core skew, insertion and clock slew with the routed parasitics, scan shift through every chain, SRAM input hold, the slew and load margin of the nets into SRAM and pad inputs (a report), four-state reset |
| `make eco1` | ECO 1 (`eco/eco1.py` with `eco/eco1_jumpers.txt`) on `6_final.odb`: `7_eco1.odb`, `.def`, `.v`; fails unless only the patched nets change |
| `make eco1_net_report` | capacitance, slew and setup or hold slack at each patched SRAM pin, before and after ECO 1, every mode at slow and fast |
| `make check_antenna_strict` | the GDS (`STRICT_GDS`, from `STRICT_DB`) under a stricter copy of the kit's antenna deck made at run time from the kit's file, marking from 150 and failing over 200, with the SRAM pin named behind each marked SRAM gate (about 40 minutes on one thread) |
| `make check_eco1_cases`, `make check_antenna_gate_pins_cases` | the ECO script on a patch with a wrong BEFORE text, and the pin naming with a pin box taken out: each must fail |
| `make handoff` | hand-off views of release 1.2's final database (`make handoff_1_1` and `make handoff_1_0` for release 1.1's and 1.0's) |
| `signoff run signoff/pearlite.toml` | the full sign-off of release 1.2, the project's sign-off tool (`signoff/pearlite-eco1.toml` for release 1.1, `signoff/pearlite-1.0.toml` for release 1.0) |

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
| `flow/` | synthesis settings and the Tcl stages after synthesis, with the pin order; `flow/lowpower/` the stages of release 1.2 that differ |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations (release 1.2 as `pearlite`, release 1.1 as `pearlite-eco1`, release 1.0, their shared part) and the locked limits |
| `eco/` | ECO 1: the drawn change, its script, make rules, net report, pictures and the router probe |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and run records |
