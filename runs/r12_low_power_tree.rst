.. ======================================================================
.. r12_low_power_tree.rst    Runs r26 to r29: release 1.2, power recovery
.. ======================================================================

==================================================
Runs r26 to r29: release 1.2, power recovery
==================================================

1 The cause
===========

Release 1.1 used 92.2 mW on the bench workload (typical corner, beam
mode), 42.0 mW of it in the clock network (run r25,
r11_power_breakdown.rst). Most of that network ran every cycle to reach
cells that rarely pass a clock. The 256 clock gates of the pending-edge
tables, crossing-match entries and hit FIFOs are enabled in 0.15% of the
workload's cycles on average, but the tree cloned each gate for every
group of at most three registers within 80 um, because the gate cell
reached the 150 ps clock-pin slew limit with five. An entry's registers
are spread over about 630 um (width plus height), so 7,440 registers took
5,132 gate cells, each a unit on the free-running tree, and 824 branch
buffers to drive them with the 739 leaf buffers. The gate cells drew
9.1 mW and the branch buffers 14.4 mW.

The fix puts the wire to the registers on the gated side. Each gate is
cloned for each cluster of at most 16 of its registers within 200 um,
and each clone drives one or two gated leaf buffers (sg13g2_buf_4, up to
eight registers each) that stand beside it. Specification section 6.6
gives the plan and 13 the budget.

2 Run r26: variants at the clock tree stage
===========================================

Each variant was built by the clock tree stage from release 1.1's
stitched database (4_1_scan.odb of run r23) and judged with placement
parasitics: power by ``scripts/power_estimate.tcl`` with the pin activity
of run r23's sign-off, clk_core skew and insertion by
``scripts/clock_skew_insertion.tcl``. The estimate reproduces sign-off's
92.23 mW on run r23's final database with sign-off's typical SPEF, and
gives 92.15 mW on its clock tree stage and 92.50 mW after its timing
repair. The variants are compared in the next table (slow corner for
insertion and skew).

===========================================  =====  ======  ======  ====  ========  ========  =========  ======  ======
Variant                                      Gates  Gated   Branch  Tile  Clock mW  Total mW  Insertion  Skew    Skew
                                                    leaves                                    slow ns    slow    fast
===========================================  =====  ======  ======  ====  ========  ========  =========  ======  ======
Release 1.1 (run r23's 4_2_cts.odb)          5,132  0       824     190   42.15     92.15     3.370      0.358   0.180
A: leaves of 8 in 120 um, clone per 4 leaves 1,339  3,637   337     152   25.21     75.21     3.824      0.812   0.349
C: clone per 16 in 200 um, 2 buf_8 beside    2,240  2,263   449     153   29.03     79.04     3.494      0.482   0.231
D: as C with buf_4 leaves                    2,240  2,263   449     153   29.00     79.01     3.483      0.471   0.225
===========================================  =====  ======  ======  ====  ========  ========  =========  ======  ======

Variant A saved most but failed the tree's limits. Its gate cell drove
four leaf buffers over up to 250 um (64 fF), and the path to the latest
register read 0.397 ns in the gate (413 ps slew) and 0.302 ns in the
leaf buffer behind it:

::

     4    0.064    0.413    0.397   11.559 ^ ...g_entry[29].u_clock_gate.u_gate_clone_6/GCLK (sg13g2_slgcp_1)
     3    0.028    0.084    0.302   11.861 ^ clkbuf_gated_2022/X (sg13g2_buf_4)

In variant C the leaf buffers stand at the clone, so the gate drives two
buffer inputs only (19 fF, 0.210 ns); the wire to the registers is the
leaf buffer's (0.171 ns). The gated registers' mean arrival was 3.386 ns
against 3.266 ns in release 1.1, the free leaves' 3.220 ns, and the SRAMs'
3.055 ns. Variant D (buf_4 leaves, whose input is 3.7 fF against 8.6 fF)
was 11 ps faster at the latest register for the same power, and was taken.

After the six timing repair sessions, variant D estimated 79.33 mW
against release 1.1's 92.50 mW at the same stage, with beam setup at
+0.313 ns (release 1.1: +0.304 ns) and 131 fanout violations repaired
against 256, because each enable now drives about nine gate cells instead
of twenty. The register clock pins' worst slew at the typical corner was
140.8 ps (a transmit register, the same as release 1.1's).

3 Run r27: trial route, and what it found
=========================================

The route stage of release 1.2 (flow/lowpower/route.tcl, commit 0a5a0b5)
ran on a copy of variant D's repaired database in a scratch folder, with
the stage's own environment, so that it could start while the whole run
was set up. A first start of it, through make, read release 1.1's repaired
database: the calling make exports CTS_DB with release 1.1's path, which
the release 1.2 targets did not override (its key file named
build/pearlite/4_3_repair.odb). It was stopped at global route, and the
targets now name CTS_DB (commit 38f14c0).

The trial route itself went as release 1.1's did. Global route had no
overflow (6,235,423 um). With the SRAM inputs held to what the SRAM's
own Metal2 leaves of the rule, the repair at global route found 145
antenna violations against release 1.1's 142 and put in 54 jumpers and
163 diodes (139 in release 1.1). The detailed route ended with 0
violations; two antenna rounds put in 46 diodes and 1 more, and the last
repair with a 5% margin found nothing to add. The routed timing, before
the ECO, is given in the next table (ns).

===============  =========  ========  ===============
Scene            Setup WNS  Hold WNS  Hold endpoints
===============  =========  ========  ===============
beam slow        +0.194     +0.157    0
beam fast        +3.146     +0.027    0
standalone slow  +0.735     +0.157    0
standalone fast  +3.096     +0.027    0
shift slow       +1.851     -0.001    1
shift fast       +3.096     -0.066    21
===============  =========  ========  ===============

The ECO found one slew miss, at quadrant 2's slew SRAM input A_DIN[6]
(0.62 ns against the pin's 0.60 ns at the slow corner). Its driver, a
sg13g2_buf_2, also drives a mux input and a diode that the stricter SRAM
models had added. The ECO ran repair_design for it, as release 1.0's
flow does on a real miss, and repair_design also split three
pending-edge enables of quadrant 3, counting their diodes against the
fanout limit of 8, with two sg13g2_buf_1 each. After the ECO beam setup
stood at -0.816 ns on 36 clock-gate enables:

::

     6    0.086    0.548    0.479   10.418 ^ fanout37566/X (sg13g2_buf_1)
     8    0.143    0.898    0.895   11.314 ^ fanout37565/X (sg13g2_buf_1)
                   0.898    0.011   11.325 ^ ...g_entry[27].u_clock_gate.u_gate_clone_10/GATE (sg13g2_slgcp_1)
                                    -0.816   slack (VIOLATED)

This is the weakness that the README listed as open since run r15. The
ECO now mends a miss by the next size of the net's driver and runs no
repair_design (commit d0f2164). Held to the missing nets alone,
repair_design changed nothing; the next size of place31330 (sg13g2_buf_4)
cleared the miss on the trial's routed database and parasitics.

4 Run r28: whole run from a clean checkout, stopped
===================================================

``make signoff`` ran on a fresh clone of commit d0f2164 with an empty
build folder (eight threads, from 04:08). Synthesis, floorplan and
placement gave release 1.1's databases byte for byte, and the clock tree
and timing repair gave run r26's variant D byte for byte, so the flow is
deterministic here too. The route stage repeated run r27 up to the ECO
(detailed route 19,001 then 4,570 violations in the first two passes, 0
at the end; the same antenna rounds). The ECO resized the miss's driver
as intended:

::

    ECO: beam_slow has 1 slew or capacitance misses: {u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6]}
    ECO: driver place31330 resized from sg13g2_buf_2 to sg13g2_buf_4
    [ERROR EST-0104] inconsistent parasitics state
    Error: route.tcl, 185 EST-0104

The first delay cell's insert_buffer stopped the session: the resizing
was done under parasitics that had been estimated before it. A session
on run r28's routed database showed it alone (swapMaster or replace_cell,
then insert_buffer: EST-0104), and that estimating again after the change
lets insert_buffer go on. The ECO now resizes before it sets its
parasitics (commit 7074983). Two earlier starts of run r28 were stopped
by hand within minutes: the first when the release 1.2 targets read
release 1.1's repaired database (section 3), the second for the antenna
margin step of commit 0a5a0b5.

A new whole run from a clean checkout takes about four hours with
sign-off, which the session could not hold after 05:56. ``make signoff``
therefore signs off release 1.1 again, as run r23 did, and release 1.2
keeps its own target (``make signoff_1_2``).

5 Run r29: release 1.2's layout and its checks
==============================================

Run r29 is ``make gds_1_2`` at commit 7074983 in run r28's checkout and
build folder: the keys held every stage up to the timing repair, which
run r28 had built from the clean checkout, and only the route stage and
the stages after it ran again (05:58 to 07:22). It is therefore not a
whole run from a clean checkout, and release 1.2 is not declared from
it. The route repeated run r28's up to the ECO, and the ECO then went
through:

::

    ECO: driver place31330 resized from sg13g2_buf_2 to sg13g2_buf_4
    ECO: 26 hold endpoints under 0.05 ns, 26 delay cells, 0 left for lack of setup slack:
    ECO: 0 setup endpoints under 0 at the slow corner
    ECO: 26 cells added, 1 resized or moved, 54 nets touched, 0 wires removed
    Antenna margin repair: 0 diodes
    Routed DRC violations after the ECO: 0

The sign-off ran on the layout in two parts beside the project's checks,
so that the figures came within the session: the power check with the
gate-level benches (``--only gatesim,power,goals``), and every layout and
timing check but DRC (``--only`` with size, equiv, structure, crossings,
placement, macros, grid, routing, antenna, ir, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions). The power
run's goals item could not judge the goals on the bench and the outline,
whose figures come from checks that it left out; its power_mw and
clock_power_mw were computed. DRC was not run on run r29's GDS.

::

    PASS  gatesim      24 of 24 items passed, 1299 s
    PASS  power        6 of 6 items passed, 709 s
    figures: power_mw=78.983
    PASS  slack        78 of 78 items passed, 276 s
    PASS  clocks       30 of 30 items passed, 548 s
    PASS  electrical   28 of 28 items passed, 258 s
    PASS  routing      5 of 5 items passed, 763 s
    PASS  ir           2 of 2 items passed, 943 s

Power fell from 92.23 to 78.98 mW, 14.4% under release 1.1 and 4.0 mW
under the goal of 83.0 mW. The whole saving is in the clock network
(41.98 to 28.74 mW), and the other groups moved by under 0.01 mW. By
tree stage (r12_power_breakdown.rst, section 6) the gate cells fell by
5.14 mW, the branch buffers by 6.52 mW and the tile buffers by 1.53 mW,
as the plan of specification 6.6 expected (5.1, 6.6 and 1.0 mW), and the
2,263 gated leaf buffers drew 0.04 mW. The sign-off slacks are given in
the next table beside release 1.1's (run r23), in ns.

===============  ======  ==========  ==========  ==========  ==========
Mode             Corner  Setup r29   Setup r23   Hold r29    Hold r23
===============  ======  ==========  ==========  ==========  ==========
beam             slow    +0.194      +0.085      +0.157      +0.163
beam             typ     +2.506      +2.534      +0.094      +0.098
beam             fast    +3.146      +3.147      +0.053      +0.051
standalone       slow    +0.735      +0.759      +0.157      +0.163
standalone       typ     +2.456      +2.484      +0.094      +0.098
standalone       fast    +3.096      +3.097      +0.053      +0.051
shift            slow    +1.851      +1.854      +0.157      +0.163
shift            typ     +2.643      +2.645      +0.083      +0.097
shift            fast    +3.096      +3.097      +0.017      +0.042
===============  ======  ==========  ==========  ==========  ==========

The worst beam setup path is still a pending-edge enable at a gate clone
(quadrant 1, entry 31), now with 0.194 ns. The thinnest hold is in shift
mode at the fast corner, +0.017 ns from the link's lost-word Gray count
into its synchronizer (r12_worst_paths.rst), against +0.042 ns in release
1.1. The multiplexer's gating checks stayed within 9 ps of release 1.1's
(setup +1.851 ns, hold +0.458 ns at worst).

The project's final checks on run r29's database with its route stage's
parasitics all passed (make final_checks_1_2, 10 minutes). clk_core
insertion from clk_beam is 3.234 ns at the slow corner and 1.386 ns at
the fast one, with skew 0.517 and 0.206 ns (release 1.1: 3.132 and
1.345 ns, 0.379 and 0.167 ns); from clk_local 3.230 and 1.385 ns. The
routed insertion lay 0.23 ns under the estimate of run r26, and the skew
0.05 ns over it. The least SRAM input slew margin is +0.066 ns (quadrant 2
slew SRAM A_DIN[2]; release 1.1 +0.025 ns), pads +2.077 ns, SRAM input
hold +0.053 ns at worst, scan shift passes through the four chains, and
the floorplan, TopMetal2, signal-layer and four-state checks pass.

make handoff on run r29's database (in run r28's checkout, whose default
is release 1.2's database) built and read back all 16 views (0 failed):
GDS 166,281,032 B, LEF 610,269 B, netlists 13,723,778 and 24,670,015 B
(85,048 and 228,487 instances), SPEF 86,583,084 B a corner, six Liberty
models of 27,148 to 27,156 B with port slacks within 0.078 / 0.046 /
0.032 ns of the layout at slow / typ / fast. Against release 1.1's views,
the three SDC files are byte-identical and every other view changed.

The stricter antenna deck (make antenna_strict_1_2 on run r29's GDS,
about an hour beside the other checks) passed:

::

    antenna_strict: 1082 markers on 249 gate polygons, marked from 150, limit 200
    antenna_strict: 249 gate polygons at or over 150, 0 over 200
    PASS antenna_strict: no gate over 200

Release 1.1's GDS had 297 polygons from 150 up. The SRAM inputs from 150
up are quadrant 0's ring A_ADDR[6] (186.2), quadrant 3's slew A_DIN[10]
(182.9) and quadrant 2's slew A_WEN (163.5), with no drawn change. The
highest standard-cell gate reads 199.1, which the route's own check,
with its 5% margin, did not see as near the rule. The static IR drop of
the sign-off run is 5.01 mV on VDD and 5.69 mV on VSS (0.42% and 0.47%;
release 1.1 0.474% and 0.486%).

The second sign-off part ended after LVS (08:28):

::

    PASS  lvs          22 of 22 items passed, 3709 s
    SIGNOFF PARTIAL pearlite (not signed off): 19 passed; not run: lock, design, bench, coverage,
    mutants, gatesim, rtl, frozen, power, drc, rebuilt, levels, goals, faults, record

Its figures against release 1.1's (run r23): cell area 1,538,740 um2
(1,613,016), wire length 4,595,153 um (4,698,544), vias 576,384
(600,990), clock-pin slew at the typical corner 87.9 ps (118.8), and the
same 54,616 logic cells. The kit's DRC on run r29's GDS
(``--only drc``) started at 07:52 and had not ended when these records
were written; DRC of release 1.2 is open.

The whole run from a clean checkout, with the kit's DRC on the same GDS,
followed as runs r30 and r31 (r13_release_1_2.rst).
