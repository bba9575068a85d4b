.. ======================================================================
.. r13_release_1_2.rst    Runs r30 and r31: the whole run and release 1.2
.. ======================================================================

==================================================
Runs r30 and r31: the whole run and release 1.2
==================================================

1 Run r30
=========

Run r30 was ``make signoff THREADS=8`` in a fresh clone of commit d79a780
with an empty build folder, started at 09:46 on 27 December 2026. At that
commit ``make signoff`` builds release 1.2 in build/pearlite-1.2 and signs
it off with signoff/pearlite.toml (the configuration named ``pearlite``).
The clone's parent folder held a link to the locked limits, so the
sign-off's lock item was judged as well. The flow reached the GDS in 1
hour 49 minutes (synthesis 2 minutes, floorplan and placement 21, clock
tree and timing repair 7, route stage with its ECO 70, finish and GDS 9),
and the sign-off, the project's final checks and the stricter antenna
deck then took 1 hour 57 minutes (the kit DRC with its extra rules 107
minutes, LVS 54), so that make signoff ended after 3 hours 45 minutes.

The flow repeated itself. The placed database equals release 1.1's (run
r23) byte for byte, and the stitched, clock-tree, repaired, global-route,
routed, ECO and final databases, the final DEF and the final netlist equal
those of runs r28 and r29 (run r28's build folder) byte for byte. The GDS
differs from run r29's only in the time stamps of its library and
structure records (2,454 bytes of 166,281,032), and the layout picture
that the finish stage wrote (doc/images/layout.png, now release 1.2's)
equals the one that run r29 wrote.
The route stage's ECO therefore did what it did in run r29 (record
r12_low_power_tree.rst, section 5):

::

    ECO: beam_slow has 1 slew or capacitance misses: {u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6]}
    ECO: standalone_slow has 1 slew or capacitance misses: {u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6]}
    ECO: shift_slow has 1 slew or capacitance misses: {u_core.u_quadrant_2.u_slew.u_sram/A_DIN[6]}
    ECO: driver place31330 resized from sg13g2_buf_2 to sg13g2_buf_4
    ECO: 26 hold endpoints under 0.05 ns, 26 delay cells, 0 left for lack of setup slack:
    ECO: 0 setup endpoints under 0 at the slow corner
    ECO: 26 cells added, 1 resized or moved, 54 nets touched, 0 wires removed
    Routed DRC violations after the ECO: 0

The sign-off's own lines were:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 24 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  equiv        6 of 6 items passed, 232 s
    PASS  grid         11 of 11 items passed, 232 s
    PASS  parasitics   3 of 3 items passed, 241 s
    PASS  electrical   28 of 28 items passed, 244 s
    PASS  slack        78 of 78 items passed, 270 s
    PASS  corners      15 of 15 items passed, 272 s
    PASS  macros       11 of 11 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 297 s
    PASS  crossings    21 of 21 items passed, 336 s
    PASS  clocks       30 of 30 items passed, 460 s
    PASS  constrained  26 of 26 items passed, 461 s
    PASS  exceptions   3 of 3 items passed, 461 s
    PASS  sdc          32 of 32 items passed, 461 s
    PASS  rtl          6 of 6 items passed, 942 s
    PASS  routing      5 of 5 items passed, 945 s
    PASS  power        6 of 6 items passed, 956 s
    PASS  gatesim      24 of 24 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1178 s
    PASS  lvs          22 of 22 items passed, 3260 s
    PASS  drc          3 of 3 items passed, 6445 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pearlite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's final checks (make final_checks_1_2, on the final database
with the route stage's parasitics) all passed, and make signoff ended
without error at 13:32. Their result lines were:

::

    PASS  every floorplan check (utilization 53.9% of the 3.940 mm2 L, 12,618 scan flops,
          notch keep-out, 89 pads in 128 slots, 8 SRAMs, halos, routing layers)
    PASS  TopMetal2 lines wider than 5 um keep 5 um over runs above 50 um (closest 6.000 um)
    PASS  signals and clocks on Metal1 to Metal5, bond-pad ports above (84,981 routed nets)
    mode        corner pad         sinks  insertion   limit    skew   limit result
    beam        slow   clk_beam    12042      3.234   3.500   0.517   0.600 pass
    beam        fast   clk_beam    12042      1.386   3.500   0.206   0.600 pass
    standalone  slow   clk_local   12042      3.230   3.500   0.517   0.600 pass
    standalone  fast   clk_local   12042      1.385   3.500   0.206   0.600 pass
    CLOCK SKEW INSERTION PASS
    CLOCK SLEW PASS
    PASS  scan shift through 4 chains
    SRAM HOLD PASS (least +0.053 ns, quadrant 1 ring SRAM, every mode)
    sram 1612 nets  worst slew margin   0.0662 ns at u_core.u_quadrant_2.u_slew.u_sram/A_DIN[2]
    pad    31 nets  worst slew margin   2.0773 ns at g_pad_tx_data[5].u_pad/c2p
    PASS  every control output known after reset

The stricter antenna deck (make antenna_strict_1_2, one thread, beside the
sign-off) passed, with the same polygons as on run r29's GDS:

::

    antenna_strict: 1082 markers on 249 gate polygons, marked from 150, limit 200
    antenna_strict: 249 gate polygons at or over 150, 0 over 200
    PASS antenna_strict: no gate over 200

The highest standard-cell gate reads 199.1, and the SRAM inputs from 150
up are quadrant 0's ring A_ADDR[6] (186.2), quadrant 3's slew A_DIN[10]
(182.9) and quadrant 2's slew A_WEN (163.5), with no drawn change.

2 Release run r31
=================

The record item of a release run compares the run's figures with
runs/signoff.csv, whose ``pearlite`` rows held release 1.1's figures
(power 92.2337 mW) at commit d79a780. So that the release run could start
beside run r30's own sign-off, the record figures of release 1.2 were
written first by ``signoff run signoff/pearlite.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record -j 4 --out build/signoff/prerecord`` in the same checkout, once
the GDS existed (11:36 to 11:54). It ended SIGNOFF PARTIAL with those 9
checks passed, and changed seven rows of runs/signoff.csv:

::

    cell_area_um2       1.61302e+06  ->  1.53874e+06
    excepted_endpoints  4846         ->  4852
    hold_slack_ns       0.041956     ->  0.016651
    power_mw            92.2337      ->  78.983
    setup_slack_ns      0.084627     ->  0.194201
    timed_endpoints     115820       ->  104255
    wire_length_um      4.69854e+06  ->  4.59515e+06

Run r30's own ``--record`` wrote the same figures again at its end.

Run r31 was ``signoff run signoff/pearlite.toml --release -j 6 --out
build/signoff/release`` in the same checkout and build folder (11:54 to
12:47). Its lines were:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 44 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  placement    3 of 3 items passed, 67 s
    PASS  structure    7 of 7 items passed, 71 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  grid         11 of 11 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  crossings    21 of 21 items passed, 247 s
    PASS  parasitics   3 of 3 items passed, 309 s
    PASS  electrical   28 of 28 items passed, 310 s
    PASS  corners      15 of 15 items passed, 325 s
    PASS  slack        78 of 78 items passed, 336 s
    PASS  routing      5 of 5 items passed, 752 s
    PASS  macros       11 of 11 items passed, 752 s
    PASS  exceptions   3 of 3 items passed, 808 s
    PASS  constrained  26 of 26 items passed, 809 s
    PASS  clocks       30 of 30 items passed, 809 s
    PASS  sdc          32 of 32 items passed, 809 s
    PASS  rtl          6 of 6 items passed, 1555 s
    PASS  power        6 of 6 items passed, 1689 s
    PASS  ir           2 of 2 items passed, 2156 s
    PASS  gatesim      24 of 24 items passed, 2390 s
    PASS  mutants      2 of 2 items passed, 2512 s
    PASS  drc          3 of 3 items passed, 2571 s
    PASS  lvs          22 of 22 items passed, 3125 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pearlite: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 53 minutes and ended with exit 0; its report.json has
verdict PASS and release true, with nothing left out. As in the release
runs of 1.0 and 1.1, the kit's extra DRC rules were not run ("this is a
release of over 10,000 cells"); run r30 ran them. Release 1.2 is made
from commit d79a780 on this verdict.

3 Hand-off views
================

``make handoff`` in the same checkout (13:18 to 13:25, two threads),
started while run r30's sign-off was in its last check (the kit DRC),
built the hand-off views from run r30's final database and read each one
back. The readback's own summary was:

::

          view                      file                                       bytes  readback
    PASS  gds                       pearlite.gds                         166,281,032  KLayout: top pearlite, 3200 x 3200 um, 57 layers
    PASS  lef                       pearlite.lef                             610,269  OpenROAD: BLOCK 3200 x 3200 um, 69+4 pins, obstructions on 7 layers, 1 reaching 0.22 um into the notch
    PASS  netlist                   netlist/pearlite.v                    13,723,778  OpenROAD link: 85048 instances, 69 ports
    PASS  netlist_physical          netlist/pearlite_physical.v           24,670,015  OpenROAD link: 228487 instances, 73 ports
    PASS  spef_slow                 spef/slow.spef                        86,583,084  OpenROAD: C x1.12, 0 warnings, unannotated drivers 0 wired, 0 partial (149 unloaded, 38 ports)
    PASS  spef_typ                  spef/nominal.spef                     86,583,081  OpenROAD: C x1, 0 warnings, unannotated drivers 0 wired, 0 partial (149 unloaded, 38 ports)
    PASS  spef_fast                 spef/fast.spef                        86,583,084  OpenROAD: C x0.88, 0 warnings, unannotated drivers 0 wired, 0 partial (149 unloaded, 38 ports)
    PASS  liberty_beam_slow         liberty/pearlite_beam_slow.lib            27,149  OpenSTA: 73 ports, 65 arcs, port slacks within 0.078 ns of the layout
    PASS  liberty_standalone_slow   liberty/pearlite_standalone_slow.lib      27,155  OpenSTA: 73 ports, 65 arcs, arcs as in beam
    PASS  liberty_beam_typ          liberty/pearlite_beam_typ.lib             27,148  OpenSTA: 73 ports, 65 arcs, port slacks within 0.046 ns of the layout
    PASS  liberty_standalone_typ    liberty/pearlite_standalone_typ.lib       27,154  OpenSTA: 73 ports, 65 arcs, arcs as in beam
    PASS  liberty_beam_fast         liberty/pearlite_beam_fast.lib            27,150  OpenSTA: 73 ports, 65 arcs, port slacks within 0.032 ns of the layout
    PASS  liberty_standalone_fast   liberty/pearlite_standalone_fast.lib      27,156  OpenSTA: 73 ports, 65 arcs, arcs as in beam
    PASS  sdc_beam                  sdc/beam.sdc                                 368  OpenROAD on the netlist: 7 clocks, 0 warnings
    PASS  sdc_standalone            sdc/standalone.sdc                           379  OpenROAD on the netlist: 7 clocks, 0 warnings
    PASS  sdc_shift                 sdc/shift.sdc                              4,244  OpenROAD on the netlist: 4 clocks, 0 warnings
    PASS  0 of 16 views failed the readback

The views equal run r29's byte for byte (make handoff in run r28's
checkout), but for the GDS's time stamps and the SPEF files' DATE line.
``make handoff_pin_table`` left the generated pin tables of the
integration notes unchanged, and ``make handoff_notch`` found the
notch's extents and database shapes as in run r17, with these fill counts
in the GDS: Metal1 101,778, Metal2 100,603, Metal3 69,870, Metal4
69,423, Metal5 69,302, TopMetal1 and TopMetal2 15,326 each.

4 Before and after
==================

The figures of release 1.2 (runs r30 and r31) are set beside those of
release 1.1 (runs r23 and r24) in the next table. Power is the sign-off
power check's, on the bench workload at the typical corner in beam mode;
the groups are the tool's, from the report.json figures of runs r24
and r31. Slacks are the sign-off's, in ns.

==========================================  ======================  ======================
Figure                                      Release 1.1 (r23)       Release 1.2 (r30)
==========================================  ======================  ======================
Power, total                                92.234 mW               78.983 mW (goal 83.0)
Clock network                               41.982 mW               28.736 mW
Sequential                                  26.023 mW               26.021 mW
Combinational                               3.782 mW                3.787 mW
SRAMs                                       8.065 mW                8.065 mW
Pads                                        12.382 mW               12.375 mW
Internal / switching / leakage              64.823 / 27.388 /       55.834 / 23.127 /
                                            0.023 mW                0.022 mW
Setup beam, slow / typ / fast               +0.085 / +2.534 /       +0.194 / +2.506 /
                                            +3.147                  +3.146
Setup standalone, slow / typ / fast         +0.759 / +2.484 /       +0.735 / +2.456 /
                                            +3.097                  +3.096
Setup shift, slow / typ / fast              +1.854 / +2.645 /       +1.851 / +2.643 /
                                            +3.097                  +3.096
Hold beam, slow / typ / fast                +0.163 / +0.098 /       +0.157 / +0.094 /
                                            +0.051                  +0.053
Hold standalone, slow / typ / fast          +0.163 / +0.098 /       +0.157 / +0.094 /
                                            +0.051                  +0.053
Hold shift, slow / typ / fast               +0.163 / +0.097 /       +0.157 / +0.083 /
                                            +0.042                  +0.017
clk_core insertion, slow / fast             3.132 / 1.345 ns        3.234 / 1.386 ns
clk_core skew, slow / fast                  0.379 / 0.167 ns        0.517 / 0.206 ns
Clock-pin slew at typical                   118.8 ps                87.9 ps
Port-register skew, spi_sck / shift         1.044 / 0.819 ns        1.052 / 0.762 ns
clk_local
SRAM input slew, least margin               +0.025 ns               +0.066 ns
SRAM input hold at fast, least              +0.051 ns               +0.053 ns
IR drop, VDD / VSS                          0.474% / 0.486%         0.418% / 0.474%
Kit DRC / LVS                               pass / pass (22 of 22)  pass / pass (22 of 22)
Stricter antenna deck, over 200 / from 150  0 / 297                 0 / 249
Cell area                                   1,613,016 um2           1,538,740 um2
Wire length                                 4,698,544 um            4,595,153 um
Logic cells (sign-off count)                54,616                  54,616
==========================================  ======================  ======================

The power by unit and by clock-tree stage, before and after, is given in
r11_power_breakdown.rst (run r25, release 1.1) and
r12_power_breakdown.rst (run r29, whose final database equals run r30's
and whose power check gave the same 78.983 mW), and what each change
gained in r12_power_breakdown.rst, section 6. The worst paths of release
1.2 are in r12_worst_paths.rst (run r29's sign-off reports).
