.. ======================================================================
.. r16_pad_ring.rst    Runs r39 to r43: the pad ring mend, release 1.4
.. ======================================================================

==========================================================
Runs r39 to r43: the pad ring mend and release 1.4
==========================================================

1 The fault
===========

Release 1.3's GDS has contacts closer than the kit's Cnt.b (0.18 um) where
an IOVdd pad cell abuts the IOVss pad of its pair. The sign-off's DRC
treats the kit's I/O cells as black boxes, so runs r33 to r38 did not see
it. The places, in the die's coordinates, are the five junctions of the
pairs: west slots 8 and 24 (y = 1,040 and 2,320 um), east slot 8 (y =
1,040 um) and south slots 3 and 24 (x = 640 and 2,320 um), each between
87.6 and 114 um from the pad row's outer edge.

To find which neighbours break the rule, each pair of the kit's supply
pads (Vdd, Vss, IOVdd, IOVss) with each other and with In, Out30mA,
Filler200 and Filler400 was laid out at abutment in both orders and
checked with the kit's decks (a scratch layout, not kept). Only the
IOVdd cell's right-hand edge (its own +x side) breaks Cnt.b against In,
Vdd, Vss, IOVdd and IOVss, and against Out30mA or filler breaks nothing.
Two Vdd cells side by side also break Cnt.b, and an IOVdd or Vdd cell
beside another IOVdd or Vdd cell, in either order, breaks TV2.b; the ring
has none of these pairs. The ring's rows are placed R0 (south), MX (north),
R90 (east) and MXR90 (west), so the cell's +x side faces the next slot
up on every edge.

2 The mend
==========

Commit b717e61 changes flow/pin_order.txt alone. In each IOVDD/IOVSS pair
the IOVSS pad takes the lower slot and the IOVDD pad the upper one, where
an output pad or I/O filler stands above it: west 8/9 (filler in 10),
east 8/9 (tx_data[18] in 10), south 3/4 (spi_miso in 5) and south 24/25
(tx_data[6] in 26). On the west edge the slot above iovdd_1 (24) held
iovss_1 and the receive bus leaves no other free slot beside it, so
iovss_1 moves to the free slot 15 (between scan_out[3] and vdd_1) and
slot 25 takes filler. No signal pad and no core supply pad moves, and the
I/O supply pads have no net into the core, so the core's placement and
routing could stay as they were; run r39 shows that they did.

The 1 um filler that the kit's cells need between two pads would have
moved every pad between the junction and the next free slot. The transmit
zone uses all of its 32 slots, so that would have moved signal pads and
rebuilt the layout from placement.

Commit 854e32e adds make check_pad_ring (scripts/pad_ring_cells.py and
scripts/check_pad_ring_drc.py). It runs the kit's ihp-sg13g2.drc (table
main) and sg13g2_maximal.drc in deep mode, two threads each, on the pad
ring alone, and on a reference layout of one copy of each kind of ring
cell (a pad with its bond pad, a corner or a filler, in each orientation
used) by the same decks. A marker that the reference also has, at the
same place in the cell's frame, is the kit cell's own and is counted. A
marker of a rule that the kit's deck describes as recommended is listed
as a miss. Any other marker fails, and so does a deck that ends with an
error or leaves no report. On the floorplan database the ring is
assembled from the kit's layouts (in CI, about 6 minutes); with a GDS the
check takes every instance and shape of the top cell that overlaps the
strips between the die edge and the pad row's inner edge (make
pad_ring_drc_1_3, run by make signoff). Commit a1de6b5 made the strips
take whole shapes; the first version clipped them (section 5).

On the floorplan of each pin order (scratch runs at 16:55 to 17:05):

::

    old order (release 1.3)
    FAIL  pad_ring_drc: 246 markers from the ring ('Cnt.b' 246); 4 markers of recommended
          rules from the ring listed as misses; 1760 the kit cells' own
    new order (b717e61)
    PASS  pad_ring_drc: no marker of a design rule from the ring; 4 markers of recommended
          rules from the ring listed as misses; 1760 markers are the kit cells' own
          ('Pad.fR_M2' 673, 'Pad.fR_M3' 89, 'Pad.fR_M4' 89, 'Pad.fR_M5' 89, 'Pad.fR_TM1' 89,
          'Pad.fR_TM2' 119, 'Pad.kR' 576, metal1_pin_Offgrid 36)

make check_pad_ring_cases swaps the masters of iovdd_0 and iovss_0 in the
cell list of the new floorplan, so that the IOVdd cell has the IOVss cell
above it again, and must fail on Cnt.b between the two; it does, with 41
markers, the first at 231.340, 1040.003 um. CI runs both.

The four Pad.d1R markers are one for each orientation of the bond pad:
the Activ of the I/O cells beside a bond pad lies 8.14 um from it,
against the recommended 11.2 um. The kit's bond pad with its own I/O cell
alone has the same 8.14 um; in the ring the marker's edge runs on into
the neighbours, so it is not the same marker and is listed as a miss. The
80 um pad pitch leaves no room to meet it. The kit cells' own markers are
the recommended Pad.fR (exit metal of the bond pad over its I/O cell,
which the sign-off also notes and does not count), Pad.kR (TopVia2 under
the bond pad, in the kit's bond pad) and Metal1 pin shapes off the 5 nm
grid inside the I/O cells.

3 Runs r39 to r43
=================

Run r39 (make gds_1_3 at b717e61, empty build folder), run r40 (make
signoff at 854e32e on run r39's build folder), run r41 (make handoff_1_3),
run r42 (make pad_ring_drc_1_3 at a1de6b5) and run r43 (signoff run
--release) are written up in the sections that follow as each ends.
