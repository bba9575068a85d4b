.. ======================================================================
.. verification.rst    Testbench, reference model and bench runs
.. ======================================================================

==============================
Pearlite-L0T verification
==============================

1 Testbench
===========

The top-level testbench (``tb/pearlite_tb.sv``) drives the chip ``pearlite``
through its ports only. It is written from the interface specification, and
its expected results come from the reference model
(``model/pearlite_model.py``) by way of the case generator
(``tests/cases/generate_cases.py``). Each run reads three files from
``tests/cases``, named after the run:

* ``NAME.link.hex`` holds the link words with their rx_clk cycles,
* ``NAME.control.hex`` holds timed commands: SPI transactions with their
  expected read values or ranges, rst_n pulses, clock stops, period changes,
  sums of two stored reads and the figure and window-scan steps,
* ``NAME.expect.hex`` holds the expected primitives in order, each with its
  deadline and whether it must appear.

The bench drives clk_beam with the period given by ``+period_ns`` (8.474 ns
by default), clk_local at 10 ns, rx_clk at 10 ns and spi_sck at 100 ns during
transactions. Link words change 1 ns after a rising edge of rx_clk, and
rx_data carries random values while rx_valid is low. The SPI master uses
mode 0 with 32-bit frames and keeps spi_cs_n high for 200 ns between
transactions. The transmit monitor samples tx_valid and tx_data at the rising
edge of tx_clk.

The checks made in every run are listed in the next table.

================================  ==============================================
Check                             Rule
================================  ==============================================
Primitive stream                  Every primitive is the next expected one;
                                  optional ones may be absent; none is extra,
                                  repeated or out of order
Primitive deadline                A mandatory primitive leaves by its deadline
                                  (section 4)
Primitive format                  single, two and diagonal agree with the
                                  present mask, which is not empty
Transmit phase                    tx_valid and tx_data never change while tx_clk
                                  is high
Register reads                    Each read lies in its expected value or range
Read sums                         Two stored counter reads add up to the
                                  expected value
spi_miso                          Low while spi_cs_n is high, and outside the
                                  read data of a transaction
tx_clk in reset                   Low at the end of every rst_n pulse
tx_clk start                      First rising edge of tx_clk at the sixth
                                  rising edge of clk_local after rst_n rises
Watchdog                          The run ends before its time limit
================================  ==============================================

A run prints one line for each check it makes and ends with ``BENCH PASS``
or ``BENCH FAIL``.

The start of tx_clk follows from section 7.1 of the specification. The
local reset synchronizer takes two rising edges of clk_local and the local
enable two falling edges, so clk_core starts at the fourth rising edge. The
core reset synchronizer takes two clk_core edges, and the divider toggles at
the next one, the sixth. A release of rst_n within 0.05 ns of a clk_local
edge fails the run, because the count would then depend on the order of
events in the simulator.

2 Reference model
=================

The model follows every order that the specification fixes. Words are taken
in link order, each quadrant pairs its edges, corrects its hits from the
slew tables and matches crossings in that order, and the rings merge the
crossings of one slot. Pairing, the TOT rule, orphans, the closest-entry
match with its tie rule, expiry, the replacement pointer, the crossing time
and the coincidence flags are exact.

Latencies that the specification leaves free are ranges in the model: the
link crossing (3 to 12 core cycles), the timeout sweep (1 to 40 cycles after
PAIRING_TIMEOUT), the match (4 to 16 cycles after the hit FIFO) and the
start of a soft reset (up to 8 cycles). The slot reference and sweep are
modelled in real time. When a result could change inside one of these
ranges, for example a crossing near the edge of the ring window or an edge
near the end of a pending timeout, the model raises an error and the
generator changes the stimulus. A counter read therefore has an exact
expected value wherever the stimulus is clear of these edges, and a range
where the specification leaves the count open, which is the case around a
reset or a counter clear in mid-traffic.

3 Runs
======

The bench has twelve runs, listed in the next table. Together they take
about 16 s of simulation on Verilator (run mut-h1).

=================  ===========================  =================================
Plusargs           Mode                         Checks
=================  ===========================  =================================
+test=workload     beam                         4,000 words at link peak (a word
                                                in every rx_clk cycle), every
                                                primitive, link_accept_pct; a
                                                15 us gap in the spill with
                                                traffic after it; counters;
                                                crossing_interval_cycles
+test=datapath     beam                         slew bins 0 to 15 with
                                                saturation and negative
                                                corrections; two and three
                                                crossings into one slot back to
                                                back (count through the
                                                multiplicity threshold, earliest
                                                fine time); the pulse sequence
                                                L1 100, L2 300, T1 130, T2 330
                                                and its mirror; trailing 500,
                                                leading 900, trailing 950;
                                                realignment after four far
                                                words and not after three
+test=standalone   standalone, clk_local        32 leading then 32 trailing
                   9.9 ns, clk_beam stopped     edges into quadrant 2 on both
                                                phases of the two-cycle cadence;
                                                cosmic-rate events, one in slot
                                                100 and the next in slot 80 of
                                                the following frame; restart
                                                after a pipeline reset with the
                                                first words in slot 200; 60 us
                                                with clk_local 1% fast and no
                                                LATE count
+test=window       standalone, clk_beam         ring acceptance window (section
                   stopped                      5)
+test=switch       beam, standalone, beam       clock switch both ways at 80% of
                                                link peak within 9,000 core
                                                cycles; every primitive;
                                                LINK_LOST; STATUS; registers
                                                read before and after; the
                                                traffic window's occupancy
                                                and clk_core cycles printed
+test=clockstop    beam, clk_beam stopped,      tx_clk stops with clk_beam;
                   standalone, beam,            words lost while clk_core
                   slow clk_beam, standalone    stands still (section 9);
                                                CLOCK_SELECT written while
                                                clk_core is stopped; tx_clk
                                                resumes; registers kept; a
                                                switch away from clk_beam
                                                slowed to 143 ns (section
                                                10); a write and a read in
                                                the first SPI transaction
                                                100 ns after rst_n rises;
                                                LINK_LOST across a counter
                                                clear, a link reset and a
                                                pipeline reset after words
                                                lost while clk_core stood
                                                still (section 9)
+test=registers    standalone                   reset values, field widths,
                                                read-only and unlisted
                                                addresses, a cut transaction,
                                                slew table access with its
                                                address increment and wrap,
                                                soft resets keep configuration
                                                and tables, STATUS during the
                                                initialization pass
+test=pairing      standalone, clk_local        pairing sweeper meeting edges;
                   10 ns, clk_beam stopped      timeouts and hits on every
                                                channel; move-back of the slot
                                                reference (section 7)
+test=matching     beam                         filling, replacement and expiry
                                                of the crossing-match tables of
                                                every quadrant (section 8)
+test=resets       beam or standalone           resets in mid-traffic (section
+seed=1..3                                      6)
=================  ===========================  =================================

4 Figures and allowances
========================

``link_accept_pct`` is the number of words that LINK_WORDS counts during the
4,000 words sent at link peak, divided by 4,000, in percent.

``crossing_interval_cycles`` is the number of core cycles per hit handled by
the crossing match of quadrant 0 while its hit FIFO holds a backlog. Quadrant
0 receives 32 leading then 32 trailing edges, then pulses at link peak, and
every hit pairs, so two hits are handled per crossing. The burst is sent
twice, each time after a pipeline reset on the same phase of clk_beam and
rx_clk (5,000 clk_beam periods apart, which equal 4,237 rx_clk periods).
CROSSINGS_Q0 is read in each, with the eighth rising spi_sck edge 48 core
cycles later in the second burst. The figure is 48 divided by twice the
difference of the two counts.

A primitive's deadline is the time at which the model's reference passes its
slot, plus L + 16 slots and 40 core cycles. The 16 slots allow for the chip's
own count of the 16-slot interval of the move-back rule, which need not agree
with the model's. The deadline still fails a sweep that waits for the next
word.

5 Ring acceptance window
========================

The window run sets W = 12 and L = 8 and places one crossing of quadrant 1 in
slot base + k. Every trial starts with a pipeline reset and a counter clear
on a 3.2 us grid, so that all clocks and the sweep stand in the same place
when the crossing reaches the ring. Only the slew correction of the vertical
hit changes, by 512 k, which moves the crossing by k slots. The bench finds an
accepted k, then the lowest accepted k (the guard, d = 4) by bisection. It
then repeats the distances d = 252, 255, 3, 4, W and W + 1 with the band
centred on the frame wrap. An accepted crossing must give its primitive and
LATE_Q1 = 0, and a dropped one no primitive (not even a frame later) and
LATE_Q1 = 1.

6 Resets
========

Each resets run starts from a random configuration and sends traffic at 70%
of link peak, with the reset in its middle. Words are sent in every rx_clk
cycle across the start and the end of each reset, on two reserved channels of
quadrant 3, so that a link word arrives in the first cycle after the reset
ends. Because those words may or may not be taken, LINK_WORDS, ORPHANS_Q3
and TIMEOUTS_Q3 are checked against ranges. A write and a read-back follow
each reset at once: 100 ns after rst_n rises, or 200 ns after the SPI write
that requested a soft reset. The episodes are listed in the next table. The
offsets move the reset request against the rx_clk edges. Over the three runs
they cover more than three core cycles in steps of about 2.3 ns, so that the
reset lands in each cycle of a word's transfer through the link FIFO.

=======  ==================================  ======================
Run      Resets, in order                    Offsets (ns)
=======  ==================================  ======================
seed 1   rst_n; link; pipeline; counter      0.0, 9.3, 18.6, 27.9
seed 2   link and pipeline; all three soft   4.6, 13.9, 23.2
         resets; rst_n during a soft reset
seed 3   counter and link; rst_n; pipeline   2.3, 11.6, 20.9
         and counter
=======  ==================================  ======================

7 Pairing table and slot reference
==================================

The pairing run keeps clk_local and rx_clk at 10 ns, so that words sent in
consecutive rx_clk cycles reach a quadrant in consecutive core cycles.

With PAIRING_TIMEOUT at 0, each quadrant receives two streams of 18 pulses
on one channel, a leading and a trailing edge in every cycle. A stored
leading edge is then due at once, but an edge of its channel arrives in
every cycle, so the sweeper meets an edge whenever it reaches the channel
and must leave the entry to it. The two streams start on different parities
of the sweeper's 32-cycle round. HITS_Qq must read 36, and TIMEOUTS_Qq and
ORPHANS_Qq 0.

With PAIRING_TIMEOUT at 100, one leading edge is sent on each of the 128
channels and left to time out, then a pulse on every channel. Each quadrant
must count exactly 32 timeouts and 32 more hits, and no orphan, which shows
that every entry was emptied by the sweeper and that every channel pairs.

The slot reference is then locked by a single word, and move-backs are
probed through REALIGNMENTS. Two words 32 slots apart, the newer one 26 to 55
slots behind the reference, arrive in the middle of a 16-slot interval. At
the next check the reference must move back to one slot after the newer
word. Four words that follow 24 slots later are compared with it. When they
lie 133 slots ahead of the older word, they pull the reference and do not
realign it. This is sent twice, half an interval apart. When they lie 170
slots ahead, they are far and realign it once. A reference that moved back
to the older word would realign on the first probes, and one that did not
move back would not realign on the last.

8 Crossing-match tables
=======================

The matching run fills the tables of all four quadrants at once, with one
channel per plane. A hit time is sent every eight cycles as a pulse in each
quadrant. The filling hits take a slew correction that moves them forward by
the time until their partners are sent, so that every word carries about
the time at which it is sent and the slot reference never moves back.
Partners follow 16 LSBs after their hits, within the crossing window. Every
crossing of one hit time falls into one slot of all four quadrants, so that
a primitive with all quadrants present stands for each hit that found its
partner.

In the first round 2 D + 2 vertical hits are stored, with D = CROSS_DEPTH
and MATCH_EXPIRY at 0x7FFF. The first D take the empty entries in order and
the others replace the entry at the replacement pointer, which wraps. Each
hit then gets a horizontal partner. Those that still find their hit form a
crossing, and the others are stored and replace entries of their own plane.
The second round repeats this with the planes exchanged.

The third round checks expiry with MATCH_EXPIRY at 4,095 LSBs. After D
vertical hits, a new hit finds the first entry exactly MATCH_EXPIRY older and
the third a single LSB older. It must replace the third. Its partner, and
those of the first entry and of the entries that stay, form crossings. The
first entry and the replaced one lie one LSB apart, so the crossing of the
first entry's partner shows which of them remained.

9 Lost link words
=================

The clockstop run clears the counters and stops clk_beam while clk_core
runs from it. It then sends 44 words in consecutive rx_clk cycles. The link
FIFO keeps 16 of them and the others are lost. After the switch to clk_local,
LINK_WORDS must lie between 16 and 18, LINK_LOST between 26 and 28, and the
two must add up to 44.

Three more episodes of the run lose thousands of words in the same way,
switch to clk_local 100 ns after the last word and then request one soft
reset, with the counters read 80 us later. They are given in the next
table.

=======  ===========  ================  ==========================================
Episode  Words sent   Soft reset        Counts read
=======  ===========  ================  ==========================================
6        4,400        counter clear     LINK_LOST 0 and LINK_WORDS 0
7        5,800        link reset        LINK_LOST 5,782 to 5,784, LINK_WORDS 16 to
                                        18, adding up to 5,800
8        3,300        pipeline reset    LINK_LOST 3,282 to 3,284, LINK_WORDS 16 to
                                        18, adding up to 3,300
=======  ===========  ================  ==========================================

Each soft reset starts 0, 250 or 500 ns after the earliest SPI slot that
the write of CLOCK_SELECT leaves free, and so acts about 3.5 us after
clk_core has restarted.

10 Switch from a slow clk_beam
==============================

The clockstop run slows clk_beam to a period of 143 ns while clk_core runs
from it, an edge every 14.3 cycles of clk_local. That clock has not stopped
in the sense of section 6.2 of the specification, whose activity detector
waits for 16 cycles without an edge, so the switch to clk_local must wait
for the beam enable synchronizer. The bench writes CLOCK_SELECT = 0 so that
the 32nd rising edge of spi_sck falls 10 ns after a falling edge of
clk_beam. The beam enable then turns off at the second falling edge of
clk_beam, 276 ns later, and up to that edge every rising edge of clk_beam
is an edge of clk_core. A 7 MHz clk_beam is not an operating point of the
board, and it stands in for a beam clock that pauses for less than 16
cycles of clk_local. The checks on tx_clk are listed in the next table.

================  ==========================================================
Check             Rule
================  ==========================================================
Old clock edges   Every rising edge of clk_beam between the change of
                  CLOCK_SELECT and the second falling edge after it gives a
                  tx_clk edge at the same instant, and tx_clk has no other
                  edge in that time
Stop of clk_core  At most three periods of each clock from the last tx_clk
                  edge from clk_beam to the first from clk_local
================  ==========================================================

STATUS[0] must then read 0 and the registers keep their values. clk_beam
returns to its nominal period before the chip resets of the last phase. In
run mut-h1 both rising edges reached tx_clk and clk_core stopped for
94.3 ns.

11 Running
==========

The case files are rebuilt with ``python3 tests/cases/generate_cases.py``,
which writes every run's files, or with run names as arguments. The bench is
built with ``verilator --binary --timing`` from the design files of
``design.json``, the kit's standard-cell, I/O and SRAM models, and
``tb/pearlite_tb.sv``, and each run is started from the project root with
its plusargs.

12 Mutant survivors
===================

The sign-off draws 30 mutants over all modules and 20 more in control
logic, and requires 26 and 14 of them to be caught. The last sign-off run
before run mut-h1 (folder ``build/signoff/pearlite``, 26 December 2026)
caught 26 of 30 and 19 of 20. Its survivors, as the tool reports them, are
listed in the next table with the answer to each.

=======  ======================================================================  ==========================
Mutant   Change reported by the tool                                             Answer
=======  ======================================================================  ==========================
1        rtl/hit_fifo.sv:51: u_core.u_quadrant_2.u_hit_fifo.accept stuck at 1    equivalent (section 12.1)
         in 'accept & (write_pointer == POINTER_WIDTH'(index))', in the logic
         of u_core.u_quadrant_2.u_hit_fifo.g_entry[16].entry_enable
2        rtl/synchronizer.sv:17:                                                 caught by +test=clockstop,
         u_core.u_clock_unit.u_core_clock_mux.u_beam_activity_sync.stage2        old clock edges (section
         stuck at 1                                                              10)
20       rtl/ring_reader.sv:26: u_core.u_coincidence.sweep_read stuck at 1 in    equivalent (section 12.2)
         'sweep_read | sweep_clear', in the logic of
         u_core.u_quadrant_0.u_ring_reader.ram_enable
29       rtl/reset_synchronizer.sv:15:                                           caught by every run (the
         u_core.u_clock_unit.u_core_reset_sync.stage1 stuck at 1                 tool names +test=pairing),
                                                                                 tx_clk start (section 1)
105      rtl/hit_fifo.sv:51: u_core.u_quadrant_3.u_hit_fifo.accept stuck at 1    equivalent (section 12.1)
(ctrl)   in 'accept & (write_pointer == POINTER_WIDTH'(index))', in the logic
         of u_core.u_quadrant_3.u_hit_fifo.g_entry[19].entry_enable
=======  ======================================================================  ==========================

Mutant 2 holds the output of the stopped-beam detector's synchronizer at
1, so the detector sees no edge of clk_beam and clears the beam enable 16
cycles of clk_local after every switch to clk_local, whether clk_beam runs
or not. At 118 MHz the beam enable has turned off long before, and the
mutant's other effect, a switch to clk_beam up to about one clk_local cycle
later, stays within the interface's limit of three cycles of each clock, so
no earlier run could tell. With clk_beam at 143 ns the clear comes before
the second falling edge of clk_beam, so a rising edge of clk_beam is
missing on tx_clk and edges of clk_local appear before it.

Mutant 29 drops the first stage of the core reset synchronizer, so the
core leaves reset one clk_core cycle early and works correctly from then
on. No earlier check timed the release. With the mutant, tx_clk starts at
the fifth rising edge of clk_local instead of the sixth.

The counts are compared in the next table. The same 50 mutants were drawn
in both runs, because rtl/ is unchanged.

==========================  ===========  =============  ==================
Run                         All modules  Control logic  Survivors
==========================  ===========  =============  ==================
pearlite, 26 December 2026  26 of 30     19 of 20       1, 2, 20, 29, 105
mut-h1, 26 December 2026    28 of 30     19 of 20       1, 20, 105
==========================  ===========  =============  ==================

Run mut-h1 was ``signoff run signoff/pearlite.toml --only
lock,design,bench,mutants,coverage``. Every check it ran passed: the bench
with 18 of 18 items, coverage at 100% of lines and 98.4% of branches, and
the mutants at 93.3% and 95.0%. The three survivors that remain are
equivalent, as shown below. The tool's proof did not decide them within
its time limit, so it still counts them as missed.

12.1 Hit FIFO entry enables
---------------------------

Mutants 1 and 105 load the hit FIFO entry at the write pointer in every
cycle, and not only when a hit is pushed. That entry holds an unread hit
only when the FIFO holds all 20 hits, which section 3.2 of the
specification rules out. A quadrant takes at most one edge per core cycle,
and each hit uses the incoming edge and one pending entry, so from an empty
FIFO with at most 32 pending edges, n cycles push at most (n + 32) / 2
hits. From the first push on, the FIFO gives a hit to the slew lookup in
every first cycle of a pair, at least (n - 2) / 2 in n cycles. The FIFO
therefore never holds more than 17 hits, and the extra loads fall on an
entry that the next push overwrites before it is read. The only other
reader of the entry is the slew SRAM's address register, which takes the
FIFO head in every lookup turn. Without a pop the SRAM is not enabled, so
its output does not change. No output can differ, and both mutants are
equivalent.

The burst of 32 leading and 32 trailing edges in the standalone run is the
worst case of this bound. A probe of the FIFO count in a copy of the bench
saw at most 16 hits there, and at most 13 in the workload run.

12.2 Ring port B enable
-----------------------

Mutant 20 enables port B of quadrant 0's ring in every cycle, so the SRAM
reads the last swept address whenever the sweep neither reads nor clears.
Writes are unchanged and a read does not alter the memory. The read data
reach the flag register only from a cycle that the sweep marked as a read,
5 cycles after it (section 3.5 of the specification), and the transmit
stage stores a primitive only from such a cycle. The extra reads reach no
output, and the mutant is equivalent. The tool sets aside reads that no
output uses when its analysis finishes, which it did not here.

With mutant 1, 20 or 105 switched on, the primitive stream with its times
and the spi_miso waveform of the workload, standalone, switch and resets
(seed 2) runs were identical to those of the design without a mutant
(simulated outside the sign-off, from a copy of the mutated design of the
same draw).
