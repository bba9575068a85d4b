.. ======================================================================
.. runs.rst    Table of flow runs
.. ======================================================================

==================
Pearlite-L0T runs
==================

Each run that decided something is listed in the next table, with the
commit it was made from. Slacks are at the slow corner in beam mode (hold at
the same corner, ideal clocks before the tree), in ns. A dash means that the
stage was not reached.

====  =======  ================  =======  ========  =======  ========  =====  ==========  =========================
Run   Commit   Stage reached     WNS      TNS       Hold     Overflow  DRC    Area (um2)  Record
====  =======  ================  =======  ========  =======  ========  =====  ==========  =========================
r01   978c451  synthesis         --       --        --       --        --     3,952,000   r01_first_synthesis.rst
r02   62b9096  synthesis         --       --        --       --        --     3,645,654   r01_first_synthesis.rst
r03   62b9096  placement         -48.504  -363.249  -0.583   --        --     2,020,157   r02_first_placement.rst
r04   dc2f622  placement         0.535    0.000     -0.578   --        --     2,030,641   r02_first_placement.rst
r05   5485164  clock tree        -0.248   -2.354    -1.870   --        --     2,228,176   r03_clock_tree.rst
r06   b1447bf  clock tree        -0.013   -0.013    0.127    --        --     2,235,938   r03_clock_tree.rst
r07   83ec610  clock tree        0.001    0.000     0.198    --        --     2,185,870   r03_clock_tree.rst
r08   5e66f9f  GDS (trial)       --       --        --       0         0      --          r04_trial_route.rst
r09   2703cf2  clock tree        -0.218   -3.095    0.125    --        --     --          r05_tie_cells_scan_inputs.rst
r10   2703cf2  sign-off run      -0.494   -43.22    met      0         0      2,276,147   r06_first_signoff.rst
r11   5fd6804  sign-off, part    0.029    0.000     0.161    0         0      2,393,951   r07_second_signoff.rst
r12   46802cb  sign-off run      0.029    0.000     0.161    0         0      2,393,951   r07_second_signoff.rst
r13   c5255ee  DRC of new fill   --       --        --       --        --     2,393,951   r07_second_signoff.rst
r14   4181fd8  route stage       -1.094   --        -0.046   0         0      2,400,884   r08_closure.rst
r15   4181fd8  sign-off run      -0.241   -1.142    0.041    0         0      2,397,024   r08_closure.rst
r16   87e23ef  sign-off run      0.085    0.000     0.042    0         0      2,396,854   r08_closure.rst
r17   7aece87  whole run         0.085    0.000     0.042    0         0      2,396,854   r09_release.rst
r18   7aece87  release run       0.085    0.000     0.042    --        0      2,396,854   r09_release.rst
r19   923d77f  strict antenna    --       --        --       --        --     --          r09_release.rst
r20   17f7131  strict antenna    --       --        --       --        --     --          r10_eco1.rst
r21   17f7131  ECO trial         0.085    0.000     0.042    --        0      2,396,854   r10_eco1.rst
r22   7bdb0b8  ECO checks        --       --        --       --        --     --          r10_eco1.rst
r23   7bdb0b8  whole run, ECO 1  0.085    0.000     0.042    --        0      2,396,854   r10_eco1.rst
r24   7bdb0b8  release run       0.085    0.000     0.042    --        0      2,396,854   r10_eco1.rst
r25   7bdb0b8  power breakdown   --       --        --       --        --     --          r11_power_breakdown.rst
r26   9b1a7da  clock tree        0.313    0.000     0.210    --        --     2,319,488   r12_low_power_tree.rst
r27   0a5a0b5  route stage       -0.816   --        0.157    0         0      --          r12_low_power_tree.rst
r28   d0f2164  route, stopped    --       --        --       0         0      --          r12_low_power_tree.rst
r29   7074983  sign-off, part    0.194    0.000     0.157    0         0      2,322,578   r12_low_power_tree.rst
r30   d79a780  whole run         0.194    0.000     0.157    0         0      2,322,578   r13_release_1_2.rst
r31   d79a780  release run       0.194    0.000     0.157    --        0      2,322,578   r13_release_1_2.rst
r32   2d29217  GDS               --       --        --       0         0      2,327,729   r14_release_1_3.rst
r33   8ff1555  whole sign-off    0.169    0.000     0.148    0         0      2,327,729   r14_release_1_3.rst
r34   8ff1555  release run       0.169    0.000     0.148    --        0      2,327,729   r14_release_1_3.rst
r35   928045a  ECO 2 trial       --       --        --       --        0      2,327,729   r15_eco2.rst
r36   5fca123  whole sign-off    0.169    0.000     0.148    --        0      2,327,729   r15_eco2.rst
r37   928045a  hand-off          --       --        --       --        --     --          r15_eco2.rst
r38   5fca123  release run       0.169    0.000     0.148    --        0      2,327,729   r15_eco2.rst
r39   b717e61  GDS               --       --        --       0         0      2,327,729   r16_pad_ring.rst
r40   854e32e  whole sign-off    0.169    0.000     0.148    --        0      2,327,729   r16_pad_ring.rst
r41   854e32e  hand-off          --       --        --       --        --     --          r16_pad_ring.rst
r42   a1de6b5  pad ring DRC      --       --        --       --        --     --          r16_pad_ring.rst
r43   a1de6b5  release run       0.169    0.000     0.148    --        0      2,327,729   r16_pad_ring.rst
r44   a1de6b5  whole sign-off    0.169    0.000     0.148    --        0      2,327,729   r16_pad_ring.rst
r45   e31d3d1  crash case        --       --        --       --        --     --          r16_pad_ring.rst
r46   e31d3d1  pad ring DRC      --       --        --       --        --     --          r16_pad_ring.rst
r47   444c220  whole sign-off    0.169    0.000     0.148    --        0      2,327,729   r16_pad_ring.rst
====  =======  ================  =======  ========  =======  ========  =====  ==========  =========================

From r10 on, slacks are sign-off's, with extracted parasitics; its DRC
column is the router's count. Run r17 is ``make signoff`` from a clean
checkout, and its databases equal run r16's; run r18 is the sign-off with
the release bars on run r17's database; run r19 is the stricter antenna
deck on run r17's GDS (one gate over, see the record). Run r20 is the
stricter deck, marking from 150, on run r17's GDS; runs r21 and r22 are
trials of ECO 1 on a copy of run r17's build folder (r21 the jumper on one
net with a full sign-off run, r22 the three jumpers with the project's
checks, the deck marked from 150 and from 50, and the router probe); run
r23 is ``make signoff`` from a clean checkout of 7bdb0b8 with ECO 1, and
run r24 the sign-off with the release bars on run r23's database. Run r25
is the power breakdown of release 1.1 (scripts/power_breakdown.py on run
r23's sign-off power files and final database), made before any change of
release 1.2. Run r26 is release 1.2's clock tree and timing repair on run
r23's stitched database (variants A, C and D at the clock tree stage, D
repaired; slacks from the repair log, before routing), and run r27 is
release 1.2's route stage on run r26's repaired database, outside make
(slacks after its ECO, from its own timing sessions). Run r28 is ``make
signoff`` from a clean checkout of d0f2164, stopped in the route stage's
ECO, and run r29 the route stage and the stages after it again at 7074983
in run r28's build folder, with every sign-off check but DRC. Run r30 is
``make signoff`` from a clean checkout of d79a780, the first at which it
builds and signs off release 1.2 (its databases equal run r29's), and run
r31 the sign-off with the release bars on run r30's database. Run r32 is
``make gds_1_3`` (then spelt ``make gds_1_2 BUILD_1_2=build/pearlite-1.3``)
from a clean checkout of 2d29217 into an empty build folder, which built
release 1.3's layout from the RTL, and run r33 is ``make signoff`` from a
clean checkout of 8ff1555, whose stage inputs equal 2d29217's, on run
r32's build folder: it rebuilt no stage and ran the sign-off, the final
checks and the stricter antenna deck. Run r34 is the sign-off with the
release bars on the same database. Run r35 is ECO 2 applied by make
eco2_1_3 from a working tree with the ECO files of 928045a to run r32's
final database, with the stricter deck and the kit's DRC on clips and
the frozen check; run r36 is ``make signoff`` from a clean checkout of
5fca123 on run r32's build folder, where a first start of the same
target at 928045a, stopped for the configuration's name, had built the
ECO's views; run r37 is ``make handoff_1_3`` on the ECO's database and
run r38 the sign-off with the release bars on it. Run r39 is ``make gds_1_3``
from a clean checkout of b717e61 (the mended pad ring order) into an
empty build folder; its route stage gave run r32's figures. Run r40 is
``make signoff`` at 854e32e (run r39's clone, brought to that commit) on
run r39's build folder, which applied ECO 2 and signed off release 1.4; run r41 is
``make handoff_1_3`` on the ECO's database; run r42 is ``make
pad_ring_drc_1_3`` from a fresh clone of a1de6b5 on the same folder;
run r43 is the sign-off with the release bars on the same database. Run r44 is ``make signoff`` from a fresh clone of a1de6b5 on the
same folder, which rebuilt no stage. Run r45 is ``make
check_pad_ring_crash`` (the pad ring DRC with a deck crashed once and
twice) and run r46 ``make pad_ring_drc_1_3`` at e31d3d1 on run r39's
folder; run r47 is ``make signoff`` at 444c220 on the same folder, which
rebuilt no stage. Run r32's area is the
route stage's design area after its ECO, which ECO 2 leaves unchanged. For runs r21
to r24, r35 to r38 and r40 to r47 the overflow column is empty because ECOs 1 and 2
run no router, and the DRC column is the sign-off's router_violations
figure. Runs r14 and r16
are timed in the route stage's own session for each mode and corner, which
equals sign-off where both were run. Run r12 is run r11's routed database
with the later ECO and finish stages, and run r13 is r12's with the mended
fill (record r07_second_signoff.rst).

Synthesis area is the whole netlist with the mapper's buffers, SRAMs and
pads. Placement area is the standard cells and SRAMs after buffer removal,
scan replacement and repair.
