.. ======================================================================
.. r08_closure.rst    Runs r14 and r15: closure of the last misses
.. ======================================================================

==============================================
Runs r14 and r15: closure of the last misses
==============================================

1 Misses of run r12
===================

Run r12 (record r07_second_signoff.rst) met setup and hold in every mode
and corner, and run r13 cleared the kit DRC on the mended fill. Three rows
of signoff/pending were left, and two margins were thin. Each was traced
to its cause.

* Electrical. Quadrant 2's slew SRAM input A_DIN[6] reached 0.620 ns
  against its own 0.595 ns at the slow corner with maximum RC. Its driver,
  a sg13g2_buf_2 placed beside the other load of the net, drives 430 um to
  the SRAM pin. The placement estimate took 74 fF for that net, and the
  route gave 136 fF with maximum RC. The ECO stage read the miss on the
  extracted route, but it repaired only when setup failed, so nothing
  caught it after placement.

  ::

    u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6]    0.60    0.62   -0.03 (VIOLATED)

* ECO. The scripted ECO could not reroute: in a new session the detailed
  router took every routed net for a new one and ended its first pass with
  662,551 violations (run r11).
* Clocks. In shift mode 13 of 571 port registers were clocked 1.331 ns
  before the mean, against 1.2 ns. All 13 are registers of the glitch-free
  mux, which run on the clock pads ahead of the gating cells that they
  steer. They cannot hang on the tree that they gate.

  ::

    fail port_skew/shift/slow_1p08V_125C/clk_local: 1.3314 ns (at most 1.2),
      u_core.u_clock_unit.u_core_clock_mux.u_local_reset_sync.stage2$_DFF_PN0_/CLK at 1.366,
      mean 2.697; 13 of 571 port registers over

* Routing layers. The locked limits dropped the routing top-layer item,
  which counted the bond pads on TopMetal2 as signal wires.
* Thin margins. Beam setup at slow was +0.029 ns, on the enables of the
  cloned clock gates of quadrant 0's pairing entries, and hold at fast
  +0.027 ns, at quadrant 3's ring SRAM address B_ADDR[8].

2 Fixes
=======

* Global route (flow/grt_repair.tcl): repair_design with 25% slew and
  load margin on the global-route parasitics, which see the real lengths
  and detours.
* ECO (flow/route_eco.tcl): the ECO moved into the routing session, after
  5_2_route.odb is written. A second detailed route in that session keeps
  the first route and routes only the nets that changed. The routed
  database is extracted in a session of its own, as before, and each mode
  and corner is timed in a session of its own (flow/eco_timing.tcl), six at
  a time. The repair is repair_design with 10% margin on the extracted
  parasitics, one delay cell ahead of each hold endpoint under 0.05 ns
  whose setup slack at the slow corner pays for it, and repair_timing for
  setup if any endpoint misses.
* Clocks: the mux registers are listed under [[timing.offset]] in
  signoff/pearlite.toml, with the reason given in the specification,
  section 6.2. signoff run --only clocks on run r13's layout then passed
  port_skew/shift and asked for the pending row to go.
* Routing layers: scripts/check_signal_layers.py, in make final_checks and
  in make test, and seen to fail on a signal wire added on TopMetal1.

3 Trial run r14
===============

Run r14 was the route stage alone, with the flow of commit 4181fd8 but an
earlier form of the ECO, started from run r11's repaired clock-tree database
on eight threads. It took 98 minutes.

The repair at global route found 258 slew and 3 load misses against the
margins and mended them with 181 resized cells and 83 buffers. Detailed
route ended with 0 violations, and 38 antenna nets took one more round.

The routed database was timed in a session for each mode and corner
(extracted, maximum RC at slow and minimum at fast). Its figures are given
in the next table.

=================  ==========  ==========  ==========================
Scene              Setup WNS   Hold WNS    Hold endpoints under 0.05
=================  ==========  ==========  ==========================
beam slow          +0.085      +0.163      0
beam fast          +3.147      +0.026      3
standalone slow    +0.759      +0.163      0
standalone fast    +3.097      +0.026      3
shift slow         +1.854      +0.071      0
shift fast         +3.097      -0.042      21
=================  ==========  ==========  ==========================

The electrical repair at global route lifted beam setup from +0.029 to
+0.085 ns. In shift mode at the fast corner, the first stages of the lost
word count synchronizers missed hold by up to 0.042 ns.

The ECO of r14 still repaired with all six scenes in one session. There
the forwarded tx_clk took a mixed latency (8.1 ns of network delay at the
slow corner, where sign-off finds 2.7 ns), and hold read -1.334 ns at slow
and -4.785 ns at fast. repair_timing -hold found 157 endpoints and inserted
17 hold buffers. With the electrical repair, 262 cells were added and 496
resized or moved, touching 1,083 nets. The reroute in the same session
started from 952 violations and ended with 0 router violations and 0
antenna violations after one antenna round, in 25 minutes. The in-session
reroute therefore works with real changes.

The repair itself was wrong. Timed per scene afterwards, beam setup at
slow fell to -1.094 ns on the reset recovery checks of quadrant 1's
pairing registers, with 535 endpoints under 0.3 ns, and shift hold at fast
stayed at -0.046 ns. The ECO of commit 4181fd8 therefore takes its
endpoints from the per-scene sessions and no longer runs repair_timing
-hold in the six-scene session. On run r12's route, its per-scene timing
equalled sign-off's in all six scenes.

4 Whole run r15
===============

Run r15 was ``make signoff`` from a clean checkout of commit 4181fd8 into an
empty build folder, on eight threads, started at 07:26 on 26 December 2026.
Before its sign-off step the checkout was moved forward to commit 6932d90,
which empties signoff/pending and changes documents, report scripts and
the floorplan check (its routing-layer item); no flow stage's inputs
changed, so no stage was redone. Synthesis, floorplan,
placement and the clock tree were identical to run r11's (the placed and
clock-tree databases compare equal byte for byte), and the route before the
ECO equalled run r14's. The flow took 1 hour 35 minutes to the GDS, and
sign-off and the final checks 1 hour 34 minutes (the kit DRC 87 minutes
of it), 3 hours 8 minutes in all.

The ECO of commit 4181fd8 timed the route in six sessions, and their
figures equal sign-off's on the final database to the picosecond where
nothing changed. They are given in the next table, before and after the
ECO (reports/5_3_eco_timing.rpt).

=================  ==========  ==========  ==========  ==========
Scene              Setup WNS   Hold WNS    Setup WNS   Hold WNS
                   route       route       ECO         ECO
=================  ==========  ==========  ==========  ==========
beam slow          +0.085      +0.163      -0.241      +0.163
beam fast          +3.147      +0.026      +3.147      +0.051
standalone slow    +0.759      +0.163      +0.728      +0.163
standalone fast    +3.097      +0.026      +3.097      +0.051
shift slow         +1.854      +0.071      +1.854      +0.163
shift fast         +3.097      -0.042      +3.097      +0.041
=================  ==========  ==========  ==========  ==========

The ECO put 21 delay cells (sg13g2_dlygate4sd1_1) ahead of the hold
endpoints under 0.05 ns: the first stages of the lost word count and write
pointer synchronizers and three SRAM inputs of quadrant 3. Its
repair_design found 21 slew misses against its 10% margin and 7 fanout
misses, and added 13 buffers and resized 8 cells. In all, 34 cells were
added and 8 resized or moved, and the reroute in the routing session ended
with 0 router violations and 0 antenna violations.

The hold misses were mended, but beam setup at slow fell from +0.085 to
-0.241 ns. The path runs from quadrant 2's pairing sweep pointer to the
enables of the five gate clones of entry 4. The clock-gate enable net,
driven by a sg13g2_buf_8, had 14 pins, counting the antenna diodes that
repair_antennas had put on it. repair_design counts them against the
fanout limit of 8, which sign-off does not, and split the net with two
sg13g2_buf_1 in series:

::

    14    0.121    0.115    0.187   10.208 ^ wire35490/X (sg13g2_buf_8)          route
     1    0.045    0.055    0.150   10.177 ^ wire35490/X (sg13g2_buf_8)          ECO
     7    0.060    0.385    0.378   10.555 ^ fanout38593/X (sg13g2_buf_1)
     8    0.057    0.366    0.476   11.031 ^ fanout38592/X (sg13g2_buf_1)
    -0.241   slack (VIOLATED)

None of the 28 misses was a miss at sign-off's limits: before the ECO the
least slew margin over the 1,612 nets into SRAM inputs was +0.025 ns
(make report_macro_inputs on the route of run r14, which equals r15's).
Commit 87e23ef therefore runs repair_design in the ECO only when the
per-scene sessions find a slew or capacitance miss at a pin that is not a
pad facing the board.

The sign-off lines of run r15 are given below.

::

    FAIL  slack        77 of 78 items passed, 222 s
            fail setup/beam/slow_1p08V_125C: -0.24087 ns (at least 0),
              u_core.u_quadrant_2.u_pairing.sweep_pointer[1]$_DFFE_PN0P_/Q to
              u_core.u_quadrant_2.u_pairing.g_entry[4].u_clock_gate.u_gate_clone_15/GATE;
              5 of 30662 endpoints miss, by 1.142 ns
    PASS  electrical   28 of 28 items passed, 204 s
    PASS  clocks       30 of 30 items passed, 365 s
    PASS  routing      5 of 5 items passed, 849 s
    PASS  ir           2 of 2 items passed, 1022 s
    PASS  lvs          22 of 22 items passed, 2748 s
    PASS  drc          3 of 3 items passed, 5201 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL pearlite (not signed off): 27 passed; failed: slack; not applicable:
      lock, frozen, rebuilt, levels, faults, record

Every final check passed: clk_core insertion 3.133 ns at slow and 1.345 ns
at fast, skew 0.377 and 0.166 ns, no clock pin over its slew limit, scan
shift through the four chains, SRAM input hold +0.051 ns at fast, the
signal layers (87,058 routed nets, Metal5 highest, the 69 ports above it
on their bond pads), and no unknown control output after reset. The least
slew margin of the nets into SRAM inputs was +0.025 ns
(u_core.u_quadrant_3.u_ring.u_sram/B_ADDR[0]).

5 Run r16
=========

Run r16 is the route stage of commit 87e23ef, started from run r15's
clock-tree database (the same inputs), on eight threads in 51 minutes.
Its build folder then took run r15's databases up to the clock tree and
r16's route, and ``make signoff KEEP_BUILD=1`` of commit a3ff7b0 made the
final database and the GDS and ran the sign-off and the final checks. It
is therefore not a run from a clean checkout.

The route before the ECO equalled run r15's. The per-scene sessions found
no slew or capacitance miss, so the ECO ran no repair_design, and it put 21
delay cells ahead of the same 21 hold endpoints. It touched 42 nets, and
the reroute ended with 0 router and 0 antenna violations. The figures
before and after the ECO are given in the next table.

=================  ==========  ==========  ==========  ==========
Scene              Setup WNS   Hold WNS    Setup WNS   Hold WNS
                   route       route       ECO         ECO
=================  ==========  ==========  ==========  ==========
beam slow          +0.085      +0.163      +0.085      +0.163
beam fast          +3.147      +0.026      +3.147      +0.051
standalone slow    +0.759      +0.163      +0.759      +0.163
standalone fast    +3.097      +0.026      +3.097      +0.051
shift slow         +1.854      +0.071      +1.854      +0.163
shift fast         +3.097      -0.042      +3.097      +0.042
=================  ==========  ==========  ==========  ==========

Sign-off met setup and hold in every mode and corner, equal to the ECO's
own figures: beam setup at slow +0.085 ns, hold at fast +0.042 ns (shift
mode, the first stage of a lost word count synchronizer). The ten worst
paths of each mode at slow and fast are listed in r08_worst_paths.rst,
generated by scripts/worst_paths.py from sign-off's reports. The checks
that had passed when this record was written are given below.

::

    PASS  electrical   28 of 28 items passed, 190 s
    PASS  slack        78 of 78 items passed, 204 s
    PASS  clocks       30 of 30 items passed, 326 s
    PASS  routing      5 of 5 items passed, 719 s
    PASS  gatesim      24 of 24 items passed, 734 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  lvs          22 of 22 items passed, 2573 s
    PASS  drc          3 of 3 items passed, 5060 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS pearlite: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every final check passed (make signoff exit 0 after 98 minutes): clk_core
insertion 3.132 ns at slow and 1.345 ns at fast, skew 0.379 and 0.167 ns,
no clock pin over its slew limit, scan shift through the four chains, SRAM
input hold +0.051 ns at fast, the signal layers (87,045 routed nets, Metal5
highest), TopMetal2 spacing 6.0 um, and no unknown control output after
reset.

6 Before and after
==================

The classes of run r12's misses are compared with runs r15 and r16 in the
next table.

=============================  ==================  ==================  ==================
Figure                         r12                 r15                 r16
=============================  ==================  ==================  ==================
SRAM input slew, worst margin  -0.025 ns           +0.025 ns           +0.025 ns (route)
Beam setup, slow               +0.029 ns           -0.241 ns           +0.085 ns
Hold, fast                     +0.027 ns           +0.041 ns           +0.042 ns
Shift port skew (sign-off)     1.331 ns, open      pass, offset        pass, offset
Routing top layer              tool row            own check, pass     own check, pass
ECO reroute                    not possible        34 cells, 0 DRC     21 cells, 0 DRC
Verdict                        FAIL (drc)          FAIL (slack)        PASS
=============================  ==================  ==================  ==================

7 Not run or unchecked
======================

* Run r16 is not a run from a clean checkout: its build folder took run
  r15's databases up to the clock tree. A whole ``make signoff`` of a
  commit with the ECO fix has not been run.
* The ECO's electrical repair still counts antenna diodes against the
  fanout limit. In runs r15 and r16 no pin missed a slew or capacitance
  limit at the ECO, so r16 did not exercise it.
* The ECO counts the wires that it removes itself, and it found none in
  runs r14 to r16: the nets of new and resized cells had no wires left by
  the time it looked. The reroute routed them, and the router and the
  antenna checks were clean.
* The stricter antenna deck of the kit's closing notes was not run.
