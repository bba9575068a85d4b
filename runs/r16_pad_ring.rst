.. ======================================================================
.. r16_pad_ring.rst    Runs r39 to r47: the pad ring mend, release 1.4
.. ======================================================================

==========================================================
Runs r39 to r47: the pad ring mend and release 1.4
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
main) and sg13g2_maximal.drc in deep mode, one thread each (two before
commit e31d3d1; section 6), on the pad
ring alone, and on a reference layout of one copy of each kind of ring
cell (a pad with its bond pad, a corner or a filler, in each orientation
used) by the same decks. A marker that the reference also has, at the
same place in the cell's frame, is the kit cell's own and is counted. A
marker of a rule that the kit's deck describes as recommended is listed
as a miss. Any other marker fails, and so does a deck that ends with an
error or leaves no report. Since commit e31d3d1 a deck that crashes runs
once more from the start, with a RERUN line in the output, and a second
crash fails the check (section 6). On the floorplan database the ring is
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

3 Run r39: the layout from the RTL
==================================

Run r39 was ``make gds_1_3 THREADS=8`` in a fresh clone of commit b717e61
with an empty build folder, from 16:34 to 18:06 on 28 December 2026 (1
hour 32 minutes). The clone stood at the path of run r32's checkout,
whose path Yosys writes into the netlist's src attributes. The route
stage's figures equal run r32's (record r14_release_1_3.rst, section 2):
80 diodes from the antenna repair and none from the margin repair, 0
detailed-route violations, and the same timing and ECO lines:

::

    routed   beam_slow              0.169     0.136        0        0
    routed   shift_fast             2.997    -0.062        0       21
    ECO: 24 hold endpoints under 0.05 ns, 24 delay cells, 0 left for lack of setup slack:
    ECO: 24 cells added, 0 resized or moved, 48 nets touched, 0 wires removed
    Routed DRC violations after the ECO: 0
    eco      beam_slow              0.169     0.148        0        0
    eco      shift_fast             2.997     0.027        0        0

The route stage's design area is 2,327,729 um2, as in run r32.

4 Run r40: make signoff
=======================

Run r40 was ``make signoff THREADS=8`` in run r39's clone, brought to
commit 854e32e with no local change (run r39's finish stage had rewritten
doc/images/layout.png there), on run r39's build folder, from 18:07 to 20:00, with the locked limits
beside the clone, so the lock was judged. It rebuilt no stage. ECO 2
applied to run r39's final database as to run r32's:

::

    eco2: 1 nets redrawn of 84585; every other net's routing equals the start DEF's

The sign-off's lines were:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       17 of 17 items passed, 534 s
    PASS  electrical   28 of 28 items passed, 263 s
    PASS  slack        78 of 78 items passed, 283 s
    PASS  clocks       30 of 30 items passed, 462 s
    PASS  lvs          22 of 22 items passed, 2857 s
    PASS  drc          3 of 3 items passed, 5870 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pearlite: 30 passed; not applicable: rebuilt, levels, faults, record

The other groups (design, bench, placement, size, structure, antenna,
coverage, equiv, parasitics, corners, mutants, crossings, macros,
constrained, exceptions, sdc, routing, rtl, power, gatesim, ir) passed
too; the run's report.json lists every item. The figures equal run r36's: beam
setup +0.168898 / +2.259 / +3.047 ns, standalone +0.302 / +2.209 / +2.997
ns, shift +1.629 / +2.492 / +2.997 ns; hold +0.148 / +0.088 / +0.050 ns
in beam mode and +0.027 ns in shift mode at fast; 54,002 logic cells;
IR drop 0.526% at worst; clock network 28.75 mW. Power is 78.5001 mW
(run r36: 78.4997) and the wire length 4,631,326 um (run r36's record:
4.63132e+06); what makes these differ in the fifth digit was not looked
into. runs/signoff.csv holds the figures as run r40 wrote them.

Every own check of make final_checks_1_3 passed on the ECO's database:
utilization 54.0% placed, 12,637 scan flops and 17 kept out by name, 176
SRAMs and pad cells in place (the pad places are those of the new pin
order, which the check reads), TopMetal2 spacing, signal layers up to
Metal5, clk_core insertion 3.216 / 1.373 ns and skew 0.481 / 0.198 ns,
clock slew, scan shift through 4 chains, SRAM hold +0.050 ns, SRAM slew
margin +0.080 ns and the four-state reset. The stricter antenna deck
passed: 282 gate polygons from 150, 0 over 200, the highest 199.9.

make signoff itself ended with Error 2, for its pad ring DRC alone. That
job ran the script of 854e32e, which clipped the strips and read slivers
of wires at the cut (section 5); it was stopped at 18:19, to free the
machine, once the same script had failed on the same cut in run r39's
6_seal.gds. Run r42 ran the mended check on the same GDS.

5 Runs r41 to r44
=================

Run r41 was ``make handoff_1_3`` in the same clone at 854e32e, from
18:14 to 18:24: 0 of 16 views failed the readback. The model's port
slacks and the readback figures equal run r37's (integration notes,
section 8.8).

The first version of the pad ring DRC on a GDS (854e32e) clipped the
GDS's top cell at the strips' edges. On run r39's 6_seal.gds it failed
with M3.a 4 and M4.d 1 at y = 319.7 to 319.97 um, slivers of wires that
run along the pad row's inner edge, and with 12 metal1_pin_Offgrid
markers in clipped copies of the I/O cells' clamp cells, whose new names
no longer matched the reference. Commit a1de6b5 takes every shape and
instance that overlaps a strip whole instead. Run r42 was ``make
pad_ring_drc_1_3`` in a fresh clone of a1de6b5 on run r39's build folder
(18:37 to 18:52); it rebuilt nothing:

::

    pad_ring_drc: strips (0,0;3200,320); (0,2880;3200,3200); (0,320;320,2880); (2880,320;3200,2880):
                  2045 instances and 11203 shapes of pearlite overlap them
    PASS  pad_ring_drc: no marker of a design rule from the ring; 4 markers of recommended rules
          from the ring listed as misses; 1760 markers are the kit cells' own ('Pad.fR_M2' 673,
          'Pad.fR_M3' 89, 'Pad.fR_M4' 89, 'Pad.fR_M5' 89, 'Pad.fR_TM1' 89, 'Pad.fR_TM2' 119,
          'Pad.kR' 576, metal1_pin_Offgrid 36)

The strips hold the seal ring, the fill between it and the pads, the
bond pads, the pad cells and the wires that reach them.

Run r43 was ``signoff run signoff/pearlite.toml --release --out
build/signoff/release -j 4`` in the same clone, from 18:59 to 19:57:

::

    PASS  drc          3 of 3 items passed, 2263 s
    PASS  lvs          22 of 22 items passed, 3543 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pearlite: 31 passed; not applicable: rebuilt, levels, faults

Its record item compared with runs/signoff.csv as run r36 had written it.
The release bars leave out the kit's extra rules on a design of over
10,000 cells; run r40 ran them.

Run r44 was ``make signoff THREADS=8`` in the same clone of a1de6b5 on
run r39's build folder, from 20:10 to 21:48. It rebuilt no stage and
ended with exit 0: SIGNOFF PASS pearlite, 30 passed (kit DRC 3 of 3 with
its extra rules in 5,520 s, LVS 22 of 22), with the figures of run r40
(it wrote runs/signoff.csv with run r40's values); every final check
passed; the stricter antenna deck found 282 gate polygons from 150 and
none over 200; the pad ring DRC printed run r42's PASS line.

The landing checks (bash .ci/run on clean clones) passed 17 of 17 steps
at 854e32e (1,331 s), a1de6b5 (1,391 s) and cb221d5 (1,550 s).

6 Runs r45 to r47: a crashed deck
=================================

The landing check of commit efb1279 (bash .ci/run on a clean clone, 845
s) failed check_pad_ring_cases after 268 s and passed its 16 other steps,
check_pad_ring among them. The step's log held neither the Cnt.b lines
nor the summary line of the swapped ring, and the check printed nothing
else that the landing check showed, so its cause is not known. The run's
length is that of a whole check, which fits a deck that ended as it
closed. Here, six runs of the check on the swapped ring (two threads a
deck, two side by side) and a landing check on a clean clone of efb1279
(983 s) all ended as they should. KLayout's multi-threaded DRC has
crashed at random in other projects; on SIGSEGV its handler prints a
backtrace and exits with code 11, which the check then reported as a
failed deck.

Commit e31d3d1 runs each deck on one thread (PAD_RING_THREADS = 1; on the
swapped ring 358 s, against 277 to 478 s with two), runs a deck that
crashes (a signal, or KLayout's own "Signal number" report) once more from
the start with a RERUN line, and fails the check on a second crash. A
deck that fails prints the end of its output, and check_pad_ring_cases
prints its log without the Cnt.b lines when the expected failure line is
missing.

Run r45 was ``make check_pad_ring_crash`` (tests/cases/pad_ring_crash.sh)
at e31d3d1 on a clean clone's floorplan, from 23:32 to 23:38. It ends the
reference's main deck by SIGSEGV 40 s into its run:

::

    once:  RERUN pad_ring_drc: the main deck on the reference crashed (code 11); it runs once more from the start
           FAIL  pad_ring_drc: 41 markers from the ring ('Cnt.b' 41); 4 markers of recommended rules
                 from the ring listed as misses; 1760 the kit cells' own
    twice: RERUN pad_ring_drc: the main deck on the reference crashed (code 11); it runs once more from the start
           FAIL  pad_ring_drc: the main deck on the reference ended with code 11 and no report; the end of its output:

Run r46 was ``make pad_ring_drc_1_3`` at e31d3d1 on run r39's build folder,
from 23:30 to 23:43 (785 s; it rebuilt nothing), and printed run r42's
PASS line: no marker of a design rule from the ring, the 4 Pad.d1R misses
and 1,760 markers the kit cells' own.

The landing check on a clean clone of 444c220 passed 17 of 17 steps in
1,124 s (pad_ring 348 s, pad_ring_cases 348 s, no RERUN line).

Run r47 was ``make signoff THREADS=8`` at 444c220 on run r39's build
folder, from 23:52 to 01:25. It rebuilt no stage and ended with exit 0:
SIGNOFF PASS pearlite, 30 passed (kit DRC 3 of 3 with its extra rules in
5,175 s, LVS 22 of 22 in 2,531 s), with run r40's figures (power_mw 78.5,
setup +0.1689 ns, least hold +0.027275 ns; runs/signoff.csv unchanged);
every final check passed; the stricter antenna deck found 282 gate
polygons from 150 and none over 200; the pad ring DRC, one thread a
deck, printed run r42's PASS line with no RERUN line.
