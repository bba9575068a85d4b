.. ======================================================================
.. design_review.rst    Review findings against the plan and their cover
.. ======================================================================

==============================
Pearlite-L0T design review
==============================

1 Scope
=======

The implementation plan was reviewed against the requirements before design
work, by working concrete cases through it. A second review of the plan
added four cases (S1 to S4). Each finding that held is listed below with its
failing case, its severity, the fix taken into the specification, and the
bench run or flow run that covers it. Bench runs are named by their plusargs
(the Pearlite-L0T verification plan, section Runs); flow runs by their
name in runs/runs.rst. A cover marked open has not yet been run on the
final layout, and the README lists it. Covers that name run r17 (release 1.0)
were run again on release 1.1's layout, ECO 1 included, in run r23, with
the same figures.

2 Findings
==========

The findings and their cover are given in the next table.

=====  =========  ===============================  ===============================  ==============================
Item   Severity   Failing case                     Fix                              Cover
=====  =========  ===============================  ===============================  ==============================
R1     serious    A quiet link leaves the sweep    The sweep follows a slot         Bench runs workload (15 us gap
                  L slots behind the last word,    reference that runs in real      in the spill) and standalone
                  so the last primitives wait      time on clk_core and is pulled   (cosmic events in slot 100,
                  for the next word and later      forward by link words.           then slot 80 of the next
                  crossings merge into stale                                        frame); every primitive has a
                  slots.                                                            deadline.
R2     serious    A crossing a few slots late      Accept only 4 <= d <= W with     Bench run window: d = 252,
                  reads as far ahead and is        W <= 127, epoch from the         255, 3, 4, W and W + 1 across
                  written one frame on.            carry; drop and count the rest.  the frame wrap, with LATE_Q1.
R3     serious    Two crossings into one slot      Port A reads on even edges and   Bench run datapath (two and
                  two cycles apart read a stale    writes on odd edges, with a      three crossings back to back
                  record.                          one-entry forward.               into one slot).
R4     serious    An sck-clocked reset             No sck reset synchronizer; the   Bench runs clockstop and
                  synchronizer loses the first     shifter is cleared while rst_n   resets (write and read in the
                  two bits of the first SPI        is low or spi_cs_n high; least   first transaction 100 ns after
                  transaction after a reset.       time rst_n to spi_cs_n 100 ns.   rst_n rises).
R5     serious    Case analysis on the mux         No case analysis on the          Sign-off timing of run r17,
                  enables removes the gating       enables; the idle source is      gated-clock group: both gates
                  checks.                          stopped at the mux output; the   are checked in every mode at
                                                   scan select acts ahead of the    slow, typical and fast. Worst
                                                   enable registers, so the checks  setup +1.854 ns (beam gate,
                                                   stand in shift mode too.         slow), worst hold +0.467 ns
                                                                                    (beam gate, fast).
R6     serious    A scan mux at the clk_core       Scan select folded into the      Own skew and insertion
                  root and the late derate put     glitch-free mux; budget 3.33 ns  measurement from both pads in
                  insertion near 3.8 ns.           before derate; a rule-built      beam and standalone on the
                                                   trunk with clock gates cloned    routed layout of run r17
                                                   among their registers.           (extracted, maximum and
                                                                                    minimum RC): insertion 3.132
                                                                                    ns slow and 1.345 ns fast,
                                                                                    skew 0.379 and 0.167 ns.
R7     serious    Rotated rings face the notch     Every SRAM unrotated (R0 or      CI floorplan check (macro
                  and their upright Metal4         MX), rings along horizontal      orientation and pin edge,
                  supplies cannot meet Metal5      core edges, Metal5 straps        8 SRAMs, 0 faults); sign-off
                  straps.                          across them.                     macros (11 of 11) and grid
                                                                                    (11 of 11) in run r17.
R8     minor      A 16-entry hit FIFO overflows    20 entries.                      Bench run standalone (32
                  on 32 leading then 32 trailing                                    leading then 32 trailing edges
                  edges.                                                            on both phases).
R9     minor      A negative TOT pairs into the    Pair only when 0 < trail - lead  Bench run datapath (L1 100,
                  largest slew bin.                <= TOT_MAX; else keep the later  L2 300, T1 130, T2 330 and its
                                                   edge.                            mirror).
R10    minor      A switch away from a stopped     An activity detector on the new  Bench run clockstop.
                  clock never completes.           source clears the old enable
                                                   after 16 cycles.
R11    minor      SRAM input hold is 0.85 to       Plan 300 to 600 hold-delay       make check_sram_hold on the
                  1.38 ns at slow.                 cells, room at the pin edges.    final layout of run r17: 887
                                                                                    hold buffers and 3 ECO delay
                                                                                    cells at SRAM inputs, worst
                                                                                    SRAM input hold +0.051 ns at
                                                                                    fast (every mode); sign-off
                                                                                    hold met in run r17.
R12    minor      Pad slot count and receive       32 slots per side; the receive   CI floorplan check (pin
                  zone wording.                    zone takes the whole west edge   sides).
                                                   and the north edge's west half.
S1     serious    After a reset the reference      The first word after a reset     Bench runs standalone (first
                  restarts at slot 0 and a beam    loads the reference; four        words in slot 200 after a
                  run whose words carry slot 200   consecutive far words realign    pipeline reset) and datapath
                  never locks; one corrupted word  it in either mode; a reference   (realignment after four far
                  pulls it ahead for good.         ahead of every word moves back.  words, not after three).
S2     serious    A fast local oscillator moves    Every 16 slots the reference     Bench runs standalone
                  the reference ahead of the       moves back to one slot after     (clk_local 1% fast for 60 us,
                  words, and the slowest           the newest word when it leads    no LATE count) and pairing
                  crossings are dropped.           by 2 slots or more.              (move-back probe).
S3     serious    Asynchronous exceptions          In shift mode clk_local and      Sign-off timing of run r17 in
                  between clk_local and clk_core   clk_core are one synchronous     shift mode: hold met at slow
                  in shift mode hide capture       family with no exception         (+0.163 ns), typical (+0.097)
                  hold failures between trees.     between them.                    and fast (+0.042); shift-mode
                                                                                    hold repair in the clock tree
                                                                                    stage.
S4     serious    The one-cycle pairing loop       The incoming edge's acceptance   Bench run datapath (trailing
                  needs the time compare, or a     bounds are computed one stage    500, leading 900, trailing
                  later edge on the same channel   ahead and compared in parallel   950 pairs with width 50);
                  is lost.                         in the loop.                     placed timing of the loop.
E1     serious    On release 1.0's layout a long   ECO 1 on release 1.0's final     make signoff of run r23: the
                  Metal3 run reaches quadrant 0's  database: a Metal4 jumper at     stricter deck on the ECO's GDS
                  ring SRAM input A_ADDR[5]        the SRAM end of each SRAM input  finds no gate over 200, and
                  before its driver's diffusion    net over 180 by the stricter     the three inputs fall to 69.5,
                  does; the stricter antenna deck  deck (A_ADDR[5] and A_ADDR[6]    75.2 and 65.2 (run r22, marked
                  gives a cumulative ratio of      of quadrant 0's ring SRAM,       from 50); sign-off of the ECO
                  241.3 against the rule's 200     A_ADDR[7] of quadrant 2's slew   (frozen against release 1.0,
                  (run r19); A_ADDR[6] (188.6)     SRAM), so that the long Metal3   3 nets redrawn), kit DRC and
                  and quadrant 2's slew SRAM       joins the gate only on Metal4,   LVS in run r23.
                  A_ADDR[7] (188.0) are close      with the driver (metal-only).
                  (run r20).
P1     minor      Release 1.2's gated registers    Gated leaf buffers beside the    Final check on run r30's
                  gain a leaf stage; insertion     clone; the trunk's repeater      routed layout (both pads, both
                  3.465 ns of 3.5 and skew 0.471   spacing is the lever if the      modes): insertion 3.234 ns
                  ns at placement (run r26).       routed insertion reached 3.45    slow, 1.386 ns fast; skew
                                                   ns (specification 6.5).          0.517 and 0.206 ns.
P2     minor      The budget table of 6.5 no       Table of measured segments       Review of the specification;
                  longer describes the tree: the   added to 6.5 (margin 0.03 ns at  routed insertion as item P1.
                  trunk takes 1.89 ns of 0.9, and  placement).
                  the margin is 0.03 ns.
P3     minor      The gate clones' enable checks   Text corrected in 6.6 (12 to 15  Sign-off slack of run r30,
                  are the worst setup paths;       gate cells per pending-edge      beam, slow: +0.194 ns (a
                  pending-edge enables still       enable).                         pending-edge enable at a
                  drive 12 to 15 clones.                                            clone).
P4     minor      The multiplexer's gating checks  None needed (root cells and      Sign-off gated-clock checks of
                  could move with the tree.        root buffer unchanged; checks    run r30, every mode at slow
                                                   within 2 ps at placement, run    and fast: setup +1.851 ns,
                                                   r26).                            hold +0.458 ns at worst.
P5     minor      Scan shift must reach every      Clones share GATE, SCE and CLK   make check_scan_shift on run
                  gated register through the       with the original; gated leaf    r26's repaired database and on
                  clones and gated leaves.         buffers are plain buffers.       run r30's final database: 4
                                                                                    chains pass.
P6     minor      Gated registers clocked later    Hold repair in the clock tree    Sign-off hold of run r30 at
                  cost standalone and beam hold    stage (126 more hold cells at    fast: beam and standalone
                  at fast.                         placement, none on a setup-      +0.053 ns, shift +0.017 ns;
                                                   critical path).                  make check_sram_hold +0.053
                                                                                    ns.
P7     minor      The reason given for keeping     Sentence corrected in 6.6:       Review of the specification.
                  sg13g2_buf_4 leaves was the      sg13g2_buf_2 leaves would cost
                  slew of a transmit register.     55 ps of the worst enable
                                                   check.
P8     minor      The cluster text of 6.6          Measured distribution given in   Review of the specification.
                  described clones with two        6.6 (2,217 of 2,240 drive one
                  leaves; the span sets the        leaf).
                  count.
P9     minor      Clock-pin slew and fanout of     None needed (88.1 ps worst at    Sign-off clocks (30 of 30) and
                  the new tree.                    typical at placement, fanout at  electrical (28 of 28) items of
                                                   most 8).                         run r30 pass.
=====  =========  ===============================  ===============================  ==============================

Item E1 is not a finding of the plan reviews: the project's own stricter
antenna check found it on the released layout, and it is listed here with
the same columns.

Items P1 to P9 are the findings of a review of release 1.2's change to the
clk_core tree (specification 6.6), made on the trial tree after timing
repair with placement parasitics (run r26) before the routed run. Each
worked a case through the plan: skew and insertion, the multiplexer's
gating checks, scan shift, hold at fast, the gate clones' enable timing,
and the specification's text. The plan held in every case; the findings
corrected the specification and name the thin margins. Their covers name
run r30, make signoff from a clean checkout of commit d79a780 (release
1.2), whose databases equal those of run r29, on which the figures were
first read.
