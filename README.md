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

![Routed layout of release 1.4](doc/images/layout.png)

**Release 1.4** (pad ring) is release 1.3 with its I/O supply pads
reordered, made from commit a1de6b5. Release 1.3's GDS has contacts
closer than the kit's Cnt.b (0.18 um) at the five places where an IOVdd
pad cell abuts the IOVss pad of its pair on its upper side (west slots 8
and 24, east slot 8, south slots 3 and 24), which the sign-off's DRC does
not see, because it treats the kit's I/O cells as black boxes. Commit
b717e61 mends the pin order (specification 8.2): in each pair the IOVSS
pad takes the lower slot, with an output pad or I/O filler above the
IOVDD pad, and on the west edge iovss_1 moves to the free slot 15 with
filler above iovdd_1. No signal or core supply pad moves.
`make check_pad_ring` (commits 854e32e and a1de6b5) runs the kit's main
deck and its extra rules on the pad ring: on release 1.3's order it fails
with 246 Cnt.b markers, and on the new one it finds no marker of a design
rule; CI runs it on the floorplan with a case that must fail. Since
commit e31d3d1 each deck runs on one thread, and a deck that crashes runs
once more (a second crash fails the check; run r45 shows both).
`make gds_1_3` from a clean checkout of b717e61 into an empty build
folder (run r39, eight threads, 1 hour 32 minutes) built the layout from
the RTL; its route stage gave run r32's diodes, timing and ECO figures,
and ECO 2 (`eco/eco2.mk`) found its net's routing as before and applied.
`make signoff` at 854e32e on run r39's build folder (run r40) judged the
ECO's views with `signoff/pearlite.toml`: **SIGNOFF PASS** `pearlite`, 30
checks passed (lock 3 of 3, frozen 17 of 17, slack 78 of 78, clocks 30 of
30, electrical 28 of 28, goals 10 of 10, kit DRC 3 of 3 with its extra
rules, LVS 22 of 22), with run r36's figures: **78.50 mW** on the bench
workload, beam setup +0.169 ns and the least hold +0.027 ns (shift mode,
fast). Its final checks and the stricter antenna deck passed (no gate
over 200, the highest 199.9). make signoff ended with an error for its
pad ring DRC alone, which ran the first version of the check (it clipped
wires at the strips' edges) and was stopped.
`make pad_ring_drc_1_3` at a1de6b5 on the ECO's GDS (run r42) found no
marker of a design rule in the pad ring strips (4 markers of the
recommended Pad.d1R listed as misses, 1,760 markers the kit cells' own).
`make signoff` from a fresh clone of a1de6b5 on the same folder (run
r44) passed whole (exit 0): SIGNOFF PASS `pearlite` with 30 passed and
the same figures, the final checks, the stricter antenna deck and the pad
ring DRC. `make handoff_1_3` built and read back the 16 hand-off views (run r41),
and `signoff run signoff/pearlite.toml --release` at a1de6b5 (run r43)
ended **SIGNOFF PASS** with the release bars (31 passed, record 19 of 19).
`make pad_ring_drc_1_3` at e31d3d1 (run r46) printed run r42's PASS line,
and `make signoff` at 444c220 on the same folder (run r47) passed whole
again: SIGNOFF PASS `pearlite`, 30 passed, with run r40's figures, the
final checks, the stricter antenna deck and the pad ring DRC.
The landing checks passed 17 of 17 steps on clean clones of 854e32e
(1,331 s), a1de6b5 (1,391 s) and 444c220 (1,124 s). Record:
[runs/r16_pad_ring.rst](runs/r16_pad_ring.rst).

**Release 1.3** (lost-word count) has the pad ring fault described
above and is replaced by release 1.4, which keeps its RTL, netlist and
flow. It is made from commit 5fca123 and mends
the link receiver's count of words lost on the full link FIFO: every loss
now reaches LINK_LOST within six core cycles, also after clk_core has been
stopped, so that a counter clear clears only the losses before it and a
link or pipeline reset drops none of them (interface 6.2 and 7.1). The RTL
change (commit 2d29217) passes the synchronized count's whole difference
in one cycle and keeps the receive side's count through link resets with a
reset synchronizer of its own. The clockstop run of the bench gained three
episodes, which failed on release 1.2's RTL and pass now. The ports, pin
order, outline, notch, pad ring, SRAM places, constraints, limits and flow
are release 1.2's, and the netlist and layout are new. The layout is built
from the RTL by `make gds_1_3` (run r32, from a clean checkout of 2d29217
into an empty build folder, eight threads, 2 hours 28 minutes; 5fca123 has
the same stage inputs) and finished by ECO 2 (`eco/eco2.mk`,
`eco/eco2_jumpers.txt`), a metal-only change on the final database: one
net of the scan-enable tree leaves Metal4 on a Metal5 jumper, so that no
gate is over the stricter antenna deck's rule of 200 (specification 13.2).
`make signoff` from a clean checkout of 5fca123 on run r32's build folder
(run r36) judged the ECO's views with `signoff/pearlite.toml`: **SIGNOFF
PASS** `pearlite`, 30 checks passed (lock 3 of 3, frozen 17 of 17, slack
78 of 78, clocks 30 of 30, electrical 28 of 28, goals 10 of 10, kit DRC 3
of 3 with its extra rules, LVS 22 of 22), and the project's final checks
and the stricter antenna deck passed in the same run (no gate over 200 in
the GDS, the highest at 199.9). The sign-off power check gave **78.50 mW**
on the bench workload (release 1.2: 78.98 mW, goal 83.0), with the clock
network at 28.75 mW. `signoff run signoff/pearlite.toml --release` from
another clean checkout of 5fca123 on the same database (run r38) ended
**SIGNOFF PASS** with the release bars (31 passed, nothing open, record 19
of 19 within 2% of runs/signoff.csv). `make handoff_1_3` built and read
back the 16 hand-off views of the ECO's database (run r37). Records:
[runs/r15_eco2.rst](runs/r15_eco2.rst) (ECO 2 and the sign-off, runs r35
to r38) and [runs/r14_release_1_3.rst](runs/r14_release_1_3.rst) (the
layout, runs r32 to r34). Later commits change only the documents and run
records, and commit runs/signoff.csv as run r36 wrote it.

**Release 1.2** (power recovery) is made from commit d79a780, where `make
signoff` builds it (run r30: SIGNOFF PASS `pearlite`, 78.98 mW against
release 1.1's 92.23 mW; release run r31: SIGNOFF PASS). It kept release
1.1's RTL and netlist and rebuilt the clk_core tree with gated leaf buffers
beside the clock gates (specification 6.6 and 13, design review items P1
to P9), so that 2,240 gate cells stand on the free-running tree instead
of 5,132. Its flow (`flow/lowpower`) is the flow of release 1.3. Records:
[runs/r13_release_1_2.rst](runs/r13_release_1_2.rst),
[runs/r11_power_breakdown.rst](runs/r11_power_breakdown.rst) (before),
[runs/r12_low_power_tree.rst](runs/r12_low_power_tree.rst),
[runs/r12_power_breakdown.rst](runs/r12_power_breakdown.rst) (after) and
[runs/r12_worst_paths.rst](runs/r12_worst_paths.rst).

**Release 1.1** is made from commit 7bdb0b8 (runs r23 and r24, record
[runs/r10_eco1.rst](runs/r10_eco1.rst)). It is release 1.0 with one
metal-only ECO (ECO 1, `eco/`): three SRAM input nets are redrawn so that
their long Metal3 runs join the SRAM gate only on Metal4, together with
the driver, and the stricter antenna deck's worst SRAM input falls from
241.3 to 171.2. At that commit `make signoff_1_1` rebuilds release 1.0's
final database, applies ECO 1 and signs off the ECO's layout with
`signoff/pearlite-eco1.toml` (run r23: SIGNOFF PASS `pearlite-eco1`; run
r24 with the release bars: SIGNOFF PASS). The ECO's scripts and patch stay
in `eco/`, outside the build and CI, because the later layouts are new
runs that do not need them. Release 1.0's layout picture is
[doc/images/layout_1_0.png](doc/images/layout_1_0.png), and
runs/r10_eco1.rst has close-ups of each ECO net.

**Release 1.0** is made from commit 7aece87 (runs r17 and r18, record
[runs/r09_release.rst](runs/r09_release.rst)); at commit 746ea7d
`make signoff_1_0` runs its sign-off configuration,
`signoff/pearlite-1.0.toml`, on release 1.0's layout.

## Targets and results

Every figure of release 1.4 comes from run r40 (`make signoff` at
854e32e on the build folder of run r39, which built the layout at
b717e61; ECO 2 applied), unless its row names another run; its record is
[runs/r16_pad_ring.rst](runs/r16_pad_ring.rst). Release 1.3's sign-off,
run r36 (record [runs/r15_eco2.rst](runs/r15_eco2.rst)), gave the same
figures to the digits shown, but for the pad ring, which it did not
check. Every figure of release 1.2
comes from run r30 (`make signoff` from a clean checkout of d79a780), and
of release 1.1 from run r23 (`make signoff` from a clean checkout of
7bdb0b8, ECO 1 included), unless its row names another run; release 1.0's
figures are in [runs/r09_release.rst](runs/r09_release.rst) (run r17,
commit 7aece87). Runs are listed in [runs/runs.rst](runs/runs.rst), and
the worst paths of releases 1.2 and 1.0 are in
[runs/r12_worst_paths.rst](runs/r12_worst_paths.rst) and
[runs/r09_worst_paths.rst](runs/r09_worst_paths.rst). Sign-off times the
slow corner (1.08 V, 125 C) with maximum RC (extracted capacitance times
1.12) and the fast corner with minimum RC, with 5% OCV and the mode's
uncertainty. The flow is deterministic at a fixed thread count.

| Target | Limit | r40, 854e32e (sign-off of run r39's layout with ECO 2, release 1.4) | r30, d79a780 (whole run, release 1.2) | r23, 7bdb0b8 (whole run with ECO 1, release 1.1) |
| --- | --- | --- | --- | --- |
| Frozen against the final database before the ECO (sign-off of ECO 2 and of ECO 1) | unchanged | 17 of 17: logic, ports, pins, pin order, outline, clock tree, base layers, and Metal1 to Via3, TopVia1, TopMetal1, TopVia2, TopMetal2; cells added, removed, resized, moved 0; nets rerouted 1 (goal at most 1) | not applicable: a new layout from release 1.1's netlist (the configuration freezes nothing) | 15 of 15: logic, ports, pins, pin order, outline, clock tree, base layers, and Metal1, Via1, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2; cells added, removed, resized, moved 0; nets rerouted 3 (goal at most 3) |
| Beam mode setup, clk_core 118 MHz, slow / typical / fast | WNS >= 0 | +0.169 / +2.259 / +3.047 ns, TNS 0 | +0.194 / +2.506 / +3.146 ns, TNS 0 | +0.085 / +2.534 / +3.147 ns, TNS 0 |
| Standalone mode setup, 100 MHz, slow / typical / fast | WNS >= 0 | +0.302 / +2.209 / +2.997 ns, TNS 0 | +0.735 / +2.456 / +3.096 ns, TNS 0 | +0.759 / +2.484 / +3.097 ns, TNS 0 |
| Scan shift setup, 25 MHz, slow / typical / fast | WNS >= 0 | +1.629 / +2.492 / +2.997 ns, TNS 0 | +1.851 / +2.643 / +3.096 ns, TNS 0 | +1.854 / +2.645 / +3.097 ns, TNS 0 |
| Hold, beam / standalone / shift, slow | >= 0 | +0.148 / +0.148 / +0.148 ns | +0.157 / +0.157 / +0.157 ns | +0.163 / +0.163 / +0.163 ns |
| Hold, beam / standalone / shift, typical | >= 0 | +0.088 / +0.088 / +0.088 ns | +0.094 / +0.094 / +0.083 ns | +0.098 / +0.098 / +0.097 ns |
| Hold, beam / standalone / shift, fast | >= 0 | +0.050 / +0.050 / **+0.027** ns, TNS 0 | +0.053 / +0.053 / **+0.017** ns, TNS 0 | +0.051 / +0.051 / +0.042 ns, TNS 0 |
| Clock-gating checks of the glitch-free mux, every mode, slow and fast | >= 0 | setup +1.629 ns, hold +0.555 ns worst | setup +1.851 ns, hold +0.458 ns worst | setup +1.854 ns, hold +0.467 ns worst |
| clk_core insertion from either pad, beam and standalone | 3.5 ns | 3.216 ns slow, 1.373 ns fast | 3.234 ns slow, 1.386 ns fast | 3.132 ns slow, 1.345 ns fast |
| clk_core skew, beam and standalone | 0.6 ns | 0.481 ns slow, 0.198 ns fast | 0.517 ns slow, 0.206 ns fast | 0.379 ns slow, 0.167 ns fast |
| Clock-pin slew at typical (sign-off) | 150 ps | 122.1 ps | 87.9 ps | 118.8 ps |
| Port-register clock skew (sign-off), against each port's own limit | 0.5 to 3 ns by port clock | spi_sck 1.007 ns (limit 3 ns); shift mode clk_local 0.648 ns (limit 1.2 ns) | spi_sck 1.052 ns (limit 3 ns); shift mode clk_local 0.762 ns (limit 1.2 ns) | spi_sck 1.044 ns (limit 3 ns); shift mode clk_local 0.819 ns (limit 1.2 ns), the mux registers listed as clocked apart |
| Electrical: slew, capacitance, fanout (sign-off) | Liberty | pass (28 of 28) | pass (28 of 28) | pass (28 of 28) |
| Slew margin, nets into SRAM and pad inputs (report) | > 0 | +0.080 ns (quadrant 3 slew SRAM A_DIN[10]), pads +2.127 ns | +0.066 ns (quadrant 2 slew SRAM A_DIN[2]), pads +2.077 ns | +0.025 ns (quadrant 3 ring SRAM B_ADDR[0]), pads +2.078 ns |
| Signal layers (own check, final database) | Metal1 to Metal5 | Metal5 highest; 69 ports above it, all on bond pads (84,489 routed nets) | Metal5 highest; 69 ports above it, all on bond pads (84,981 routed nets) | Metal5 highest; 69 ports above it, all on bond pads (87,045 routed nets) |
| Static IR drop per rail | 3% | VDD 0.410%, VSS 0.526% | VDD 0.418%, VSS 0.474% | VDD 0.474%, VSS 0.486% |
| Router DRC, antenna, overflow after the route stage's ECO; ECO 1 or 2 | 0 | 0, 0, 0 (route stage of run r39); ECO 2 runs no router: 1 net drawn, OpenROAD antenna check 0 | 0, 0, 0 (route stage); no ECO 1 | 0, 0, 0 (route stage, equal to run r17's); ECO 1 runs no router: 3 nets drawn, OpenROAD antenna check 0 |
| Kit DRC on the pad ring (own check, `make check_pad_ring`; run r42 on the ECO's GDS) | clean | no marker of a design rule; 4 of the recommended Pad.d1R (bond pad 8.14 um from the Activ of the I/O cells beside it, against 11.2 um) listed as misses; 1,760 markers the kit cells' own |  |  |
| Kit DRC on the GDS | clean | pass (3 of 3, with the extra rules) | pass (3 of 3, with the extra rules) | pass (3 of 3) |
| Antenna ratio by the stricter deck (own check, `make check_antenna_strict`, marks from 150) | 200 (rule) | no gate over 200 (highest 199.9); SRAM inputs at most 157.0 (quadrant 3 slew SRAM A_DIN[5]); 282 gate polygons from 150 up | no gate over 200 with no drawn change; SRAM inputs at most 186.2 (quadrant 0 ring SRAM A_ADDR[6]); 249 gate polygons from 150 up (highest 199.1) | no gate over 200; SRAM inputs at most 171.2 (quadrant 2 slew SRAM A_ADDR[1]); 297 gate polygons from 150 up, 291 of them standard cells (highest 199.6) |
| LVS of the GDS | clean | pass (22 of 22) | pass (22 of 22) | pass (22 of 22) |
| Die area | 10,240,000 um2 | 10,240,000 um2 (3,200 x 3,200 um) | 10,240,000 um2 (3,200 x 3,200 um) | 10,240,000 um2 (3,200 x 3,200 um) |
| Core bounding box | 5,260,000 um2 | 5,253,537 um2 (2,293.44 x 2,290.68 um) | 5,253,537 um2 (2,293.44 x 2,290.68 um) | 5,253,537 um2 (2,293.44 x 2,290.68 um) |
| Utilization over the L-shaped core | 52% at floorplan | 54.0% placed of 3.940 mm2 (59.1% on the final database, reported) | 53.9% placed of 3.940 mm2 (placement equal to release 1.1's) | 53.9% placed of 3.940 mm2 |
| TopMetal2 spacing (TM2.bR) | 5 um | 6.0 um | 6.0 um | 6.0 um |
| Scan shift through every chain, final netlist | pass | 4 chains of 3,159 registers pass (chain 0 has 3,160) | 4 chains of 3,150 registers pass | 4 chains of 3,150 registers pass |
| SRAM input hold at fast, every mode | >= 0 | +0.050 ns worst | +0.053 ns worst | +0.051 ns worst |
| Beam to standalone to beam switch at 80% of link peak (bench, RTL, synthesized and final netlists) | within 50,000 cycles | 6,000 words in 7,500 rx_clk cycles (80.0%), 8,398 clk_core cycles; pass on the RTL and on release 1.3's final netlist (gate-level runs 24 of 24) | the same figures with release 1.1's RTL; pass on release 1.2's final netlist (gate-level runs 24 of 24) | 6,000 words in 7,500 rx_clk cycles (80.0%), 8,398 clk_core cycles; pass |
| Link words taken at peak in beam mode (bench) | 100% | 100% | 100% | 100% |
| Core cycles per hit in the crossing match (bench) | <= 2.0 | 2.0 | 2.0 | 2.0 |
| RTL lines and branches covered | 90% | 100% lines, 98.4% branches | 100% lines, 98.4% branches | 100% lines, 98.4% branches |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 28 / 19 | 28 / 19 | 28 / 19 |
| Gate-level bench on the final netlist | pass | pass (24 of 24) | pass (24 of 24) | pass (24 of 24) |
| Logic cells, first synthesis (run r01) | planned about 31,000 |  |  | 55,300 at CROSS_DEPTH 6, 69,755 at 8 |
| Logic cells by unit, hierarchy kept, CROSS_DEPTH 6 (make unit_size, RTL of 4181fd8) | corrected plan 55,300 |  |  | 60,206: quadrants 4 x 12,510 (crossing match 5,617 each), rest of the core 10,166 |
| Logic cells, final netlist (sign-off count) |  | 54,002 | 54,616 | 54,616 |
| Power, bench workload, typical | 83.0 mW (release 1.2's goal) | **78.50 mW** (clock network 28.75) | **78.98 mW** (clock network 28.74) | 92.2 mW (clock network 42.0) |
| Hand-off views built and read back (make handoff; run r41 for release 1.4) | 16 views | 16 of 16 pass: GDS 165.9 MB, LEF 0.60 MB, netlists 13.7 / 24.6 MB, SPEF 86.7 MB a corner, six Liberty models of 27 kB (port slacks within 0.082 / 0.048 / 0.034 ns of the layout at slow / typ / fast), three SDC byte-identical to release 1.2's; readback figures equal release 1.3's (run r37) | 16 of 16 pass: GDS 166.3 MB, LEF 0.61 MB, netlists 13.7 / 24.7 MB, SPEF 86.6 MB a corner, six Liberty models of 27 kB (port slacks within 0.078 / 0.046 / 0.032 ns of the layout at slow / typ / fast), three SDC byte-identical to release 1.1's | 16 of 16 pass: GDS 169.7 MB, LEF 0.62 MB, netlists 14.8 / 25.5 MB, SPEF 90.4 MB a corner, six Liberty models of 27 kB (port slacks within 0.078 / 0.046 / 0.032 ns of the layout at slow / typ / fast), three SDC; netlists, models and SDC byte-identical to release 1.0's |

The power by group of release 1.1 (run r25, from run r23's sign-off power
files) and the sign-off power checks of releases 1.2 (run r30) and 1.3
(run r36; the release run r38 and release 1.4's runs r40 and r43 gave
the same figures to the digits shown) are given in the
next table, in mW at the typical corner on the bench workload in beam
mode.

| Group | Release 1.1 (r25) | Release 1.2 (r30) | Release 1.3 (r36) |
|---|---|---|---|
| Clock network | 41.98 | 28.74 | 28.75 |
| Registers | 26.02 | 26.02 | 26.22 |
| Logic | 3.78 | 3.79 | 3.75 |
| SRAMs | 8.07 | 8.06 | 8.07 |
| Pads | 12.38 | 12.37 | 11.72 |
| Total | 92.23 | 78.98 | 78.50 |

The estimate (`make power_estimate`) gives 92.2 mW on release 1.1's final
database with sign-off's typical parasitics, equal to sign-off's figure;
it is not a sign-off figure.

Release 1.3's and 1.4's thin margins against release 1.2's (runs r36
and r40 against run r30): beam setup at slow +0.169 ns (+0.194), standalone setup at slow
+0.302 ns (+0.735), from rx_data[22] into the link's input register, the
least hold at fast +0.027 ns in shift mode (+0.017) and +0.050 ns in beam
and standalone (+0.053), the least SRAM input slew margin +0.080 ns
(+0.066), clk_core insertion 3.216 ns (3.234) and skew 0.481 ns (0.517)
at slow.

## Status

Closed: the specification and interface, the reference model, the RTL at
full size, the self-checking testbench (twelve runs; coverage, mutants
and the gate-level runs pass), the constraints of the three modes,
synthesis, the fixed floorplan with the pad ring and the L-shaped core,
the power grid, scan replacement with four chains of 3,159 registers, the
clock trees within the skew and insertion targets, timing repair in every
mode and corner, routing with repair at global route and an ECO in the
routing session, the GDS with seal ring and fill, sign-off and releases
1.0 (runs r17 and r18), 1.1 with ECO 1 (runs r23 and r24), 1.2 with the
low-power clock tree (runs r30 and r31), 1.3 with the lost-word count
mended and ECO 2 (runs r32 and r36) and 1.4 with the mended pad ring
(runs r39, r40 and r43), the pad ring DRC with the kit's decks (in CI on
the floorplan and on release 1.4's GDS, run r42), the stricter antenna
deck on release 1.4's GDS, the final checks on the final layout's
floorplan and scan targets, and the hand-off views of release 1.4's
database (`make handoff_1_3`, 16 views read back, run r41). The landing
checks (`make test`) passed on clean clones of 854e32e (17 of 17 steps,
1,331 s), a1de6b5 (17 of 17, 1,391 s) and 444c220 (17 of 17, 1,124 s).

Open:

* Release 1.3's GDS (runs r32 to r38) breaks Cnt.b at five IOVdd/IOVss
  junctions and is replaced by release 1.4.
* Every bond pad lies 8.14 um from the Activ of the I/O cells beside it,
  against the kit's recommended Pad.d1R of 11.2 um (the same distance as
  from the kit's bond pad to its own I/O cell, placed alone). The pad
  ring DRC lists these four markers (one for each orientation) as a miss
  of a recommended rule; the 80 um pad pitch of a ring whose transmit
  zone fills every slot leaves no room to meet it. The kit cells' own
  markers (recommended Pad.fR and Pad.kR, and Metal1 pin shapes off the
  grid inside the I/O cells) are counted by the check and left to the kit.
* One landing check, on a clean clone of efb1279, failed the pad ring
  case (`make check_pad_ring_cases`) with no reason in its log; its cause
  is not known. It did not recur here in six runs of the check and a
  whole landing check. A deck that crashed as it closed fits the run's
  length, so since e31d3d1 the decks run on one thread, a crashed deck
  runs once more, and a failed run prints its reason
  ([runs/r16_pad_ring.rst](runs/r16_pad_ring.rst), section 6).
* The RTL candidates for a later release: 102 register banks on
  free-running clocks that change in under 2% of cycles, about 8.3 mW by
  estimate, are listed in the power breakdown of release 1.1
  (runs/r11_power_breakdown.rst, section 9). Release 1.3 changed only the
  lost-word count.
* The least hold slack is at the fast corner in shift mode, +0.027 ns
  (release 1.2 +0.017 ns), from the link's lost-word Gray count into its
  synchronizer, whose registers sit on the receive tree and on clk_core's
  tree, both clocked by clk_local in shift mode. It passes, with the least
  margin of any check.
* A detailed route started in a new session on the routed database still
  does not leave the routing alone (run r22: 71 nets rerouted, the TAPER
  of 21 clock nets dropped, 193 spacing violations left), so a later ECO
  that needs the router must run inside the routing session or be drawn,
  as ECOs 1 and 2 are.
* Three mutants survive (28 of 30 and 19 of 20 caught); each is argued
  equivalent in the verification plan, section 12, and the tool still
  counts them.
* The route stage of `flow/route.tcl` (`make route` in `build/pearlite`,
  the flow of releases 1.0 and 1.1) runs repair_design on a slew or
  capacitance miss, which counts antenna diodes against the fanout limit
  where sign-off does not. Release 1.3's route ECO (`flow/lowpower`) sizes
  the miss's driver instead; run r32 had no such miss.
* The Liberty models have no arcs for the transmit bus, scan_in[3] and
  scan_out, whose clocks are made inside the chip; the integration notes
  give their flat timing instead.
* The bench's lost-word episodes request their soft reset 3.5 us after
  clk_core has restarted, because an SPI write cannot follow the write of
  CLOCK_SELECT sooner, so no reset meets a loss still in the synchronizer.
  Words that arrive during a reset, and LINK_LOST's 16-bit wrap, are not
  exercised.

The logic is 1.8 times the requirements' estimate of 31,000 cells; the
specification (section 12.2) gives the corrected plan by unit. The design
has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).

| Command | What it does |
|---|---|
| `make test` | the landing checks: lock, design, bench, coverage and mutants; synthesis, floorplan, placement and scan stitching; the early sign-off run on the stitched database; the floorplan and scan target checks on the placed and on the stitched database, the signal layers, the scan shift and reset checks, the pad ring DRC on the floorplan database, and the project's checks on their bad inputs (17 steps) |
| `make synth` | ORFS synthesis to `build/pearlite/1_synth.v` |
| `make floorplan`, `make place` | own Tcl stages to `build/pearlite/3_place.odb` |
| `make place_timing` | ideal-clock timing of the placed database in each mode |
| `make scan`, `make cts` | scan stitching, clock trees and timing repair to `4_3_repair.odb` |
| `make check_clocks` | clk_core skew and insertion from both pads, and clock-path slew |
| `make route` (or `make eco`) | global route with electrical repair, detailed route, then the ECO in the same session: extraction and timing of each mode and corner in sessions of their own, repair, reroute of the touched nets (`5_2_route.odb`, `5_3_eco.odb`) |
| `make finish`, `make gds` | the final database and GDS with seal ring and fill in the build folder (`make gds_1_3` for release 1.3) |
| `make unit_size` | the RTL synthesized with its hierarchy kept, logic cells by unit |
| `make signoff` | release 1.4 (the targets keep release 1.3's names, `*_1_3`, and its folder): builds its final database and GDS in `build/pearlite-1.3` from the netlist of `make synth`, applies ECO 2 (`make eco2_1_3`: `7_eco2.odb`, `.def`, `.v`, `.gds` and parasitics), runs `signoff run signoff/pearlite.toml --record` on the ECO's views, `make final_checks_1_3` on the ECO's database, and the stricter antenna deck and the pad ring DRC (`make pad_ring_drc_1_3`) on its GDS |
| `make eco2_1_3`, `make check_eco2_cases_1_3` | ECO 2 on release 1.3's final database (`eco/eco2.mk`, `eco/jumpers.py`, `eco/eco2_jumpers.txt`), and the ECO script on a patch whose BEFORE text does not match, which must stop it |
| `make cts_1_3`, `route_1_3`, `gds_1_3` | release 1.3's stages in `build/pearlite-1.3`, with the scripts of `flow/lowpower` (gated leaf buffers in the clk_core tree, SRAM input antenna models in the route, driver sizing for a miss in the route stage's ECO) |
| `make power_estimate` | workload power of any stage's database (`ESTIMATE_DB`) with placement parasitics and the pin activity of an earlier sign-off run (`ESTIMATE_ACTIVITY`), for judging a change before routing |
| `make power_breakdown` | a sign-off run's power by group, unit, clock-tree stage, register clock pins and clock-gate class, with clock-gating candidates for the RTL (`BREAKDOWN_FLAGS="--summary F"` or `"--compare F"` for before and after) |
| `make final_checks` | the project's checks on a final layout (that of `build/pearlite` by default, `FINAL_DB` and `FINAL_SPEF` for another; `make final_checks_1_3` for release 1.3): the starting utilization on the placed database and every other floorplan and scan target on the final one (`make check_floorplan_final`: pads and SRAMs where the floorplan put them, halos, notch, pin sides, plain flip-flops only where `flow/scan_kept_out.txt` names them), TopMetal2 spacing, signal layers, clk_core skew, insertion and clock slew with the routed parasitics, scan shift through every chain, SRAM input hold, the slew and load margin of the nets into SRAM and pad inputs (a report), four-state reset |
| `make check_antenna_strict` | the GDS (`STRICT_GDS`, from `STRICT_DB`) under a stricter copy of the kit's antenna deck made at run time from the kit's file, marking from 150 and failing over 200, with the SRAM pin named behind each marked SRAM gate (about 40 minutes on one thread) |
| `make check_pad_ring` | the kit's main DRC deck and its extra rules (`sg13g2_maximal.drc`) on the pad ring (`scripts/check_pad_ring_drc.py`): the ring of `PAD_RING_DB` (the floorplan database by default) assembled from the kit's cell layouts, or with `PAD_RING_GDS` the strips of that GDS between the die edge and the pad row's inner edge (`make pad_ring_drc_1_3` on the ECO's GDS, run by `make signoff`). A marker that the same kit cell, with its bond pad, also carries when checked alone is listed as the cell's own; a marker of a rule that the kit's deck calls recommended is listed as a miss; any other fails |
| `make check_pad_ring_cases` | the pad ring check on the ring with iovdd_0 and iovss_0 in each other's place, which must fail on Cnt.b |
| `make check_pad_ring_crash` | the pad ring check on that ring with its main deck on the reference ended by SIGSEGV once, which must run it again and end on Cnt.b, and twice, which must fail it (`tests/cases/pad_ring_crash.sh`; by hand, not in CI: six minutes, eight cores) |
| `make check_floorplan_final_cases`, `make check_antenna_gate_pins_cases` | the final floorplan check with one kept-out register left off the list, and the pin naming with a pin box taken out: each must fail |
| `make handoff` | hand-off views of release 1.3's database after ECO 2 (`make handoff_1_3`; GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), each read back in the tool that uses it |
| `signoff run signoff/pearlite.toml` | the full sign-off of release 1.3, the project's sign-off tool |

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
out of date; `make --debug=b` shows what a run rebuilds. Yosys writes
the checkout's path into the netlist's src attributes, so a synthesis in
a checkout at another path gives a netlist that differs in text; the
placed database from it was the same byte for byte (run r32 against the
landing checks).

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
| `flow/` | synthesis settings and the Tcl stages after synthesis, with the pin order and the registers kept out of the scan chains; `flow/lowpower/` the clock tree and route stages that release 1.2 introduced |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations (release 1.3 after ECO 2 as `pearlite`, their shared part, and those of releases 1.1 and 1.0, which run at their own commits) and the locked limits |
| `eco/` | ECO 2 of release 1.3, in the build: its make rules, patch and script (`jumpers.py`); ECO 1 of release 1.1: the drawn change, its script, make rules, net report, pictures and the router probe, which run at commit 7bdb0b8 and are outside the build and CI since then |
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `runs/` | run table and run records |
