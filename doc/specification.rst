.. ======================================================================
.. specification.rst    Implementation, floorplan and clocking of the chip
.. ======================================================================

==================================
Pearlite-L0T specification
==================================

1 Design
========

Pearlite-L0T is the Level-0 coincidence trigger of the charged hodoscope. One
chip serves the 128 slabs of one board (64 vertical and 64 horizontal, 32 in
each quadrant). It is built on IHP SG13G2 as one flat level, ``pearlite``,
whose top module holds the pad ring and ``pearlite_core``. The core runs at
118 MHz from clk_beam in beam mode and at 100 MHz from clk_local in standalone
mode. Ports, formats, registers and behaviour are defined in the Pearlite-L0T
interface, which this specification refers to by section title.

1.1 Data path
-------------

A link word is registered at the pads on rx_clk and crosses into clk_core
through a 16-word dual-clock FIFO with Gray-coded pointers. The steering unit
sends it to the quadrant named in its channel. In the quadrant, edge pairing
turns leading and trailing edges into slab hits, a hit FIFO absorbs bursts,
the slew table corrects the hit time, and the crossing match pairs vertical
with horizontal hits. Each crossing is merged into the quadrant's timestamp
ring. The coincidence unit sweeps one slot of all four rings every two cycles
at most, forms the flags and registers the primitive, which the transmit
stage sends on tx_clk.

The units of the core are listed in the next table, with the instance names
that the flow scripts query.

=============  ===============  ==================================================================
Module         Instance         Contents
=============  ===============  ==================================================================
link_receiver  u_link           rx_clk input registers, link FIFO, word and loss events
edge_steer     u_steer          quadrant decode, two transport stages
quadrant       u_quadrant_0..3  edge pairing, hit FIFO, slew correction, crossing match, ring
                                writer and reader, event pulses, one ring and one slew SRAM
coincidence    u_coincidence    slot reference, sweep, read alignment, flags, primitive register
tx_output      u_tx             primitive FIFO, transmit registers on tx_clk_div
spi_slave      u_spi            mode 0 shifter on spi_sck, request handshake to clk_core
register_file  u_registers      configuration, status, counters, slew table port, soft resets
clock_unit     u_clock_unit     glitch-free clock multiplexer, tx divider, scan clock
                                multiplexers, reset synchronizers
=============  ===============  ==================================================================

The size parameter is ``CROSS_DEPTH``, the number of crossing-match entries
per plane. It may lie between 6 and 12 and was fixed after the first
synthesis at the value that brings the logic nearest to 31,000 cells. The
logic came to about 70,000 cells at 8 and 55,300 at 6, so it is 6 in this
chip (run record r01).

2 Pipeline
==========

2.1 Cycle budget
----------------

Every core stage is timed at the slow corner (1.08 V, 125 C) in beam mode,
where the period is 8.474 ns. The setup uncertainty of 0.25 ns leaves
8.224 ns. Divided by 1.05 for the 5% late derate, this allows 7.83 ns of
path delay, of which register clock-to-output and setup take about 0.5 ns.
About 7.3 ns remain for logic, which is 10 to 12 gate levels including one
16-bit add or compare. Standalone mode has
10 ns and 0.30 ns of uncertainty, so beam mode binds for setup.

2.2 Stages
----------

The stages of one edge, from the link to the pads, are listed in the next
table. Cycles are core cycles unless a clock is named. The last column gives
the logic of the longest cycle, as planned.

=================  ========  ==========  ==================================================================
Stage              Unit      Cycles      Longest cycle
=================  ========  ==========  ==================================================================
Input register     u_link    1 rx_clk    pad to register, no logic
Link FIFO          u_link    3 to 4      Gray pointer compare, two-register pointer synchronizers, word
                                         register
Steering           u_steer   2           quadrant decode, transport toward the far tiles
Pending-edge loop  quadrant  1           32-to-1 lookup, type compare, 16-bit difference against TOT_MAX,
                                         write decision (about 5 to 6 ns)
TOT and bin        quadrant  1           16-bit subtract, shift, clamp to 15
Hit FIFO           quadrant  2 or more   push to pop, then one pop every two cycles
Slew lookup        quadrant  2           SRAM read in the first cycle of the pair, signed add in the second
Crossing match     quadrant  2           compare with the other plane's entries, then select the closest,
                                         consume it and form the mean
Ring update        quadrant  3           acceptance check and port A read, read data register, merge, write
Sweep request      hub       2           coincidence output register, quadrant input register
Ring read          both      5           section 3.5
Transmit           u_tx      FIFO and 1  primitive FIFO, register on tx_clk_div
=================  ========  ==========  ==================================================================

The pending-edge loop is the only one-cycle loop, because an edge on the
same channel in the next cycle must see the updated entry. The pair decision
needs the 16-bit difference of the two times, so the difference and its
range check sit inside the loop, and the bin is formed in the next stage.
Transport between the hub and the far tiles spends one full cycle on the
wire to each register.

3 Throughput
============

3.1 Link and pairing
--------------------

The link delivers at most 100 M words/s, and the core takes one word and
pairs one edge every cycle. In beam mode the core drains 118 M words/s, 18%
above the peak, so the link FIFO stays almost empty. A clock switch stops
clk_core for at most 3 x 8.474 ns + 3 x 10 ns = 55.4 ns, in which at most 6
words arrive at peak (5 at 80% of peak), so with the words in flight through
the pointer synchronizers about 12 of the 16 entries are in use. In
standalone mode core and link both run at 100 MHz from independent
oscillators, so a FIFO that fills at sustained peak loses words, which are
counted.

3.2 Hit FIFO depth
------------------

A slab hit consumes two edges. An edge either arrives in a window of n
cycles or is one of at most 32 edges pending at its start, so a quadrant
forms at most (n + 32) / 2 hits in n cycles. From the FIFO on, the quadrant
removes n / 2 hits in the same window, so the backlog never exceeds 16. The
bound is reached when 32 trailing edges follow 32 leading edges of the same
quadrant at one edge per cycle, which gives 32 hits in 32 cycles against 16
removed. Four more entries cover the push-to-pop latency and either phase
of the two-cycle cadence, which gives the depth of 20.

3.3 One hit every two cycles
----------------------------

From the hit FIFO on, every stage of a quadrant works on a pair of cycles.
The slew SRAM serves the hit lookup in the first cycle of each pair and the
SPI table access in the second. The crossing match compares in the first
cycle and selects and consumes in the second. Ring port A makes one
read-modify-write every two cycles. A quadrant therefore forms one crossing
every two cycles at most. The sustained workload of the testbench reports
``link_accept_pct``, which must be 100 in beam mode at link peak, and
``crossing_interval_cycles``, which must not exceed 2.0.

3.4 Ring port A cadence
-----------------------

Port A reads on even edges and writes on odd edges, as given for crossing n
in the next table.

=========  ===================================================
Edge       Action
=========  ===================================================
2n         acceptance check, port A read of the slot record
2n + 1     read data registered beside the macro pins
2n + 2     merged record registered (count, fine time, ID)
2n + 3     merged record written through port A
=========  ===================================================

Crossing n + 1 reads at edge 2n + 2, one edge before crossing n writes, so
its read data are stale when both address the same record. The ring writer
then forwards crossing n's merged record in place of the read data. Crossing
n + 2 reads at edge 2n + 4, after the write, so a forward of one entry is
enough.

Port B belongs to the sweep, which reads a slot and clears it in the next
cycle. The sweep moves at most one slot every two cycles, so the guard of 4
slots puts at least 8 cycles plus the 2-cycle request path between the check
and the port B read, while port A writes 3 edges after the check.

3.5 Ring read to primitive
--------------------------

The read of a slot takes the same number of cycles for all four rings. The
sweep address leaves the coincidence unit's output register at edge c and
reaches port B through the quadrant's input register, so the macro clocks it
in at edge c + 2. The stages from there are given in the next table.

=========  ===================================================
Edge       Stage
=========  ===================================================
0          port B clocks in the sweep address
1          read data registered beside the macro pins
2          quadrant output transport register (ring_data)
3          transport register at the coincidence unit
4          flags, count sum, earliest fine time
5          primitive register
=========  ===================================================

The path from ring read to primitive register is 5 cycles, one less than the
6 that the board's Level-0 latency allows. The two transport registers give
the wire from quadrant 0, the farthest, a full cycle each.

4 Sweep latency
===============

The sweep reads a slot L slots behind the slot reference, and a crossing is
written only while its slot is at least 4 slots ahead of the sweep. L must
therefore cover the slots by which the reference can lead a crossing's own
slot when the ring writer checks it. The terms are listed in the next table
for the reset values of TOT_MAX (1,024 LSB, 100 ns) and MATCH_WINDOW
(128 LSB, 12.5 ns). R is the readout spread of the concentrator, the most by
which a word's slot lies behind the newest slot taken before it, and is a
property of the board.

============================================================  ==========  ==========
Term                                                          Beam        Standalone
============================================================  ==========  ==========
Readout spread                                                R           R
Trailing edge after the lead (TOT_MAX, 4 slots), half the     5 slots     5 slots
match window, the slew correction and slot rounding
Link FIFO synchronizers and word register                     4 cycles    4 cycles
Link FIFO backlog                                             6 cycles    16 cycles
Steering, pairing and TOT stage                               4 cycles    4 cycles
Hit FIFO push to pop                                          2 cycles    2 cycles
Hit FIFO wait, 16 hits x 2 cycles                             32 cycles   32 cycles
Slew lookup, crossing match, acceptance check                 5 cycles    5 cycles
Processing in cycles                                          53          63
Processing in slots, at the reference's real-time rate        18          26
Acceptance guard                                              4 slots     4 slots
Least useful L                                                R + 27      R + 35
============================================================  ==========  ==========

In beam mode 53 cycles (449 ns) move the reference by 53 x 20 / 59 = 17.97
slots, rounded up to 18. In standalone mode 63 cycles move it by 63 x 2 / 5
= 25.2, rounded up to 26. The link backlog is 6 words after a clock switch
in beam mode and a full FIFO in standalone mode. The cycle counts are the
planned ones and are confirmed against the RTL. Each 256 LSB of TOT_MAX
above its reset value add one slot. At the reset value L = 40, a readout
spread of 13 slots (325 ns) is accepted in beam mode and 5 slots in
standalone mode, or 12 at cosmic rates, where the link backlog is absent
(R + 28).

The acceptance window must satisfy L + 4 <= W <= 127. The lower bound
accepts crossings up to 4 slots ahead of the reference. The upper bound
keeps W below half of the 256-slot frame, so a late crossing, whose
distance wraps to 256 minus its lateness, falls outside the window for any
lateness up to 128 slots and is counted in LATE. Software that changes both
registers raises W before L, and lowers L before W.

5 Memories
==========

Each quadrant holds one ring and one slew macro of the kit, behind the
wrappers ring_ram and slew_ram (u_core.u_quadrant_N.u_ring.u_sram and
u_core.u_quadrant_N.u_slew.u_sram). They are listed in the next table. The
read times are the slow-corner clock-to-output of the macro's Liberty view,
estimates until the extracted sign-off timing.

======  ===============================  ===============  ==========  ================================
Memory  Macro                            Size (um)        Read, slow  Use
======  ===============================  ===============  ==========  ================================
ring    RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  6.56 ns     port A ring writer, port B sweep
slew    RM_IHPSG13_1P_512x16_c2_bm_bist  236.80 x 191.34  6.25 ns     hit lookup and SPI access
======  ===============================  ===============  ==========  ================================

The eight macros cover 4 x (150,650 + 45,309) = 783,837 um2, or 0.784 mm2.
Both ports of every macro are clocked by clk_core. A_DLY and B_DLY are tied
high, the BIST inputs are tied inactive, the bit masks are all ones, and the
write data of ring port B are tied to zero because the sweep only clears.

Read data go straight into a register beside the macro pins. With the 5%
derate, 6.56 ns of ring access becomes 6.89 ns, which leaves 1.33 ns of the
8.224 ns for the wire, the register setup and the skew between the macro's
clock pin and the register. The slew macro's 6.56 ns after derate leaves
1.66 ns.

Address, data and enable inputs need 0.85 to 1.03 ns of hold at the slow
corner, and up to 1.38 ns at the largest clock slews. Each quadrant drives
44 active inputs on port A (9 address, 32 data, 3 control), 12 on port B
and 28 on the slew macro, 336 in all. Between 300 and 600 hold-delay cells
are expected on them, some of them two deep, so placement room is left
beside every pin edge. This figure is an estimate until the first full
layout pass.

6 Clocks and modes
==================

6.1 Clocks by mode
------------------

Each mode has its own SDC (sdc/beam.sdc, sdc/standalone.sdc, sdc/shift.sdc).
The clocks that each defines are given in the next table, with their
periods. A source marked stopped is defined but does not pass the clock
multiplexer.

==========  =========================================  ==============  =================  =================
SDC clock   Defined on                                 Beam            Standalone         Shift
==========  =========================================  ==============  =================  =================
clk_beam    port clk_beam                              8.474 ns        8.474 ns, stopped  8.474 ns, stopped
clk_local   port clk_local                             10 ns, stopped  10 ns              40 ns
clk_core    u_output_or/X, generated, combinational    from clk_beam   from clk_local     from clk_local
tx_clk_div  u_tx_div_buffer/X, generated, divide by 2  16.948 ns       20 ns              not defined
tx_clk      port tx_clk, generated, divide by 1        16.948 ns       20 ns              40 ns, from
            (not inverted)                                                                clk_local
rx_clk      port rx_clk                                10 ns           10 ns              not defined
spi_sck     port spi_sck                               100 ns          100 ns             not defined
==========  =========================================  ==============  =================  =================

rx_clk, clk_beam, clk_local, clk_core and spi_sck are asynchronous to each
other. Every crossing between them is bounded by set_max_delay with the hold
check removed, and no clock groups are declared. tx_clk_div and tx_clk are
synchronous to clk_core. The setup uncertainty is 0.25 ns in beam mode and
0.30 ns in standalone and shift modes, and the hold uncertainty is 0.05 ns.
scan_mode is set to 0 by case analysis in beam and standalone modes and to
1 in shift mode.

6.2 Glitch-free multiplexer
---------------------------

clk_core is the X pin of u_output_or in u_core_clock_mux. Two gating cells
feed it, u_beam_gate for clk_beam and u_local_gate for clk_local. Each
side's enable passes a two-register synchronizer on the falling edge of its
own clock, and each side turns on only after the other has turned off, so a
switch stops clk_core for at most three cycles of the old clock and three
of the new one. If the old clock has stopped, an activity detector clocked
by the new one clears the old side's enable asynchronously after 16 cycles
without an edge. CLOCK_SELECT lives in the spi_sck domain and is reset by
rst_n to clk_local.

The scan clock select of clk_core is folded into this multiplexer. scan_mode
forces the local enable on and the beam enable off, through logic on the
enable side only, so one gating stage stands at the clk_core root in every
mode. The force acts ahead of the enable registers, which are kept out of
the scan chains, so the gating inputs remain register outputs under case
analysis in shift mode too.

No case analysis is put on the enable registers. Both clocks reach the
gating cells in every mode, so the clock-gating checks on u_beam_gate and
u_local_gate are timed in all three modes at both corners. The clock that a
mode does not select is stopped at the multiplexer output with
set_sense -stop_propagation, so only one clock reaches clk_core. This
matters because the clock pads fall slowly (0.68 to 1.4 ns, against 0.13 to
0.37 ns rising), which shortens the low phase in which a falling-edge enable
must settle.

The multiplexer's own registers (the enable synchronizers, the activity
detectors and the reset synchronizers of each side) are clocked from the
clock pads ahead of the gating cells, because they cannot hang on the tree
that they gate. They are therefore clocked about 1.3 ns before the
registers behind the clk_core tree. In shift mode their only port path is
scan_en into the scan enable of those that are on a chain, with about
24 ns of setup slack, and the sign-off configuration lists them as
registers clocked apart for pin timing.

6.3 Transmit clock
------------------

A register toggled by clk_core, cleared to 0 by the core reset, divides it
by 2. Its output passes the buffer u_tx_div_buffer, where tx_clk_div is
defined, and the scan clock multiplexer u_tx_scan_mux into the transmit
tree. At the tree root the buffer u_tx_clock_buffer drives the tx_clk pad,
so tx_clk follows tx_clk_div and is held low during the core reset. The
transmit registers change their outputs after a rising edge, and the board
samples them at the next rising edge of tx_clk.

The output delay is 45% of the tx_clk period for setup (7.627 ns in beam
mode, 9.0 ns in standalone mode) and 0.8 ns for hold. The output pad takes
about 4 ns into 10 pF at the slow corner (estimate), and the 5% derate,
applied late to the data pad and early to the clock pad, costs about
0.4 ns of the budget.

6.4 Scan shift
--------------

In shift mode every register is clocked from the clk_local pad at 25 MHz.
clk_core is generated from clk_local through the local side of the
multiplexer, and the other trees receive clk_local through u_rx_scan_mux,
u_spi_scan_mux and u_tx_scan_mux. All register clocks are therefore timed as
one synchronous family, and a chain that passes between trees is a
same-clock path through its lockup latch. scan_en is left free, so shift and
capture transitions are both timed. The receive, transmit and SPI interfaces
are not timed in shift mode.

6.5 Clock tree budget
---------------------

The clk_core insertion delay must not exceed 3.5 ns from either clock pad in
either functional mode, and its skew must not exceed 0.6 ns. Because the
limit holds with the 5% late derate, the tree is built to 3.5 / 1.05 =
3.33 ns before derate. The budget is split as given in the next table.

====================================================================================  =======
Segment                                                                               Budget
====================================================================================  =======
Clock pad cell and route to the multiplexer                                           0.8 ns
Multiplexer, gating cell and output OR                                                0.4 ns
Trunk, about 2 mm to the far corner of the L on Metal4 and Metal5 with large buffers  0.9 ns
Branches, including one clock gate                                                    1.0 ns
Total                                                                                 3.1 ns
Margin against 3.33 ns                                                                0.23 ns
====================================================================================  =======

The trunk came out longer than its budget, and the branches shorter. The
segments of the latest path of release 1.2's tree after timing repair,
with placement parasitics and divided by 1.05 to set them against the
budget, are given in the next table (run r26).

====================================================================  =======  ========
Segment                                                               Budget   Measured
====================================================================  =======  ========
Clock pad, route, multiplexer, gating cell and output OR              1.2 ns   0.755 ns
Trunk, root buffer and 11 sg13g2_buf_16 stages to the tile            0.9 ns   1.887 ns
Tile, branch, clock gate and gated leaf buffer                        1.0 ns   0.658 ns
Total                                                                 3.1 ns   3.300 ns
Margin against 3.33 ns                                                0.23 ns  0.03 ns
====================================================================  =======  ========

Release 1.1's latest path came to 3.19 ns at the same stage, and its routed
insertion (3.132 ns with derate, run r23) lay 0.22 ns under the estimate.
If the routed insertion of release 1.2 came out at 3.45 ns or more, the
lever would be the trunk's repeater spacing, which moves every sink alike
and leaves the skew and the clock gates' enable checks as they are. It
came out at 3.234 ns, with skew 0.517 ns (final check of run r30, release
1.2), so the trunk was left as it is.

The clock pads take the south-edge slots nearest the elbow of the L to keep
the first segment short. The rx_clk tree serves only the link receiver and
the spi_sck tree only the SPI slave. The receive bus has a minimum input
delay of 1.0 ns, so the rx_clk insertion after its pad cell must stay below
about 0.9 ns for hold, with data and clock pads matched.

6.6 Clock gates and the clk_core tree
-------------------------------------

The clk_core tree is built by rule. A trunk of sg13g2_buf_16 runs from the
root buffer beside the multiplexer to the notch corner, and each of the three
squares of the L is split into quarters three times, so that every tile
centre (about 140 um across) lies at the same wire length from the corner.
A tile buffer drives branch buffers (sg13g2_buf_8), and each branch buffer
drives up to eight units. A unit is a leaf buffer (sg13g2_buf_4) with up to
eight free-running registers within 120 um, an SRAM's clock buffer, or a
clock gate.

Synthesis gives each pending-edge entry, crossing-match entry and hit FIFO
entry one clock gate (sg13g2_slgcp_1, the kit's only size), 256 gates for
7,440 registers (20 to 35 each). Placement spreads an entry's registers
over about 630 um (width plus height, mean) among the bits of the other
entries, because each bit is read across all entries. The gates are enabled
in 0.15% of the workload's cycles on average (1.06% at most), so the power
of a gated branch lies almost wholly in the part of it that runs every
cycle.

In release 1.1 each gate was cloned for every group of at most three of its
registers within 80 um, because the gate cell reached the clock-pin slew
limit of 150 ps with five. That made 5,132 gate cells, each a unit on the
free-running tree, and 824 branch buffers to drive them with the leaf
buffers. The gate cells drew 9.1 mW and the branch buffers 14.4 mW of the
clock network's 42.0 mW (run r25).

Release 1.2 puts a gated leaf buffer between the gate and its registers.
Each gate is cloned once for each cluster of at most 16 of its registers
within 200 um (width plus height), and each clone drives one gated leaf
buffer (sg13g2_buf_4) for each eight registers of its cluster, standing
beside it. The gate cell therefore drives one or two buffer inputs a few
micrometres away, and the wire to the registers hangs on the gated net,
which switches only while the enable is true. The span sets the clone
count. Of the 2,240 gate cells of the trial tree, 2,217 drive one gated
leaf buffer, and 1,744 serve three registers or fewer (run r26). The changes and the saving expected of each, judged at the
clock tree stage with placement parasitics and the workload's activity
(run r26), are given in the next table.

===========================================  ===========  ===========  ================
Change                                       Release 1.1  Release 1.2  Expected saving
===========================================  ===========  ===========  ================
Gate cells on the free-running tree          5,132        2,240        5.1 mW
Branch buffers                               824          449          6.6 mW
Tile buffers                                 190          153          1.0 mW
Gated leaf buffers (switch while enabled)    0            2,263        under 0.1 mW
clk_core tree at the clock tree stage        42.2 mW      29.0 mW      13.2 mW
===========================================  ===========  ===========  ================

The gated registers gain the leaf buffer's delay and lose the weak gate's
wire, so they are clocked about 0.12 ns later than in release 1.1 at the
slow corner. With placement parasitics, the skew rises from 0.358 to
0.471 ns and the insertion from 3.370 to 3.483 ns (run r26). Release 1.1's
routed insertion lay 0.24 ns under its estimate. A clone's enable is the
original gate's, so a pending-edge entry's enable drives 12 to 15 gate
cells instead of about 26, and the repair after the tree found 131 fanout
violations against 256. The worst enable check at a gate cell stays at
about +0.31 ns after repair (beam, slow), the chip's worst setup path. In shift mode scan_en holds every gate open, as before, and the gated
leaf buffers are plain buffers on the gated nets.

Other candidates were judged against the breakdown and not taken. The trunk
and its nodes draw 3.0 mW and the tile buffers 5.3 mW, and smaller or fewer
stages would lengthen an insertion that is already near its limit. The
free-running leaf buffers (7.1 mW) stay sg13g2_buf_4. With sg13g2_buf_2
their clock pins would reach 115.6 ps at the typical corner (68.7 ps now,
limit 150 ps) and save about 1.1 mW, but the registers that launch the clock
gates' enables would be clocked later, and the worst enable check would lose
55 ps (run r26, trial in memory). Repair and hold buffers are part of the
combinational group (3.8 mW in all).

7 Resets
========

The resets and their minimum lengths are given in the next table.

==============  ==============================================================  ==================================
Reset           Clears                                                          Minimum length
==============  ==============================================================  ==================================
rst_n           every register and counter, the clock select, every             200 ns
                synchronizer
SPI framing     SPI shifter, while spi_cs_n is high                             interface, section SPI transaction
Link reset      rx_clk side of the link receiver and the link FIFO              16 core cycles
Pipeline reset  pairing, hit FIFOs, match, slot reference, sweep, then the      16 core cycles, then 512 cycles
                rings
Counter clear   every counter                                                   1 core cycle
==============  ==============================================================  ==================================

7.1 Chip reset
--------------

rst_n is asserted asynchronously and released synchronously by a
reset_synchronizer in every free-running domain (clk_core, rx_clk and both
sides of the clock multiplexer), so every register clears within the reset
tree delay. The length of 200 ns is set by the slowest state that the reset
must bring to rest, a pending switch away from a stopped clk_beam. There the
activity detector needs 16 clk_local cycles (160 ns) and the local enable
two falling edges (20 ns). The 200 ns are also at least 20 cycles of every
free-running clock. After release the core clears the rings in 512 cycles,
5.12 us on clk_local.

spi_sck runs only inside a transaction, so the SPI shifter has no
synchronizer on spi_sck. It is cleared asynchronously while rst_n is low or
spi_cs_n is high and starts at the falling edge of spi_cs_n. The clk_core
domain leaves reset at most about 60 ns after rst_n rises, because the local
side's reset synchronizer needs two rising edges of clk_local, the local
enable two falling edges, and the core's reset synchronizer two clk_core
edges, 10 ns each. The least time of 100 ns from rst_n rising to spi_cs_n
falling covers this, so the shifter, the clock select and the clk_core side
of the request handshake are all out of reset when a transaction starts.

7.2 Soft resets
---------------

A soft reset starts once the write has passed the SPI handshake into
clk_core and the register decode, within 8 core cycles. The link reset is
held for 16 core cycles (135.6 ns in beam mode, 160 ns in standalone mode),
which is at least 13 rx_clk cycles. This covers the rx side's reset
synchronizer and the pointer synchronizers on both sides of the FIFO. It is
released in rx_clk.

The pipeline reset is a synchronous clear held for 16 cycles. The longest
path that it does not clear directly is the ring read, 2 cycles of request
and 5 of read, so every item in flight has left or been cleared before the
clear ends. A new initialization pass then clears the rings in 512 cycles
(4.34 us in beam mode). Configuration, counters and slew tables are kept.

No port accepts a transfer while the logic behind it is in reset.

8 Floorplan
===========

8.1 Die and pad ring
--------------------

The die is pad-limited at 3,200 x 3,200 um. The pad row starts 140 um
inside the die edge (70 um of bond pad and 70 um of seal-ring offset), and
the corner cells are 180 um square, so a side holds (3,200 - 2 x 320) / 80 =
32 slots of 80 um, 128 in all. The pad cells are 180 um deep, which leaves
2,560 um square inside the ring.

8.2 Pin zones
-------------

The pads are grouped in the zones given in the next table. The transmit
zone uses all of its 32 slots, and the free slots of the other zones hold
I/O filler.

========================================  =====  ==============================================================
Zone                                      Slots  Pads
========================================  =====  ==============================================================
West edge and the north edge west of the  48     rx_clk, rx_valid, rx_data[23:0], scan_in[3:0], scan_out[3:0],
notch                                            3 VDD/VSS pairs, 2 IOVDD/IOVSS pairs
East edge below the notch and the south   32     tx_clk (in the middle of the bus), tx_valid, tx_data[23:0], 1
edge's east half                                 VDD/VSS pair, 2 IOVDD/IOVSS pairs
South edge's west half                    16     clk_beam, clk_local, rst_n, spi_sck, spi_cs_n, spi_mosi,
                                                 spi_miso, scan_en, scan_mode, 1 VDD/VSS pair, 1 IOVDD/IOVSS
                                                 pair
North edge east of the notch and the      32     reserved for the monitor, I/O filler only
east edge above it
========================================  =====  ==============================================================

The receive pads are packed around the northwest die corner and the
transmit pads around the southeast corner, so each bus forms one short
group. The pin order is a committed file that lists every slot.

The kit's IOVdd pad cell has contacts at its right-hand edge (its own +x
side, which faces the next slot up on every edge of this ring) that are
closer than Cnt.b (0.18 um) to the contacts at the left-hand edge of an
abutting IOVss, In, Vdd or Vss pad. An output pad or I/O filler on that
side breaks no rule. In each IOVDD/IOVSS pair the IOVSS pad therefore
takes the lower slot and the IOVDD pad the upper one, with an output pad
or filler above it. On the west edge the slot above iovdd_1 is free
(filler) and iovss_1 stands in slot 15, because the receive bus left no
other free slot there. The kit's decks are run on the assembled ring
(make check_pad_ring) and on the pad ring of the final GDS, since the
sign-off DRC treats the kit's I/O cells as black boxes.

8.3 Core shape and size
-----------------------

The core is an L. Its bounding box is a square of side S, centred in the
pad ring, and the northeast quarter of the box is a placement, routing and
power-grid blockage on every layer for the dose and temperature monitor.
Utilization U is the synthesized cell area, with every register counted at
its scan cell's area, plus the macro area, over the area of the L.

.. math::

   U = \frac{A_{cells} + A_{macros}}{\tfrac{3}{4} S^2}
   \qquad
   S = \sqrt{\frac{4 (A_{cells} + A_{macros})}{3 U}}

The plan took 0.83 mm2 of cells, which gave S of about 2,050 um. The
first synthesis at CROSS_DEPTH 6 (run r01) gave 1.268 mm2 of cells with
scan and 0.784 mm2 of macros, so at U = 52% S is 2,293.5 um. The outline
was fixed at that value at RTL freeze: a bounding box of 2,293.44 x
2,290.68 um once rounded to the placement grid (5.25 mm2, against the
limit of 5.26 mm2), an L of 3.94 mm2, and a die of 3,200 x 3,200 um
(10.24 mm2). Later netlists report their utilization against this
outline. The box leaves (2,560 - 2,293) / 2 = 133 um on each side for
the core ring and the pad connections.

8.4 Macros
----------

Every SRAM has its signal pins on one long edge on Metal2 and its supply
pins as upright Metal4 stripes. Only a horizontal Metal5 strap can cross
these stripes, so every SRAM is placed unrotated (R0 or MX), and the rings
stand along horizontal core edges with their pins toward their tiles. The
placements are given in the next table.

=========  =================================  ===========  ================
Macro      Position                           Orientation  Pins face
=========  =================================  ===========  ================
ring 0     north edge of the west arm         R0           south
ring 1     south edge, west half              MX           north
ring 2     south edge, east half              MX           north
ring 3     under the south side of the notch  R0           south
slew 0..3  beside its ring or in its tile     R0 or MX     the tile's logic
=========  =================================  ===========  ================

Every SRAM keeps a 40 um halo, which also gives the hold-delay cells room
beside the pin edges. Under the notch, ring 3 and slew 3 with a halo on
their inner sides need 40 + 685.49 + 40 + 236.80 = 1,002 um of the
1,025 um (S / 2), so slew 3 stands against the east core edge. Macros cover
about 25% of the L.

8.5 Units
---------

The layout follows the data flow, as sketched below.

::

   +--------------------------+
   | LINK   [ ring 0  R0 ]    |         notch
   | quadrant 0  [slew 0]     |       (monitor)
   | quadrant 1  [slew 1]     |
   |                          +-------------------------+
   |             HUB          [ ring 3  R0 ] [slew 3]   |
   |                          quadrant 3                |
   |                [slew 2]  quadrant 2           OUT  |
   | [ ring 1  MX ]           [ ring 2  MX ]            |
   +----------------------------------------------------+

The link receiver sits at the northwest corner beside the receive pads, and
the transmit stage at the southeast corner beside the transmit pads. The hub
(coincidence unit, register file, SPI slave and clock unit) sits in the
elbow of the L, near the mean of the four rings' pin edges and near the
clock pads. Ring 0 is farthest from the hub, about 1.3 mm, which the two
transport registers of the read path absorb.

9 Power grid
============

A ring on TopMetal1 and TopMetal2 follows the outline of the L. TopMetal1
straps (vertical) and TopMetal2 straps (horizontal) cover the core, Metal1
followpins feed the rows, and horizontal Metal5 straps cross the SRAMs'
upright Metal4 supply pins. The grid is fed only from the five VDD/VSS pad
pairs and never enters the notch. Where a TopMetal2 line wider than 5 um
runs beside another for more than 50 um, the two keep at least 5 um apart,
in the ring and the straps alike. The static IR drop must not exceed 3% on
each rail, 36 mV of the 1.2 V typical supply at which it is judged.

10 Layers
=========

Signals and clocks route on Metal1 to Metal5, and Metal5 also carries the
grid straps over the SRAMs. TopMetal1 and TopMetal2 carry only the grid and
the pad connections.

11 Test
=======

Scan is full, with four chains of about 3,150 registers (12,600 / 4). They
are stitched by location and ordered by clock tree, with a lockup latch
wherever a chain passes from one tree to another, and no chain ends on the
first stage of a synchronizer. Clock gates are the latch-based cell behind
clock_gate, with its test enable driven by scan_en. The scan clock selects
are those of sections 6.2 and 6.4, and scan_mode bypasses the reset
synchronizers. The SRAMs are not scanned, and their wrappers hold both
enables off while scan_en is high. One chain load takes 3,150 x 40 ns =
126 us.

12 Budgets
==========

12.1 Sizes and margins
----------------------

The planned sizes and margins are given in the next table. All are
estimates until the first synthesis. The column Measured is taken from the
run records r01 and r07 (synthesis at CROSS_DEPTH 6, and the clock tree with
placement parasitics, derate included in the insertion). A dash marks a
figure not measured yet.

==================================  ==========================================  ========
Item                                Estimate                                    Measured
==================================  ==========================================  ========
Logic cells at CROSS_DEPTH 8        32,600 (quadrants 4 x 6,900, top 5,000)     69,755
Logic cells at CROSS_DEPTH 6        31,000, corrected to 55,300 (section 12.2)  55,300
Registers                           about 8,900                                 12,563
Cell area with scan                 about 0.83 mm2                              1.18 mm2
Macro area                          0.784 mm2                                   0.784 mm2
Core (L) at 52% utilization         about 3.15 mm2, S about 2,050 um            3.78 mm2
Die                                 3,200 x 3,200 um                            --
Pending-edge loop                   5 to 6 ns of 7.3 ns                         --
Ring read to register               1.33 ns left after 6.89 ns                  --
Slew read to register               1.66 ns left after 6.56 ns                  --
clk_core insertion, either pad      3.1 ns of 3.33 ns                           3.39 ns
clk_core skew                       at most 0.6 ns                              0.435 ns
Transmit data to clock at the pads  0.60 ns, less about 0.4 ns of pad derate    --
Receive setup slack                 about 5 ns                                  --
SRAM hold-delay cells               300 to 600                                  --
Static IR drop per rail             at most 36 mV                               --
==================================  ==========================================  ========

12.2 Logic size
---------------

The requirements planned about 31,000 logic cells, and the estimate of
section 12.1 gave 6,900 to each quadrant and 5,000 to the rest of the core.
The first synthesis came to 69,755 logic cells at CROSS_DEPTH 8 and 55,300
at 6 (run r01). The planned size is therefore corrected to 55,300 logic
cells at CROSS_DEPTH 6, the value built into the chip and the netlist from
which the core outline of section 8.3 was sized.

The share of each unit was measured by the unit size synthesis of
26 December 2026 (``scripts/unit_size.tcl``, counted by
``scripts/unit_size.py``). It runs the flow's synthesis steps, ABC script
and dont_use list on the RTL at CROSS_DEPTH 6, but keeps every module,
maps to the typical library and leaves the SRAMs and pads as black boxes.
Logic cells are counted as the sign-off counts them, which takes every
standard cell, registers and clock gates included, and leaves out buffers,
delay cells and tie cells. The counts by instance are given in the next
table. A dash marks a unit that the plan did not size on its own.

===========================  ===================  ========  ===========  =========
Unit                         Instance             Planned   Logic cells  Registers
===========================  ===================  ========  ===========  =========
Crossing match               u_crossing_match     --        5,617        546
Edge pairing                 u_pairing            --        4,397        1,340
Hit FIFO                     u_hit_fifo           --        1,527        516
Ring writer                  u_ring_writer        --        550          132
Slew correction              u_slew_correction    --        330          124
Ring reader                  u_ring_reader        --        78           75
SRAM wrappers and glue       u_ring, u_slew       --        11           1
One quadrant                 u_quadrant_0..3      6,900     12,510       2,734
Four quadrants                                    27,600    50,040       10,936
Register file                u_registers          --        4,280        713
Link receiver                u_link               --        2,852        552
Coincidence                  u_coincidence        --        1,647        237
Transmit                     u_tx                 --        673          125
Steering                     u_steer              --        303          184
SPI slave                    u_spi                --        288          76
Clock unit                   u_clock_unit         --        123          37
Rest of the core                                  5,000     10,166       1,924
Core                         u_core               32,600    60,206       12,860
===========================  ===================  ========  ===========  =========

The crossing match is the largest unit, 45% of a quadrant and 37% of the
core, because a hit is compared with every stored hit of the other plane in
one cycle and the closest partner is chosen in the next. In the first cycle
each entry of the other plane gives a 16-bit distance from two 17-bit
differences, and each entry of the hit's own plane gives an age for the
expiry test. In the second cycle the closest entry inside the match window
is found by comparing the distances of every pair of entries in parallel,
one 16-bit comparison per pair and CROSS_DEPTH (CROSS_DEPTH - 1) / 2 in all
(15 at depth 6, 28 at 8, 66 at 12). The per-entry logic grows with the depth
and the pair comparisons with its square. Synthesized alone by the same
script, the crossing match takes 5,287 cells at depth 6, 7,482 at 8 and
between 12,216 and 12,314 at 12 (three runs), so a step of CROSS_DEPTH costs
about 1,100 cells between 6 and 8 and about 1,190 between 8 and 12. The
figure at depth 6 lies 6% below the table's. ABC results for this unit moved
by up to 7% between runs that differed only in net naming and module
boundaries, so the figures by unit are good to a few percent.

The table adds up to 60,206 cells, 10% more than the flat netlist of the
flow (54,616 logic cells in run r12, counted the same way). With every
module kept, ABC optimizes each unit alone, and constants and unread outputs
are not propagated across unit boundaries, so 242 registers and their logic
that the flat netlist removes remain (12,860 against 12,618). The same
script run flat (``UNIT_SIZE_FLAT=1``) gives 54,615 cells, so mapping to the
typical library rather than the flow's slow one accounts for almost none of
the difference. Buffers are left out of both counts (3,558 here against
57,992 buffer and delay cells in the flow's netlist), and scan replacement
swaps each register for its scan twin one for one after synthesis, so it
changes neither count. The table therefore gives each unit's share, and the
flat figure the size of the chip.

13 Power
========

13.1 Workload power
-------------------

Power is judged on the testbench's workload at the typical corner (1.2 V,
25 C) in beam mode, with the activity of a simulation of the final netlist.
The goal is at most 83.0 mW, 10% under release 1.1's 92.2 mW. The power of
release 1.1 by group (run r25) and the budget of release 1.2 (run r26, clock
tree stage) are given in the next table.

==============  ===========  ===========
Group           Release 1.1  Release 1.2
==============  ===========  ===========
Clock network   42.0 mW      29.0 mW
Registers       26.0 mW      26.0 mW
Logic           3.8 mW       3.9 mW
SRAMs           8.1 mW       8.1 mW
Pads            12.4 mW      12.4 mW
Total           92.2 mW      79.3 mW
==============  ===========  ===========

The sign-off power check of release 1.2's routed layout gave 78.98 mW,
with the clock network at 28.74 mW (run r30, make signoff from a clean
checkout), and that of release 1.3, built by the same flow and finished
by ECO 2, 78.50 mW with the clock network at 28.75 mW (run r36; run r33
gave the same on the layout before the ECO).

The registers' share is set by the 4,590 free-running registers of clk_core
(22.0 mW). The breakdown lists 102 register banks on free-running clocks
whose outputs change in under 2% of cycles, worth an estimated 8.3 mW if
each were behind a clock gate. The largest are the link FIFO storage
(384 registers on rx_clk, 1.3 mW), the ring writers' capture registers
(0.5 mW) and the transmit FIFO storage (0.4 mW). Gating them needs load
enables in the RTL and is left to a later release.

13.2 Antennas at SRAM inputs
----------------------------

An SRAM input pin carries the SRAM's own Metal2, which the LEF gives as
ANTENNAMAXAREACAR (up to 67 of the rule's 200) and the router's antenna
check does not add. In release 1.2 the route stage scales the gate area
of each SRAM input by (200 - ratio) / 200 while it checks and repairs
antennas, so that a net into an SRAM is held to what the SRAM leaves of the
rule, and puts the LEF's figures back before each database is written. The
stricter antenna deck must find no gate over 200 in the GDS. The router's
ratios read lower than that deck's, so a gate that the route passes can
still be over 200 there; such a net is redrawn on the final database, with
its long run joining the gate only on a higher metal together with the
driver (ECO 2 of release 1.3 for one scan-enable net; integration notes,
section 8.7).
