.. ======================================================================
.. r15_eco2.rst    Runs r35 to r37: ECO 2 and release 1.3's sign-off
.. ======================================================================

==========================================================
Runs r35 to r37: ECO 2 and release 1.3's sign-off
==========================================================

1 The miss and the mend
=======================

Run r33's stricter antenna deck (make antenna_strict_1_3 on the GDS of
run r32, record r14_release_1_3.rst, section 3) read 200.7 on both poly
fingers of input A of fanout36793 (sg13g2_buf_1), over the rule of 200
that specification 13.2 sets. The kit's deck, the sign-off's antenna item
and OpenROAD's check passed it.

The gate is a load of scan_enable_tree_0_1489_net. Its driver,
scan_enable_tree_0_1489, sits at y = 2021 to 2032 um and joins the net's
long Metal4 run at x = 1234.08 um through a Metal5 hop at y = 2069.34 um.
The run climbs to y = 2304 um, where fanout36793/A joins it from Metal3
(via at y = 2301.18 um), and goes on at x = 1235.04 um to fanout36794/A
at y = 2412 um. Up to Metal4, both gates saw the whole run, 343 um of
Metal4, without the driver's diffusion: 200.7 at fanout36793/A and 196.8
at fanout36794/A.

ECO 2 (eco/eco2_jumpers.txt, applied by eco/jumpers.py) ends the lower
part of the run at y = 2298.24 um, 2.4 um below the gate's Metal3 via,
and crosses on a Metal5 jumper of 0.96 um to x = 1235.04 um, where a new
Metal4 piece of 5.76 um climbs to the old jog at y = 2304 um. Up to
Metal4, the gates now see only the 114 um from y = 2298.24 um up; the
lower 229 um join them on Metal5, together with the driver. Both tracks
were free: Metal5 at y = 2298.24 um between the wires at y = 2296.56 and
2300.34 um, and Metal4 at x = 1235.04 um from y = 2217.3 um up to the
jog, between the wires at x = 1234.08 and 1236.48 um (read from run
r32's streamed GDS).

A jumper was taken in place of the diode that the README had planned. It
adds no cell, so the netlist, the placement, LVS's devices and every other
net stay as they were, and it needs no router: a detailed route started
in a new session on the routed database does not leave the other routing
alone (run r22). ECO 1 mended three SRAM inputs in the same way.

2 Run r35: the ECO on run r32's database
========================================

Run r35 applied the ECO with make eco2_1_3 from the working tree, whose
ECO script, patch and make rules are those of commit 928045a, on run
r32's build folder (28 December 2026, 04:26 to 04:41). No stage before
the ECO was rebuilt. The script's lines were:

::

    eco2: scan_enable_tree_0_1489_net (fanout36793/A) redrawn
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    eco2: 1 nets redrawn of 84585; every other net's routing equals the start DEF's

The script checks that the start DEF holds the BEFORE text, that the
written DEF differs from the start's in that net alone and equals the
AFTER text there, that the DEF outside the NETS section is unchanged, and
that the netlist equals 6_final.v byte for byte. The fill densities of the
ECO's GDS equal those of run r32's GDS on every layer (Metal4 49.0%,
Metal5 48.5%).

The stricter deck takes about 40 minutes on the whole GDS, so the mend
was first judged on a clip: the GDS of each layout cut to x = 1200 to
1260 um and y = 2000 to 2430 um, which holds the whole net with its
driver and loads, flattened and run through the same copy of the kit's
deck (make check_antenna_strict's, marking from 150). On run r32's GDS
the clip reproduced the whole-chip figures of the net exactly (200.7 and
196.8); the clip's other markers come from nets that the cut separates
from their drivers. On the ECO's GDS the two gates fell under 150, and no
other marker changed. With the deck marking from 20, the ECO's clip read:

::

    within     75.8 (sum_m1_m4)  gate (1226.94,2299;1226.94,2299.55;1227.07,2299.55;1227.07,2299)
    within     75.8 (sum_m1_m4)  gate (1226.94,2300.58;1226.94,2301.42;1227.07,2301.42;1227.07,2300.58)
    within     72.0 (sum_m1_m4)  gate (1232.22,2412.4;1232.22,2412.95;1232.35,2412.95;1232.35,2412.4)
    within     72.0 (sum_m1_m4)  gate (1232.22,2413.98;1232.22,2414.82;1232.35,2414.82;1232.35,2413.98)

The kit's DRC (run_drc.py without the front-end and density tables) on a
clip of x = 1215 to 1255 um and y = 2285 to 2320 um around the jumper
gave the same markers by rule on run r32's GDS and on the ECO's: 23 rules
before fill and 29 with fill, with equal counts. The whole GDS passes the
kit's DRC (run r33), so these markers come from the cut, which leaves
cells, wires and fill short at the clip's edges; they were not inspected
one by one. These clip runs are not sign-off; the sign-off's DRC and the
stricter deck on the whole GDS in run r36 are.

signoff run with --only frozen,lock on the ECO's database passed 17 of 17
frozen items: cells added, removed, resized and moved 0, nets rerouted 1.
make check_eco2_cases_1_3, whose patch copy names a wrong end of the long
Metal4 run in its BEFORE text, passed: the script stopped with
"FAIL  eco2: scan_enable_tree_0_1489_net: the start DEF's routing differs
from BEFORE" and wrote no database.

An earlier start of the same target named the build folder by its
absolute path. The stage keys hold relative paths, so every key read as
changed: make synthesised the RTL again (four threads) into run r32's
folder and began the layout again in a scratch copy of build/pearlite-1.3
made with hard links, until it was stopped at the clock tree. The copy of
the netlist into the scratch folder wrote through its hard link into run
r32's build/pearlite-1.3/1_synth.v; the stage databases were written as
new files and left run r32's alone. Yosys writes the checkout's path into
the netlist's src attributes, so the new netlist differed from run r32's
in text. Synthesis at commit 2d29217 from a checkout at run r32's path,
eight threads, gave back run r32's netlist byte for byte (SHA-256
f007541e..., the value in the stage keys of run r32's folder); it was
copied into build/pearlite-1.3, and the keys of every later stage held.
A checkout at another path that synthesises again writes a netlist with
other src attributes, and the floorplan stage then runs again; run r32's
placed database equalled the landing checks' byte for byte, whose
checkout lay at another path (record r14_release_1_3.rst, section 2).

3 Run r36: make signoff
=======================

Run r36 was ``make signoff THREADS=8`` in a fresh clone of commit 5fca123
whose build folder was run r32's, started at 05:03 on 28 December 2026;
the clone's parent folder held a link to the locked limits, so the lock
was judged. A first start of the same target at 928045a (04:42) built
the ECO's views (7_eco2.odb, .def, .v, .gds and the parasitics in
eco2/) and was stopped at 05:00, in its sign-off, because its
configuration (then signoff/pearlite-eco2.toml) bore another name than
the chip's level, pearlite, so that the lock's third item (the locked
limits of that name) was not judged. Commit 5fca123 moved the ECO's
configuration to signoff/pearlite.toml and changed nothing that a stage
reads, so run r36 rebuilt no stage. The ECO's database, DEF and netlist
equal run r35's byte for byte, and its GDS and parasitics differ from
run r35's only in their dates. The sign-off's lines were:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 36 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  antenna      1 of 1 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 289 s
    PASS  grid         11 of 11 items passed, 319 s
    PASS  parasitics   3 of 3 items passed, 373 s
    PASS  electrical   28 of 28 items passed, 379 s
    PASS  equiv        6 of 6 items passed, 387 s
    PASS  mutants      2 of 2 items passed, 388 s
    PASS  macros       11 of 11 items passed, 404 s
    PASS  slack        78 of 78 items passed, 407 s
    PASS  corners      15 of 15 items passed, 408 s
    PASS  crossings    21 of 21 items passed, 445 s
    PASS  constrained  26 of 26 items passed, 623 s
    PASS  exceptions   3 of 3 items passed, 624 s
    PASS  clocks       30 of 30 items passed, 624 s
    PASS  sdc          32 of 32 items passed, 625 s
    PASS  frozen       17 of 17 items passed, 880 s
    PASS  gatesim      24 of 24 items passed, 1108 s
    PASS  power        6 of 6 items passed, 1185 s
    PASS  routing      5 of 5 items passed, 1270 s
    PASS  rtl          6 of 6 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 1455 s
    PASS  lvs          22 of 22 items passed, 2957 s
    PASS  drc          3 of 3 items passed, 8718 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pearlite: 30 passed; not applicable: rebuilt, levels, faults, record

The figures equal run r33's on the layout before the ECO, but for beam
setup at slow, +0.168898 ns against +0.168893 ns: power 78.50 mW (clock
network 28.75, registers 26.22, logic 3.75, SRAMs 8.07, pads 11.72), IR
drop VDD 0.410% and VSS 0.526%, hold +0.148 / +0.088 / +0.050 ns in beam
mode and +0.027 ns in shift mode at fast, 54,002 logic cells. The frozen
figures were cells added, removed, resized and moved 0, and nets
rerouted 1. The record file took the new setup slack; runs/signoff.csv
is committed as run r36 wrote it.

make final_checks_1_3 then ran on the ECO's database with its
parasitics, and every check passed:

::

    PASS  utilization            54.0% of the 3.940 mm2 L (cells 1.343 mm2, macros 0.784 mm2)
    PASS  every floorplan check                      (placed database)
    INFO  utilization            59.1% of the 3.940 mm2 L (cells 1.544 mm2, macros 0.784 mm2); the starting utilization is judged on the placed database
    PASS  scan flops             12637 scan flops, 17 plain flops, 17 kept out by name; 0 plain and not listed, 0 listed and not plain
    PASS  macro and pad places   176 SRAMs and pad cells of the placed database, 0 moved or missing, 176 here
    PASS  every floorplan check                      (ECO's database)
    Closest wide parallel pair: 6.000 um
    PASS  TopMetal2 lines wider than 5 um keep 5 um over runs above 50 um
    Signal and clock nets: 84654 checked, 84489 routed
    PASS  signals and clocks on Metal1 to Metal5, bond-pad ports above
    beam        slow   clk_beam    12076      3.216   3.500   0.481   0.600 pass
    beam        fast   clk_beam    12076      1.373   3.500   0.198   0.600 pass
    CLOCK SKEW INSERTION PASS
    CLOCK SLEW PASS
    PASS  scan shift through 4 chains
    SRAM HOLD PASS
    sram 1612 nets  worst slew margin   0.0804 ns at u_core.u_quadrant_3.u_slew.u_sram/A_DIN[10]
    pad    31 nets  worst slew margin   2.1265 ns at g_pad_tx_data[8].u_pad/c2p
    PASS  tx_clk       known from 200 ns of rst_n low (0 cycles after release) to 12 us after release, ends at 1

(The two "every floorplan check" lines are marked here with the database
that each judged; the reset check's other six ports passed as tx_clk.)
The least SRAM input hold slack is +0.050 ns.

The stricter antenna deck (make antenna_strict_1_3, one thread, beside
the sign-off, 05:03 to 05:59) passed on the ECO's GDS:

::

    antenna_strict: 1234 markers on 282 gate polygons, marked from 150, limit 200
    antenna_strict: 282 gate polygons at or over 150, 0 over 200
    PASS antenna_strict: no gate over 200

The highest gates read 199.9 (sum_m1_m3, at x = 1516.4 um, y = 1484 um)
and 199.3, both under the rule. Against run r33's list, the four polygons
of the two gates of section 1 left it, and no other line changed. The SRAM inputs from
150 up are quadrant 3's slew A_DIN[5] (157.0) and ring A_ADDR[5] (155.6).
make signoff ended with status 0 after 9,486 s (2 hours 38 minutes; the
kit DRC with its extra rules took 8,718 s of them).

4 Run r37: hand-off views
=========================

Run r37 was make handoff_1_3 in a clone of 928045a on the same build
folder (05:00 to 05:10, two threads, beside run r36), followed by make
handoff_pin_table and make handoff_notch. All 16 views passed the
readback; the pin tables of the integration notes did not change, and
the notch held what section 7 of the notes gives. Against run r33's
hand-off of the layout before the ECO:

::

    pearlite.gds                 165,936,534 -> 165,936,898 bytes
    spef/*.spef                  24 of 84,489 nets differ (86,691,839 -> 86,692,089 bytes at slow)
    liberty/pearlite_*_fast.lib  two setup arcs of rst_n in the other order, same values
    other views                  byte-identical (LEF, both netlists, slow and typical models, SDC)

The model-against-layout port slacks equal run r33's to the last digit.

5 Run r38: release bars
=======================

Run r38 was ``signoff run signoff/pearlite.toml --release -j 4 --out
build/signoff/release_eco2`` in a clean clone of 5fca123 on the same
build folder, with a link to the locked limits beside it, from 05:42 to
07:02 beside run r36 (a start at 05:13 was stopped for memory and load,
while the landing checks ran). With the release bars the kit DRC runs
without its extra rules. It ended SIGNOFF PASS pearlite: 31 passed
(lock 3 of 3, frozen 17 of 17, drc 3 of 3 at 2,862 s, lvs 22 of 22,
goals 10 of 10, record 19 of 19 within 2% of runs/signoff.csv as run r33
left it), not applicable rebuilt, levels and faults. Its figures equal
run r36's.
