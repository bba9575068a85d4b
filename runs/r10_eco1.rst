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
(eco/eco1_pictures.py) show Metal2 (grey), Metal3 (red) and Metal4 (green)
at the SRAM end of each net.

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
