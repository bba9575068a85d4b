.. ======================================================================
.. r07_second_signoff.rst    Runs r11 and r12: the second pass to sign-off
.. ======================================================================

==================================================
Runs r11 and r12: second pass to sign-off
==================================================

1 What changed after run r10
============================

The first sign-off run (r10, record r06_first_signoff.rst) missed beam
setup by 0.494 ns, shift setup by 3.471 ns and the clock-pin slew at
typical, and most other misses came from one clone of the receive scan
clock mux. The paths and reports of r10 were read and these causes found:

* Beam setup: the worst paths ran from the match window registers through
  single-strength buffers that drove 100 to 250 fF of routed wire at 1.0
  to 1.7 ns of slew (1.41 ns in one buffer), into the enables of the
  crossing-match entries and their cloned clock gates. The libraries allow
  2.5 ns at the slow corner, so electrical repair left these nets alone.
* Shift setup: placement repair strung the 12,866 scan-enable loads on one
  chain of buffers, 20 ns long at the slow corner.
* Clock-pin slew: 990 of the 992 pins over 150 ps at typical sat behind a
  clock gate clone with five registers (160 to 176 ps); the other two were
  the falling-edge mux enable registers behind the smallest inverter.
* Sign-off times the slow corner with maximum RC (extracted capacitance
  times 1.12), which the flow's own routed timing did not. With that scale
  and the technology LEF's cut resistances, the new ECO stage read r10 at
  -0.494 ns and TNS -43.2 ns, equal to sign-off.

The fixes (commits 00a80f8 to 46802cb):

* Placement, scan and repair stages repair to a flow slew limit of
  0.75 ns, with 20% capacitance margin; setup repair keeps 0.3 ns of
  margin for the loss to routed parasitics.
* The scan stage builds the scan enable as a balanced tree: 12,866 loads,
  1,864 buffers in four levels (eight loads a buffer).
* Clock gates are cloned for every three registers (80 um span); the two
  clock-path inverters of the glitch-free mux are upsized.
* Power grid: pad straps 28 um wide (Slt.c), and no TopVia2 array where
  the grid generator already placed one (TV2.a, TV2.b).
* Fill: a last pass fills the gaps between routed wires as polygons of at
  least 1 um and at most 5 um. On the r10 layout the kit's density deck
  then found no window under 25% (it had found 11).
* A new ECO stage after routing extracts the routed database in a session
  of its own (flow/extract.tcl) and times it as sign-off does.

2 Run r11
=========

Flow of commit 5fd6804, from the power grid on (the synthesized netlist
and floorplan are those of r09). Clock tree stage in 18 minutes, route in
34 minutes on eight threads.

=========================================  ==================================
Stage, figure                              Value
=========================================  ==================================
Placement: utilization over the L          53.9% of 3.940 mm2
Clock tree stage, placement parasitics     beam slow setup +0.304 ns, hold
                                           +0.204 ns; standalone +1.678 ns;
                                           shift +1.713 ns; fast hold
                                           +0.074 ns or more in every mode
clk_core after the tree, estimated         insertion 3.352 ns slow, 1.678
                                           fast; skew 0.358 / 0.180 ns
Design area after repair                   2,393,951 um2 (46%)
Global route                               0 overflow, 6.41 m
Detailed route                             0 violations, 0 antenna, 4.69 m
Routed, extracted, maximum RC, beam slow   setup +0.029 ns, TNS 0, hold
                                           +0.161 ns
=========================================  ==================================

With no setup violation, the ECO stage passed the database on unchanged.
Its reroute does not work yet: in a fresh session the detailed router took
the first route's nets for new ones and ended its first pass with 662,551
violations (18,716 in the first route), after refusing wires of the first
route at SRAM and pad pins (DRT-1010). The stage therefore repairs nothing
unless setup fails, and one electrical miss stays open.

A sign-off run was started on r11. It showed beam and shift setup met in
every corner and the clone faults gone, and it found 16,368 Metal2, 1,993
Metal3 and 431 Metal4 minimum-area misses and 15 Metal2 spacing misses in
the routing check: the ECO stage's in-session extraction had dropped the
router's patch wires before the database was written. That run was stopped
during the DRC decks (the density deck and two extra decks had passed with
no marker) and the layout rebuilt as run r12.

3 Run r12
=========

Run r11's routed database, with the ECO and finish stages of commit
46802cb: extraction in its own session, the routed database passed on as
the router wrote it, then fill cells, GDS, seal ring and fill. The full
sign-off run (``make signoff``, three modes at slow, typical and fast) and
the project's checks on the final layout gave:

=============  =======  =====================================================
Check          Verdict  Figure or first miss
=============  =======  =====================================================
lock, design   pass
bench          pass     18 of 18 items, twelve runs
coverage       pass     90% lines and branches reached
mutants        pass     26 of 30, 19 of 20
gatesim        pass     24 of 24, synthesized and final netlists
size           pass     55,300 logic cells
placement      pass
structure      pass     7 of 7 (the clone of r10 is gone)
equiv, rtl     pass     6 of 6 each, compared with scan_en = 0
crossings      pass     21 of 21
constrained    pass     26 of 26
slack          pass     78 of 78; setup beam +0.029 ns, standalone
                        +1.042 ns, shift +1.854 ns at slow; hold +0.161 ns
                        slow, +0.091 ns typical, +0.027 ns fast
clocks         open     29 of 30: port-register skew in shift mode 1.331 ns
                        against 1.2 ns (pending row); clock-pin slew passes
electrical     open     25 of 28: u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6]
                        at 0.620 ns against 0.595 ns, slow, every mode
                        (pending row)
corners        pass
parasitics     pass
sdc            pass
exceptions     pass
grid, macros   pass     11 of 11 each
antenna        pass
power          pass     6 of 6
ir             pass     VDD 0.47%, VSS 0.49% (limit 3%)
routing        open     5 of 6: minimum area and spacing now pass; top
                        layer is the 'tool:' row (bond pads on TopMetal2)
lvs            pass     22 of 22, kit cells, pads and SRAMs as black boxes
drc            fail     5,288 filler-shape markers of the new gap fill:
                        M2Fil.a1 1,638, M2Fil.b 1,572, M3Fil.a1 466,
                        M3Fil.b 649, M4Fil.a1 190, M4Fil.b 617, M5Fil.a1
                        70, M5Fil.b 86; every other rule and the density
                        deck clean (TV2, Slt.c and the local windows of
                        r10 are gone; the kit bond pads' Pad.fR markers are
                        not counted); 110 minutes
=============  =======  =====================================================

The verdict was SIGNOFF FAIL (failed: drc; open: routing, clocks,
electrical), in 119 minutes on 12 cores; the run wrote runs/signoff.csv
(--record). Other figures: logic cells 54,616, power 92.2 mW on the
bench workload (clock 42.0 mW), clock-pin slew at typical 115.9 ps,
coverage 100% of lines and 98.4% of branches.

The project's checks on the final layout (``make final_checks``, run after
the sign-off run, since the failing DRC check stopped ``make signoff``): floorplan checks pass (utilization 53.9% of the L, eight
SRAMs unrotated, no signal above Metal5); clk_core insertion and skew and
clock-path slew pass with the routed parasitics; the scan shift passes
through all four chains; SRAM input hold at fast is +0.027 ns or more in
every mode, with 887 hold buffers; the four-state reset simulation passes.

The gating checks of the glitch-free mux (design review R5) were read from
the sign-off timing reports: both gates are checked in every mode and
corner; the worst setup slack is +1.854 ns (beam gate, slow, standalone and
shift) and the worst hold slack +0.467 ns (beam gate, fast).

4 Still open
============

* The ECO stage's reroute. An experiment inside the routing session (the
  route stage's hook after detailed routing) ran the detailed router a
  second time with the first route kept: its first pass had no violation.
  The next step is to move the ECO there and try it with real changes.
* The SRAM input slew and the shift-mode port skew above.
* Closed by run r13: the filler markers. The gap pass of the fill now keeps only rectangles
  of at least 1 um that stand 0.43 um clear of other fill (commit
  c5255ee); on the r12 database the lowest 800 um Metal2 window then
  covers 25.6%, Metal3 27.2% and Metal4 34.4% (limit 25%). That layout is
  run r13. Its ``signoff run --only drc`` passes (3 of 3 items: the GDS
  holds every shape and cell of the database, and no deck has a marker),
  in 89 minutes on eight cores beside other runs.
