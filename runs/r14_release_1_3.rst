.. ======================================================================
.. r14_release_1_3.rst    Runs r32 to r34: lost-word count, release 1.3
.. ======================================================================

==========================================================
Runs r32 to r34: the lost-word count and release 1.3
==========================================================

1 Cause and mend
================

The link receiver's core side followed the synchronized Gray count of
words lost on the full link FIFO with one LINK_LOST pulse per core cycle.
After clk_core had been stopped, the count led by thousands, and LINK_LOST
took as many core cycles to catch up (about 30 us for 3,000 losses). A
counter clear in that time was followed by the pulses still owed, and a
link reset or pipeline reset set the report to the synchronized count
without a pulse and dropped the rest. The link reset also cleared the
receive side's count through rx_rst_n, which could drop a loss still in
the synchronizer.

Commit 2d29217 passes the whole difference between the synchronized count
and the last one passed to the register file in one cycle, where LINK_LOST
adds it. A loss is dropped only when the core refused words two and three
cycles before it reaches the register, so that a loss from before a
pipeline reset is counted and one from inside the reset or its
initialization pass is not. The receive side's count takes a reset
synchronizer of its own (u_rx_count_reset_sync) fed by rst_n alone, so it
stays a continuous Gray count through link resets, during which the
receive side loses nothing because it is held in reset. The netlist grew
by 36 registers (12,637 in the scan chains against 12,601).

The clockstop run of the bench gained three episodes (verification plan,
section 9). On release 1.2's RTL the run failed in all three:

::

    451663000 FAIL read 21 = 0fd9, expected 0000..0000 (mask ffff)
    614953000 FAIL read 21 = 0161, expected 1696..1698 (mask ffff)
    618603000 FAIL reads 2 and 3 add up to 0171, expected 16a8
    753493000 FAIL read 21 = 017a, expected 0cd2..0cd4 (mask ffff)

With the mend the run passes (67 checks, 0 failures), LINK_LOST reads
exactly 0, 5,784 and 3,284, and a bench monitor (not kept) saw the whole
backlog reach LINK_LOST at core cycle 5 after the restart.

2 Run r32
=========

Run r32 was ``make gds_1_2 BUILD_1_2=build/pearlite-1.3 THREADS=8`` in a
fresh clone of commit 2d29217 with an empty build folder, started at
21:33 on 27 December 2026. At that commit the release targets still bore
release 1.2's names, and the variable put the stages into the folder that
commit 960e008 names build/pearlite-1.3 (``make gds_1_3``); the stage
rules and scripts are the same. The GDS was written after 2 hours 28
minutes: synthesis 2 minutes, floorplan and placement 22, scan stitching,
clock tree and timing repair 8, the route stage with its ECO 1 hour 42
and finish and GDS 15. The run shared the machine with the landing checks
and other work, and its route stage took 32 minutes longer than run
r30's. The placed database equals the one that the landing checks
placed from the same RTL byte for byte.

Global routing ended with no overflow, and the detailed route with 0
violations. The antenna repair after it added 80 diodes on 64 nets, and
the margin repair none. The timing of the routed database, in the route
stage's own sessions with extracted parasitics, and the ECO's lines were:

::

    routed   scene              setup_wns  hold_wns  setup_n   hold_n
    routed   beam_slow              0.169     0.136        0        0
    routed   beam_fast              3.047     0.015        0        0
    routed   standalone_slow        0.307     0.136        0        0
    routed   standalone_fast        2.997     0.015        0        0
    routed   shift_slow             1.629     0.021        0        0
    routed   shift_fast             2.997    -0.062        0       21
    ECO: 24 hold endpoints under 0.05 ns, 24 delay cells, 0 left for lack of setup slack:
    ECO: 0 setup endpoints under 0 at the slow corner
    ECO: 24 cells added, 0 resized or moved, 48 nets touched, 0 wires removed
    Routed DRC violations after the ECO: 0
    eco      beam_fast              3.047     0.050        0        0
    eco      shift_fast             2.997     0.027        0        0

No slew or capacitance miss reached the ECO, so its driver sizing did not
act.

3 Run r33
=========

Run r33 was ``make signoff THREADS=8`` in a fresh clone of commit 8ff1555
whose build folder was run r32's, started at 00:02 on 28 December 2026.
Between 2d29217 and 8ff1555 only the Makefile's release targets, the
project's checks, the sign-off configuration's comments and the
documents changed, none of them an input of a stage, so every stage key
held and make rebuilt nothing. The clone's parent folder held a link to
the locked limits, so the sign-off's lock item was judged. The sign-off's
own lines were:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        18 of 18 items passed, 34 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    3 of 3 items passed, 81 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  antenna      1 of 1 items passed, 235 s
    PASS  grid         11 of 11 items passed, 372 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  parasitics   3 of 3 items passed, 425 s
    PASS  electrical   28 of 28 items passed, 426 s
    PASS  macros       11 of 11 items passed, 427 s
    PASS  crossings    21 of 21 items passed, 438 s
    PASS  mutants      2 of 2 items passed, 439 s
    PASS  slack        78 of 78 items passed, 447 s
    PASS  corners      15 of 15 items passed, 450 s
    PASS  constrained  26 of 26 items passed, 934 s
    PASS  clocks       30 of 30 items passed, 934 s
    PASS  exceptions   3 of 3 items passed, 935 s
    PASS  sdc          32 of 32 items passed, 936 s
    PASS  gatesim      24 of 24 items passed, 1312 s
    PASS  rtl          6 of 6 items passed, 1488 s
    PASS  power        6 of 6 items passed, 1514 s
    PASS  routing      5 of 5 items passed, 1718 s
    PASS  ir           2 of 2 items passed, 1756 s
    PASS  lvs          22 of 22 items passed, 3566 s
    PASS  drc          3 of 3 items passed, 10305 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pearlite: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own make final_checks_1_3 then stopped at check_floorplan_final, as
below, and make signoff ended with Error 1 at 02:57, for that and for the
stricter antenna deck.

The project's final checks were run one by one on the final database with
the scripts of commit 2190e0e, with the route stage's parasitics, as make
final_checks_1_3 runs them (the four-state reset check, which needs no
layout, passed on the RTL of 2d29217). Run r33's own make final_checks_1_3
uses the floorplan check of 8ff1555, which crashes on a routed database:
the Python binding returns dbWire::getBBox as an unwrapped
std::optional. Commit 2190e0e reads each net's wires path by path. The
result lines were:

::

    INFO  utilization            59.1% of the 3.940 mm2 L (cells 1.544 mm2, macros 0.784 mm2); the starting utilization is judged on the placed database
    PASS  scan flops             12637 scan flops, 17 plain flops, 17 kept out by name; 0 plain and not listed, 0 listed and not plain
    PASS  notch keep-out         0 instances, 0 rows, 0 grid shapes, 0 wires; placement blockage set, routing blockage missing on no layer
    PASS  macro and pad places   176 SRAMs and pad cells of the placed database, 0 moved or missing, 176 here
    PASS  every floorplan check
    Closest wide parallel pair: 6.000 um
    PASS  TopMetal2 lines wider than 5 um keep 5 um over runs above 50 um
    Signal and clock nets: 84654 checked, 84489 routed
    PASS  signals and clocks on Metal1 to Metal5, bond-pad ports above
    mode        corner pad         sinks  insertion   limit    skew   limit result
    beam        slow   clk_beam    12076      3.216   3.500   0.481   0.600 pass
    beam        fast   clk_beam    12076      1.373   3.500   0.198   0.600 pass
    standalone  slow   clk_local   12076      3.212   3.500   0.481   0.600 pass
    standalone  fast   clk_local   12076      1.370   3.500   0.198   0.600 pass
    CLOCK SKEW INSERTION PASS
    CLOCK SLEW PASS
    PASS  scan shift through 4 chains
    SRAM HOLD PASS
    sram 1612 nets  worst slew margin   0.0804 ns at u_core.u_quadrant_3.u_slew.u_sram/A_DIN[10]
    pad    31 nets  worst slew margin   2.1265 ns at g_pad_tx_data[8].u_pad/c2p

The least SRAM input hold slack is +0.050 ns (quadrant 2's ring SRAM and
quadrant 3's slew SRAM, in every mode). The placed database (make
check_floorplan) reads 54.0% of the L, within 52% +/- 2, and passes every
floorplan check.

The stricter antenna deck (make antenna_strict_1_3, one thread, beside the
sign-off) failed on one gate:

::

    antenna_strict: 1250 markers on 286 gate polygons, marked from 150, limit 200
      over      200.7 (sum_m1_m4)  gate (1226.94,2300.58;1226.94,2301.42;1227.07,2301.42;1227.07,2300.58)
      over      200.7 (sum_m1_m4)  gate (1226.94,2299;1226.94,2299.55;1227.07,2299.55;1227.07,2299)
    antenna_strict: 286 gate polygons at or over 150, 2 over 200
    FAIL antenna_strict: 2 gate polygons over 200

Both polygons are the poly fingers of input A of fanout36793
(sg13g2_buf_1), a load of net scan_enable_tree_0_1489_net in the
scan-enable tree. The kit's deck, the sign-off's antenna item and
OpenROAD's check pass it, and the route's repair with a 5% margin added no
diode anywhere, because the router's own ratios read lower than this
deck's. The next standard-cell gate reads 199.9, and the SRAM inputs from
150 up are quadrant 3's slew A_DIN[5] (157.0) and ring A_ADDR[5] (155.6).
The miss stands in signoff/pending, and make signoff ends with an error
for it. ECO 2 mended it with a drawn Metal5 jumper in place of the
planned diode (runs r35 to r38, record r15_eco2.rst).

4 Release run r34
=================

The record item of a release run compares the run's figures with
runs/signoff.csv. So that the release run could start beside run r33's own
sign-off, the record figures of release 1.3 were written first by
``signoff run signoff/pearlite.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record -j 4 --out build/signoff/prerecord`` in the same checkout (00:03
to 00:33). It ended SIGNOFF PARTIAL with those 9 checks passed and wrote
these figures over release 1.2's:

::

    cell_area_um2       1.53874e+06  ->  1.54389e+06
    excepted_endpoints  4852         ->  4908
    hold_slack_ns       0.016651     ->  0.027275
    power_mw            78.983       ->  78.4997
    setup_slack_ns      0.194201     ->  0.168893
    synth_cells         112679       ->  111490
    timed_endpoints     104255       ->  104812
    wire_length_um      4.59515e+06  ->  4.63132e+06

Run r34 was ``signoff run signoff/pearlite.toml --release -j 6 --out
build/signoff/release`` in the same checkout and build folder (00:33 to
01:34), with its processes' OOM score raised so that the kernel would end
it first if memory ran out beside run r33; it did not. Its lines were:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        18 of 18 items passed, 60 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  structure    7 of 7 items passed, 87 s
    PASS  placement    3 of 3 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  grid         11 of 11 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 331 s
    PASS  crossings    21 of 21 items passed, 357 s
    PASS  macros       11 of 11 items passed, 385 s
    PASS  parasitics   3 of 3 items passed, 395 s
    PASS  electrical   28 of 28 items passed, 399 s
    PASS  slack        78 of 78 items passed, 462 s
    PASS  corners      15 of 15 items passed, 469 s
    PASS  exceptions   3 of 3 items passed, 1047 s
    PASS  constrained  26 of 26 items passed, 1057 s
    PASS  clocks       30 of 30 items passed, 1057 s
    PASS  sdc          32 of 32 items passed, 1063 s
    PASS  power        6 of 6 items passed, 2362 s
    PASS  routing      5 of 5 items passed, 2946 s
    PASS  rtl          6 of 6 items passed, 3065 s
    PASS  ir           2 of 2 items passed, 3081 s
    PASS  drc          3 of 3 items passed, 3220 s
    PASS  gatesim      24 of 24 items passed, 3452 s
    PASS  lvs          22 of 22 items passed, 3615 s
    PASS  mutants      2 of 2 items passed, 3641 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pearlite: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report.json has verdict PASS and release true, with nothing left
out. As in the earlier release runs, the kit's extra DRC rules are not run
with the release bars ("this is a release of over 10,000 cells"); run r33
runs them.

5 Hand-off views
================

``make handoff`` in the same checkout (00:03 to 00:23, two threads, beside
the sign-off) built the hand-off views from the final database and read
each one back. The readback's own summary was:

::

          view                      file                                       bytes  readback
    PASS  gds                       pearlite.gds                         165,936,534  KLayout: top pearlite, 3200 x 3200 um, 57 layers
    PASS  lef                       pearlite.lef                             595,975  OpenROAD: BLOCK 3200 x 3200 um, 69+4 pins, obstructions on 7 layers, 1 reaching 0.22 um into the notch
    PASS  netlist                   netlist/pearlite.v                    13,706,206  OpenROAD link: 84560 instances, 69 ports
    PASS  netlist_physical          netlist/pearlite_physical.v           24,572,670  OpenROAD link: 226884 instances, 73 ports
    PASS  spef_slow                 spef/slow.spef                        86,691,839  OpenROAD: C x1.12, 0 warnings, unannotated drivers 0 wired, 0 partial (146 unloaded, 38 ports)
    PASS  spef_typ                  spef/nominal.spef                     86,691,836  OpenROAD: C x1, 0 warnings, unannotated drivers 0 wired, 0 partial (146 unloaded, 38 ports)
    PASS  spef_fast                 spef/fast.spef                        86,691,839  OpenROAD: C x0.88, 0 warnings, unannotated drivers 0 wired, 0 partial (146 unloaded, 38 ports)
    PASS  liberty_beam_slow         liberty/pearlite_beam_slow.lib            27,149  OpenSTA: 73 ports, 65 arcs, port slacks within 0.082 ns of the layout
    PASS  liberty_standalone_slow   liberty/pearlite_standalone_slow.lib      27,155  OpenSTA: 73 ports, 65 arcs, arcs as in beam
    PASS  liberty_beam_typ          liberty/pearlite_beam_typ.lib             27,147  OpenSTA: 73 ports, 65 arcs, port slacks within 0.048 ns of the layout
    PASS  liberty_standalone_typ    liberty/pearlite_standalone_typ.lib       27,153  OpenSTA: 73 ports, 65 arcs, arcs as in beam
    PASS  liberty_beam_fast         liberty/pearlite_beam_fast.lib            27,149  OpenSTA: 73 ports, 65 arcs, port slacks within 0.034 ns of the layout
    PASS  liberty_standalone_fast   liberty/pearlite_standalone_fast.lib      27,155  OpenSTA: 73 ports, 65 arcs, arcs as in beam
    PASS  sdc_beam                  sdc/beam.sdc                                 368  OpenROAD on the netlist: 7 clocks, 0 warnings
    PASS  sdc_standalone            sdc/standalone.sdc                           379  OpenROAD on the netlist: 7 clocks, 0 warnings
    PASS  sdc_shift                 sdc/shift.sdc                              4,244  OpenROAD on the netlist: 4 clocks, 0 warnings
    PASS  0 of 16 views failed the readback

``make handoff_pin_table`` left the generated pin tables of the
integration notes unchanged, and ``make handoff_notch`` found the notch's
extents as before, with 45 Metal1 rail shapes of the row below reaching
0.22 um in (42 in release 1.2) and these fill counts in the GDS: Metal1
101,778, Metal2 100,734, Metal3 69,108, Metal4 69,424, Metal5 69,295,
TopMetal1 and TopMetal2 15,326 each.

6 Before and after
==================

The figures of release 1.3 (runs r33 and r34) are set beside those of
release 1.2 (runs r30 and r31) in the next table. Power is the sign-off
power check's, on the bench workload at the typical corner in beam mode.
Slacks are the sign-off's, in ns.

==========================================  ======================  ======================
Figure                                      Release 1.2 (r30)       Release 1.3 (r33)
==========================================  ======================  ======================
Power, total                                78.983 mW               78.500 mW (goal 83.0)
Clock network                               28.736 mW               28.753 mW
Sequential                                  26.021 mW               26.216 mW
Combinational                               3.787 mW                3.746 mW
SRAMs                                       8.065 mW                8.065 mW
Pads                                        12.375 mW               11.719 mW
Internal / switching / leakage              55.834 / 23.127 /       55.747 / 22.730 /
                                            0.022 mW                0.022 mW
Setup beam, slow / typ / fast               +0.194 / +2.506 /       +0.169 / +2.259 /
                                            +3.146                  +3.047
Setup standalone, slow / typ / fast         +0.735 / +2.456 /       +0.302 / +2.209 /
                                            +3.096                  +2.997
Setup shift, slow / typ / fast              +1.851 / +2.643 /       +1.629 / +2.492 /
                                            +3.096                  +2.997
Hold beam and standalone, slow / typ /      +0.157 / +0.094 /       +0.148 / +0.088 /
fast                                        +0.053                  +0.050
Hold shift, slow / typ / fast               +0.157 / +0.083 /       +0.148 / +0.088 /
                                            +0.017                  +0.027
clk_core insertion, slow / fast             3.234 / 1.386 ns        3.216 / 1.373 ns
clk_core skew, slow / fast                  0.517 / 0.206 ns        0.481 / 0.198 ns
Clock-pin slew at typical                   87.9 ps                 122.1 ps
Port-register skew, spi_sck / shift         1.052 / 0.762 ns        1.007 / 0.648 ns
clk_local
SRAM input slew, least margin               +0.066 ns               +0.080 ns
SRAM input hold at fast, least              +0.053 ns               +0.050 ns
IR drop, VDD / VSS                          0.418% / 0.474%         0.410% / 0.526%
Kit DRC / LVS                               pass / pass (22 of 22)  pass / pass (22 of 22)
Stricter antenna deck, over 200 / from 150  0 / 249                 1 gate (2 polygons,
                                                                    200.7) / 286
Cell area                                   1,538,740 um2           1,543,891 um2
Wire length                                 4,595,153 um            4,631,320 um
Logic cells (sign-off count)                54,616                  54,002
Registers in the scan chains                12,601                  12,637
==========================================  ======================  ======================

The worst setup path of release 1.3 at the slow corner in beam mode runs
from a pending-edge channel register of quadrant 0 into the enable of a
gate clone (u_core.u_quadrant_0.u_pairing.g_entry[23]), the same kind of
path as release 1.2's, and the least hold slack from the link's lost-word
Gray count into its synchronizer in shift mode at the fast corner
(u_core.u_link.lost_gray[12] to g_lost_count_sync[12].u_sync.stage1).
