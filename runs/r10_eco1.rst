.. ======================================================================
.. r10_eco1.rst    Runs r20 to r24: ECO 1 and release 1.1
.. ======================================================================

==================================================
Runs r20 to r24: ECO 1 and release 1.1
==================================================

1 The finding
=============

The stricter copy of the kit's antenna deck (``make
check_antenna_strict``) gives a gate no credit for a diode that joins it
only through a higher metal. On release 1.0's GDS (run r19, record
r09_release.rst, section 4) it found one gate over the rule of 200:
quadrant 0's ring SRAM input A_ADDR[5], at a cumulative ratio of 241.3.
The kit's own deck and the router's antenna check pass that net, so
release 1.0 signed off with it. ECO 1 mends it, and the SRAM inputs
close to it, on release 1.0's final database, with the rest of the layout
held and shown unchanged.

The net as release 1.0 routed it (net32951, from 6_final.def; um):

* driver place32952 (sg13g2_buf_2) output at (1440.96, 2436.00): Metal1,
  Via1, Metal2, Via2, a 12 um Metal3 stub to x 1428.96, Via3;
* Metal4 up from y 2436.00 to 2516.64 at x 1428.96, Via3 down;
* Metal3 from x 1428.96 to 1260.00 along y 2516.64 (169 um);
* Via2 down at (1260.00, 2516.64), Metal2 up to y 2520.84, a Metal2 jog
  to x 1260.645 and up into the pin (box 1260.515 to 1260.775, 2521.26
  to 2521.52) on the SRAM's south edge.

Up to Metal3 the gate sees the SRAM's own Metal2 behind the pin (its
abstract gives 13.27 um2 over a gate area of 0.20085 um2) and the whole
169 um Metal3 run; the driver's diffusion joins only through the Metal4
leg. By layer the deck gives m1 0.9, m2 71.8, m3 168.5, and a cumulative
241.3 at Metal3.

2 Run r20: the SRAM inputs near the rule
========================================

The deck copy now marks every gate from a cumulative ratio of 150 (an
edit of the rule's value in the copy, five edits in all) and the check
fails over 200. Run r20 ran it once on release 1.0's GDS (run r17's
6_final.gds; commit 17f7131's deck, 40 minutes on one thread):

::

    antenna_strict: 1324 markers on 303 gate polygons, marked from 150, limit 200
    antenna_strict: 303 gate polygons at or over 150, 2 over 200
    FAIL antenna_strict: 2 gate polygons over 200

scripts/antenna_gate_pins.py names the SRAM pin behind each gate inside
an SRAM: it extracts the gate's net from poly through Metal4 in a clip of
the GDS around the gate and finds the SRAM pin boxes (from the database,
scripts/sram_pin_boxes.py) that the net touches. It named A_ADDR[5] for
the two polygons of run r19, as the record of r19 had found by hand. Of
the 303 polygons, 12 lie in SRAMs, two fingers each of six inputs:

==========================================  =========  ==========================  ==========
SRAM input                                  Net        Ratio by layer              Cumulative
==========================================  =========  ==========================  ==========
u_quadrant_0.u_ring.u_sram/A_ADDR[5]        net32951   m1 0.9, m2 71.8, m3 168.5   241.3
u_quadrant_0.u_ring.u_sram/A_ADDR[6]        net34895   m1 0.9, m2 77.9, m3 109.8   188.6
u_quadrant_2.u_slew.u_sram/A_ADDR[7]        net36903   m1 0.9, m2 89.2, m3 97.8    188.0
u_quadrant_2.u_slew.u_sram/A_ADDR[1]        net37146   m1 1.0, m2 41.7, m3 128.5   171.2
u_quadrant_0.u_ring.u_sram/B_ADDR[4]        net34572   m1 0.9, m2 163.4, m3 4.1    168.4 (m2)
u_quadrant_2.u_slew.u_sram/A_WEN            net35039   m1 0.9, m2 17.1, m3 121.7,  162.3
                                                       m4 22.7
==========================================  =========  ==========================  ==========

The first three are over 180 and ECO 1 mends them; the other three stay
(171.2 and less). The other 291 polygons are gates of standard cells:
none over 200, 70 over 180, 24 over 190, the highest 199.6. They pass the
rule and are not SRAM inputs, which this ECO protects; they are listed as
open in the README.

3 The repair
============

3.1 Choice
----------

All three nets have the same shape: a long Metal3 run that the driver
reaches only through Metal4, ending on a Via2 down to a short Metal2 stub
into the SRAM pin. Two repairs are sound: an sg13g2_antennanp beside the
pin, or a metal-only change that lifts the Metal3 run off the gate until
the driver joins it. The metal-only change is taken. It keeps every base
layer and every cell, adds no pin to the nets (so their load, slew and
fanout stay as they are, against an SRAM input slew margin of +0.025 ns
in run r17), and it brings each gate well under the rule: up to Metal3
the gate then sees only its own Metal2 stub and a small Metal3 pad, and
the long Metal3 joins it on Metal4, together with the driver's
diffusion.

3.2 The jumper
--------------

For each net the Via2 at the end of the Metal3 run becomes a Via3 up to a
new Metal4 leg on the same x (a Metal4 track), which runs up the former
Metal2 stub's length to the stub's corner and comes down there through a
Via3, a Metal3 pad of minimum area (0.72 um of Metal3, 0.184 um2) and a
Via2 onto the Metal2 jog into the pin. The Metal2 stub is removed. In um:

==========================================  ====================  ====================  ===========
SRAM input                                  Via3 up at            Via3, Via2 down at    Metal4 leg
==========================================  ====================  ====================  ===========
u_quadrant_0.u_ring.u_sram/A_ADDR[5]        (1260.00, 2516.64)    (1260.00, 2520.84)    4.20 um
u_quadrant_0.u_ring.u_sram/A_ADDR[6]        (1285.44, 2516.22)    (1285.44, 2520.84)    4.62 um
u_quadrant_2.u_slew.u_sram/A_ADDR[7]        (1743.36, 925.68)     (1743.36, 951.72)     26.04 um
==========================================  ====================  ====================  ===========

The change is drawn, in eco/eco1_jumpers.txt: for each net its routing as
release 1.0's DEF holds it (BEFORE) and the routing that replaces it
(AFTER), in DEF syntax. eco/eco1.py reads release 1.0's final database in
a session of its own, checks each BEFORE against release 1.0's DEF,
writes each AFTER into the net's wire, and writes 7_eco1.odb, .def and .v.
It fails unless the DEF it writes differs from release 1.0's in the
patched nets alone (the text outside NETS equal, every other net's routing
equal) and the netlist equals release 1.0's byte for byte. eco/eco1.mk
streams the DEF to 7_eco1.gds with the seal ring and the fill, as the GDS
stage does for release 1.0, and extracts its parasitics.

The pictures doc/images/eco1_*_before.png and _after.png
(eco/eco1_pictures.py, from release 1.0's streamed GDS of run r17 and the
ECO's of run r23) show Metal2 (grey), Metal3 (red) and Metal4 (green) at
the SRAM end of each net; the SRAM's edge is at the top. A_ADDR[5] of
quadrant 0's ring SRAM before and after:

.. image:: ../doc/images/eco1_u_quadrant_0_u_ring_u_sram_A_ADDR_5_before.png
   :width: 45%

.. image:: ../doc/images/eco1_u_quadrant_0_u_ring_u_sram_A_ADDR_5_after.png
   :width: 45%

3.3 Why no router
-----------------

A detailed route started in a new session on a routed database took
every net for a new one in run r11 (662,551 violations). Run r22 probed
it again on ECO 1's database (eco/eco1_router_probe.tcl, OpenROAD 26Q2,
12 minutes at four threads): the router kept the routing of all but
95 of the 87,141 nets; of those 95 it wrote the three redrawn nets with
the same shapes in another order, dropped the TAPER of 21 clock nets with
a non-default rule and rerouted 71, and its first pass left 193 Metal1 to
Metal3 spacing violations that the later passes did not mend. A reroute in a fresh session is therefore still no way to change a
handful of nets without touching others, and the jumpers would in any
case be routed straight again. ECO 1 runs no router: no net is rerouted
but the three drawn ones, there is no global route (so no overflow), and
the kit's DRC deck on the whole GDS stands for the router's DRC check.

3.4 Checks made while it was built
----------------------------------

* Kit DRC on clips: the kit's main deck (run_drc.py, density left out) on
  clips of release 1.0's and the ECO's streamed GDS around each net (210
  x 110, 135 x 95 and 125 x 65 um) gave the same markers before and after,
  rule by rule and shape by shape (1,090, 650 and 401 markers, which the
  clipping makes, since a clip cuts wires and cells at its edges); no
  marker is new and none is gone.
* OpenROAD's antenna check on the ECO's database: 0 net and 0 pin
  violations; for net32951 its cumulative ratio at Metal3 fell to 2.2
  (it does not count the SRAM's own metal) and the driver's diffusion
  joins at Metal4.
* ``make check_eco1_cases``: a patch whose BEFORE text names a wrong
  Metal3 end point stops eco1.py with "the start DEF's routing differs
  from BEFORE" before it writes anything.

4 Trials on a copy of release 1.0's build
=========================================

Both trials ran in a build folder copied from run r17's, whose stage keys
matched the checkout, so that make rebuilt nothing of release 1.0.

Run r21 (commit 17f7131, the jumper on net32951 alone) ran the ECO stage
(1 minute), its GDS (stream, seal ring and fill, 8 minutes) and
``signoff run signoff/pearlite-eco1.toml -j 6`` without ``--record``
(98 minutes). Every check passed but the record, which had no row yet for
the new configuration (the trial did not record one): 30 passed, among
them frozen 15 of 15 (nets_rerouted 1, no cell added, removed, resized or
moved), goals 9 of 9, drc 3 of 3 (with the kit's extra rules) and lvs 22
of 22; verdict SIGNOFF FAIL for the record item alone. Its slacks equal
run r17's to the picosecond (beam setup at slow +0.085 ns, hold at fast
+0.042 ns in shift mode).

Run r22 (commit 7bdb0b8, the three jumpers) ran the ECO stage, its GDS and
extraction, ``make final_checks`` on the ECO's database (all passed),
``make eco1_net_report`` and the stricter deck on the ECO's GDS: marked
from 150, 297 gate polygons and none over 200 (the six polygons of the
three redrawn inputs gone); marked from 50, on the ECO's GDS and on
release 1.0's, 7,080 gate polygons each, of which 558 lie in SRAMs. From
the second pair, the three redrawn inputs by layer:

==========================================  ==================================  ==================================
SRAM input                                  Release 1.0 (run r17's GDS)         ECO 1 (run r22)
==========================================  ==================================  ==================================
u_quadrant_0.u_ring.u_sram/A_ADDR[5]        m2 71.8, m3 168.5; 241.3            m2 67.7, m3 0.9; 69.5
u_quadrant_0.u_ring.u_sram/A_ADDR[6]        m2 77.9, m3 109.8; 188.6            m2 73.4, m3 0.9; 75.2
u_quadrant_2.u_slew.u_sram/A_ADDR[7]        m2 89.2, m3 97.8; 188.0             m2 63.4, m3 0.9; 65.2
==========================================  ==================================  ==================================

Metal1 is 0.9 and Metal4 and above 0 in every case; after the ECO the
driver's diffusion joins each gate at Metal4. The other SRAM inputs
(A_ADDR[1] 171.2, B_ADDR[4] 168.4, A_WEN 162.3 and those under 150) are
the same on both GDSes. Run r22's database, DEF and netlist are equal byte
for byte to run r23's, and its GDS differs from run r23's only in the time
stamps of its library and structure records (2,460 bytes, all within the
date fields), so its figures hold for release 1.1. Run r22 also made the
router probe of section 3.3, by hand with the commands that
eco/eco1_router_probe.tcl holds.

5 Run r23: the whole run
========================

Run r23 was ``make signoff THREADS=8`` in a fresh clone of commit 7bdb0b8
with an empty build folder, started at 20:39 on 26 December 2026. The
clone's parent folder held a link to the locked limits, so the lock was
judged. make rebuilt release 1.0's final database from the RTL (synthesis
1 minute, placement 16, clock tree and repair 7, route stage with its ECO
57, finish 1; 6_final.odb at 22:01) and left release 1.0's GDS unbuilt,
which the ECO does not need. ECO 1 took 1 minute (7_eco1.odb at 22:02),
its GDS 6 and its extraction 1; the sign-off ran from 22:09 to 23:57
(the kit DRC 103 minutes with the extra rules, LVS 50), and the project's
checks followed.

The flow repeated itself: the placed, repaired, routed, route-stage ECO
and final databases, the DEF and the netlist equal run r17's byte for
byte; ECO 1's database, DEF and netlist equal run r22's, and its GDS
differs from run r22's only in the date fields of its library and
structure records. eco1.py printed:

::

    eco1: net32951 (u_core.u_quadrant_0.u_ring.u_sram/A_ADDR[5]) redrawn
    eco1: net34895 (u_core.u_quadrant_0.u_ring.u_sram/A_ADDR[6]) redrawn
    eco1: net36903 (u_core.u_quadrant_2.u_slew.u_sram/A_ADDR[7]) redrawn
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    eco1: 3 nets redrawn of 87141; every other net's routing equals the start DEF's

OpenROAD's antenna check of each redrawn net (it does not count the
SRAM's own metal behind the pin) gives a cumulative area ratio of 2.2,
2.4 and 2.1 at Metal3, against 200, and the driver's diffusion joins at
Metal4.

The sign-off's own lines were:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 29 s
    PASS  placement    3 of 3 items passed, 47 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  grid         11 of 11 items passed, 146 s
    PASS  macros       11 of 11 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 211 s
    PASS  parasitics   3 of 3 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  electrical   28 of 28 items passed, 222 s
    PASS  corners      15 of 15 items passed, 237 s
    PASS  slack        78 of 78 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 246 s
    PASS  crossings    21 of 21 items passed, 284 s
    PASS  constrained  26 of 26 items passed, 386 s
    PASS  clocks       30 of 30 items passed, 386 s
    PASS  exceptions   3 of 3 items passed, 386 s
    PASS  sdc          32 of 32 items passed, 386 s
    PASS  frozen       15 of 15 items passed, 507 s
    PASS  power        6 of 6 items passed, 860 s
    PASS  rtl          6 of 6 items passed, 861 s
    PASS  routing      5 of 5 items passed, 879 s
    PASS  gatesim      24 of 24 items passed, 890 s
    PASS  ir           2 of 2 items passed, 1014 s
    PASS  lvs          22 of 22 items passed, 2999 s
    PASS  drc          3 of 3 items passed, 6205 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pearlite-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen comparison with release 1.0's final database: logic, ports,
pins, pin order, outline, clock tree and base layers 0 changes each, and
Metal1, Via1, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 0
changes each; figures cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 3, each within its goal. The lock passed its
file item; its item on included limits judges a configuration named
``pearlite`` only and was not applied to ``pearlite-eco1``, which
includes the same locked limits through signoff/pearlite.common.toml.

Every item of the sign-off's report that run r17 also has reads the same
in run r23 but for paths and the coverage and mutant notes' folders:
setup WNS (slow / typical / fast) beam +0.085 / +2.534 / +3.147,
standalone +0.759 / +2.484 / +3.097, shift +1.854 / +2.645 / +3.097 ns;
hold beam +0.163 / +0.098 / +0.051, standalone +0.163 / +0.098 / +0.051,
shift +0.163 / +0.097 / +0.042 ns; TNS 0; electrical 28 of 28 (no pin
over a limit); port skew spi_sck 1.044 ns, shift clk_local 0.819 ns; clock
slew 118.8 ps; IR drop VDD 0.474%, VSS 0.486%; router violations 0; kit
DRC 0 markers; LVS 22 of 22. Of the figures, only the wiring moved: wire
length 4,698,544.46 um (+2.16 um), vias 600,990 (+6), Metal2 -34.9 um,
Metal3 +2.2 um, Metal4 +34.9 um, and the power of the bench workload
92.2336 mW (-0.00005 mW).

The project's checks on ECO 1's database, with its own parasitics
(``make final_checks FINAL_DB=build/pearlite/7_eco1.odb``), all passed:
floorplan (utilization 53.9% of the L, 8 SRAMs, halos, notch, pin sides,
signal layers up to Metal5), TopMetal2 spacing, signal layers (Metal5
highest, 600,990 vias, 69 ports above Metal5 on the bond pads), clk_core
insertion 3.132 / 1.345 ns and skew 0.379 / 0.167 ns at slow / fast from
clk_beam (3.129 / 1.343 ns and 0.379 / 0.167 ns from clk_local), clock
slew within the Liberty limits, scan shift through the four chains, SRAM
input hold +0.051 ns worst at fast in every mode (887 hold buffers), the
four-state reset check; the report of SRAM and pad inputs gives a worst
SRAM input slew margin of +0.025 ns (quadrant 3's ring SRAM B_ADDR[0], as
in release 1.0) and +2.078 ns at the pads. Each is what release 1.0 gave.

The redrawn nets before and after (``make eco1_net_report``: release
1.0's database with the route stage's parasitics, ECO 1's with its own;
slew and setup slack at slow with maximum RC, hold slack at fast with
minimum RC; the three modes give the same slew and hold, and setup
differs by the period):

==========================================  =================================  =================================
SRAM input, beam mode                       Release 1.0                        ECO 1 (run r23)
==========================================  =================================  =================================
u_quadrant_0.u_ring.u_sram/A_ADDR[5]        59.3 fF, 0.264 ns, setup 7.166,    59.2 fF, 0.264 ns, setup 7.166,
                                            hold 0.183 ns                      hold 0.183 ns
u_quadrant_0.u_ring.u_sram/A_ADDR[6]        42.4 fF, 0.121 ns, setup 7.307,    42.4 fF, 0.121 ns, setup 7.306,
                                            hold 0.143 ns                      hold 0.143 ns
u_quadrant_2.u_slew.u_sram/A_ADDR[7]        30.0 fF, 0.283 ns, setup 7.086,    29.4 fF, 0.278 ns, setup 7.091,
                                            hold 0.187 ns                      hold 0.185 ns
==========================================  =================================  =================================

The capacitance is the net's total at slow; each net keeps its one load,
so its fanout is unchanged. None of the three is the SRAM input with the
least slew margin (+0.025 ns, unchanged).

The stricter antenna deck on ECO 1's GDS, beside the sign-off:

::

    antenna_strict: 1294 markers on 297 gate polygons, marked from 150, limit 200
    antenna_strict: 297 gate polygons at or over 150, 0 over 200
    PASS antenna_strict: no gate over 200

It named the SRAM inputs that remain from 150 up: quadrant 2's slew SRAM
A_ADDR[1] (171.2) and A_WEN (162.3) and quadrant 0's ring SRAM B_ADDR[4]
(168.4), two polygons each; the other 291 polygons are standard-cell gates
(70 over 180, 24 over 190, the highest 199.6). Before and after:

==============================  ==================  ==================
Stricter deck                   Release 1.0         Release 1.1
==============================  ==================  ==================
Gate polygons over 200          2 (run r19, r20)    0 (run r23)
Gate polygons from 150 up       303 (run r20)       297 (run r23)
SRAM inputs from 150 up         6                   3
Worst SRAM input                241.3, A_ADDR[5]    171.2, A_ADDR[1]
Worst gate overall              241.3               199.6 (a standard
                                                    cell, as before)
==============================  ==================  ==================

make signoff ended without error (exit 0) after 3 hours 26 minutes, and
signoff/pending is empty.

6 Hand-off of run r23
=====================

``make handoff`` on ECO 1's database (7 minutes at two threads) built and
read back all 16 views (0 of 16 failed): pearlite.gds 169,691,780 bytes
(KLayout: top pearlite, 3,200 x 3,200 um, 57 layers), pearlite.lef 621,719
(BLOCK 3,200 x 3,200 um, 69 + 4 pins, obstructions on 7 layers, one 0.22
um into the notch), netlist/pearlite.v 14,754,300 (87,096 instances, 69
ports), netlist/pearlite_physical.v 25,467,912 (225,490 instances, 73
ports), spef/slow.spef 90,362,391 (C x1.12), nominal.spef 90,362,388 and
fast.spef 90,362,391 (0 warnings, no wired driver without parasitics), six
Liberty models of 27,148 to 27,156 bytes (73 ports, 65 arcs, port slacks
within 0.078, 0.046 and 0.032 ns of the layout at slow, typical and fast)
and the three SDC (7, 7 and 4 clocks, 0 warnings). Against release 1.0's
views (run r17): the netlists, the six models and the SDC are byte for
byte the same; the GDS, the LEF (14 lines of obstructions around quadrant
2's slew SRAM jumper) and the SPEF (40 of 87,045 nets: the three redrawn
and 37 coupled to them) differ. ``make handoff_pin_table`` left the pin
tables unchanged and ``make handoff_notch`` found in the notch what it
found for release 1.0.

7 Run r24: release 1.1
======================

Run r24 was ``signoff run signoff/pearlite-eco1.toml --release -j 6 --out
build/signoff/release`` in run r23's checkout and on its database,
started at 23:57, once run r23's sign-off had written its record to
runs/signoff.csv (67 minutes). It ended:

::

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  structure    7 of 7 items passed
    PASS  grid         11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    21 of 21 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      15 of 15 items passed
    PASS  slack        78 of 78 items passed
    PASS  electrical   28 of 28 items passed
    PASS  frozen       15 of 15 items passed
    PASS  routing      5 of 5 items passed
    PASS  clocks       30 of 30 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  sdc          32 of 32 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          22 of 22 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pearlite-eco1: 31 passed; not applicable: rebuilt, levels, faults

Its report.json has verdict PASS, release true and nothing left out. The
tool notes that in release mode it does not run the kit's extra DRC
rules for a design of over 10,000 cells; run r23 ran them and passed.
The release run read the build folder of run r23; it did not rebuild the
layout itself.

8 Not run or unchecked
======================

* No router ran on ECO 1 (section 3.3); the kit's DRC deck on the whole
  GDS (run r23, 3 of 3 with the extra rules) stands for the router's DRC
  check, and OpenROAD's antenna check on the ECO's database for its
  antenna check. There is no global route, so no overflow figure.
* The standard-cell gates from 150 to 200 by the stricter deck (291
  polygons, highest 199.6) and the three SRAM inputs from 150 to 180 were
  not mended; they pass the rule of 200.
* The ratios by layer after the ECO come from run r22's GDS, which differs
  from run r23's only in date fields; the deck marked from 50 was not run
  on run r23's own GDS.
* Release 1.0's configuration (make signoff_1_0) was not run on run r23's
  build; its sign-off is run r17's. The landing checks run it with
  --only and --early, which read signoff/pearlite.toml through its new
  include of signoff/pearlite.common.toml.
