.. ======================================================================
.. interface.rst    Ports, registers and behaviour seen from outside
.. ======================================================================

==============================
Pearlite-L0T interface
==============================

1 Overview
==========

Pearlite-L0T receives time-stamped slab edges from the TDC concentrator over a
forwarded-clock link, pairs leading and trailing edges into slab hits,
corrects their slew, forms vertical-horizontal crossings in each of four
quadrants and searches every 25 ns slot for quadrant coincidences. Each
coincidence leaves the chip as a 24-bit trigger primitive on a
forwarded-clock transmit bus. Configuration, slew tables and counters are
reached over a mode 0 SPI port.

Time is a 16-bit count whose least significant bit (LSB) is 25/256 ns
(97.66 ps). Bits 15:8 are the slot (25 ns) within a 6.4 us frame and bits 7:0
are the fine time. All time arithmetic is modulo 2^16 and all slot arithmetic
is modulo 2^8 unless stated.

A channel number is {quadrant[1:0], plane, slab[3:0]}. Plane 0 is vertical
and plane 1 is horizontal. Quadrants are numbered 0 to 3 counterclockwise, so
quadrants 0 and 2, and 1 and 3, are the diagonal pairs.

2 Ports
=======

Every port has a pad. The ports are listed in the next table.

=================  =====  =========  ==========================================
Port               Dir    Clock      Function
=================  =====  =========  ==========================================
rx_clk             in     --         link clock from the TDC concentrator, 100 MHz
rx_valid           in     rx_clk     a link word is present on rx_data
rx_data[23:0]      in     rx_clk     link word (section 3.1)
tx_clk             out    --         forwarded transmit clock, clk_core / 2
tx_valid           out    tx_clk     a primitive is present on tx_data
tx_data[23:0]      out    tx_clk     trigger primitive (section 3.2)
clk_beam           in     --         118 MHz beam clock from the jitter cleaner
clk_local          in     --         100 MHz local oscillator; 25 MHz scan clock
rst_n              in     async      chip reset, active low
spi_sck            in     --         SPI clock, 10 MHz at most
spi_cs_n           in     spi_sck    SPI chip select, active low
spi_mosi           in     spi_sck    SPI data in
spi_miso           out    spi_sck    SPI data out, driven low outside a read
scan_en            in     clk_local  scan shift enable
scan_mode          in     --         scan mode, static; 0 in functional use
scan_in[3:0]       in     clk_local  scan chain inputs
scan_out[3:0]      out    clk_local  scan chain outputs
=================  =====  =========  ==========================================

3 Data formats
==============

3.1 Link word
-------------

A word is taken at each rising edge of rx_clk at which rx_valid is high.

=========  ===========  ============================================
Bits       Field        Meaning
=========  ===========  ============================================
23:17      channel      {quadrant[1:0], plane, slab[3:0]}
16         edge_type    1 = leading edge, 0 = trailing edge
15:0       time         edge time, 97.66 ps LSB
=========  ===========  ============================================

3.2 Trigger primitive
---------------------

tx_data and tx_valid change after a rising edge of tx_clk and are sampled by
the board at the next rising edge. One primitive is sent in each
tx_clk cycle in which tx_valid is high.

=========  ============  ===========================================
Bits       Field         Meaning
=========  ============  ===========================================
23:16      slot          slot of the coincidence
15:8       fine          earliest fine time among the present quadrants
7          multiplicity  crossing count sum reached the threshold
6          diagonal      quadrants 0 and 2, or 1 and 3, present
5          two           two or more quadrants present
4          single        exactly one quadrant present
3:0        present       quadrant q has at least one crossing in the slot
=========  ============  ===========================================

4 Clocks and modes
==================

clk_core is the output of a glitch-free multiplexer of clk_beam and
clk_local, selected by CLOCK_SELECT (section 6). A switch stops clk_core for
at most three cycles of the old clock and three of the new one, with no pulse
shorter than the shorter of the two half periods. If the old source has
stopped, the switch completes once the new source has run for 16 of its
cycles without seeing an edge of the old one. A stopped source must not
restart from the 14th to the 20th cycle of the other source after the write
that switches away from it, or clk_core can carry a shortened pulse.
Register contents are kept across a switch.

tx_clk is clk_core divided by 2 and is forwarded from the same divider that
clocks the transmit registers. It is held low while the core reset is
asserted.

With scan_mode high, clk_core, the link receiver, the SPI slave and the
transmit registers are all clocked from clk_local, and the reset
synchronizers are bypassed. scan_mode must be low in functional use.

=============  ==============  ===================  ======================
Mode           CLOCK_SELECT    clk_core             scan_mode
=============  ==============  ===================  ======================
beam           1               clk_beam, 118 MHz    0
standalone     0               clk_local, 100 MHz   0
scan shift     --              clk_local, 25 MHz    1
=============  ==============  ===================  ======================

5 Resets
========

5.1 Chip reset
--------------

rst_n is asserted asynchronously and released synchronously in every
free-running clock domain (clk_core, rx_clk and both sides of the clock
multiplexer). It returns CLOCK_SELECT to 0 (clk_local) and every register and
counter to its reset value. The minimum low time of rst_n is 200 ns.

After rst_n rises, the core clears all four timestamp rings in an
initialization pass of 512 core cycles. Link words that arrive while the core
is in reset or initializing are discarded and not counted.

The SPI slave has no synchronizer on spi_sck. Its shift logic is cleared
while rst_n is low or spi_cs_n is high, and starts at the falling edge of
spi_cs_n. The least time from rst_n rising to spi_cs_n falling is 100 ns.

5.2 Soft resets
---------------

SOFT_RESET (section 6) starts three resets of the core alone.

=================  ==========================================================
Bit                Effect
=================  ==========================================================
link reset         clears the rx_clk side of the link receiver and the link
                   FIFO, for 16 core cycles, then releases in rx_clk. Words
                   that arrive meanwhile are not taken.
pipeline reset     clears pairing, hit FIFOs, crossing match, slot reference
                   and sweep for 16 core cycles, then clears the rings in a
                   new initialization pass. Configuration, counters and slew
                   tables are kept. Words that arrive meanwhile are
                   discarded.
counter clear      sets every counter to zero in one core cycle.
=================  ==========================================================

A soft reset starts within 8 core cycles of the end of the SPI write that
requests it. Raising spi_cs_n resets only the SPI framing.

6 Registers
===========

6.1 SPI transaction
-------------------

The SPI port is mode 0 (sck idles low, data sampled at rising edges and
changed at falling edges), most significant bit first. A transaction is 32
bits long while spi_cs_n is low.

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
31         write        1 = write, 0 = read
30:24      address      register address
23:16      turnaround   ignored on spi_mosi; spi_miso is low
15:0       data         write data on spi_mosi; read data on spi_miso
=========  ===========  ====================================================

A read is requested when the address is complete (after the 8th rising edge)
and its data is driven from the 16th falling edge on. A write takes effect
after the 32nd rising edge. A transaction that ends before the 32nd rising
edge writes nothing. spi_cs_n must stay high for at least 200 ns between
transactions. Register reads and writes other than those of CLOCK_SELECT
need clk_core to run.

6.2 Register map
----------------

Registers are 16 bits wide. Unused bits read as 0 and are ignored when
written. Addresses not listed read as 0 and ignore writes.

=======  ======================  ====  =======  ==============================
Address  Name                    Type  Reset    Contents
=======  ======================  ====  =======  ==============================
0x00     ID                      RO    0x4C30   device identifier
0x01     STATUS                  RO    --       [0] clk_core runs from clk_beam,
                                                [1] initialization pass running,
                                                [2] slot reference locked
0x02     CLOCK_SELECT            RW    0x0000   [0] 1 = clk_beam, 0 = clk_local
0x03     SOFT_RESET              WO    0x0000   [0] link reset, [1] pipeline
                                                reset, [2] counter clear,
                                                reads as 0
0x04     FLAG_ENABLE             RW    0x000F   [3:0] enables of {multiplicity,
                                                diagonal, two, single}
0x05     MULTIPLICITY_THRESHOLD  RW    0x0008   [7:0] count sum threshold
0x06     RING_WINDOW             RW    0x0064   [6:0] acceptance window W,
                                                slots
0x07     LATENCY                 RW    0x0028   [6:0] sweep latency L, slots
0x08     TOT_MAX                 RW    0x0400   [15:0] longest time over
                                                threshold, LSBs
0x09     BIN_SHIFT               RW    0x0006   [3:0] TOT bin shift
0x0A     PAIRING_TIMEOUT         RW    0x03E8   [15:0] pending-edge timeout,
                                                core cycles
0x0B     MATCH_EXPIRY            RW    0x0800   [15:0] crossing-match entry
                                                expiry, LSBs
0x0C+q   MATCH_WINDOW_Q0..Q3     RW    0x0080   [15:0] crossing window of
                                                quadrant q, LSBs
0x10     SLEW_ADDRESS            RW    0x0000   [10:9] quadrant, [8:0] table
                                                address
0x11     SLEW_DATA               RW    --       slew table entry at
                                                SLEW_ADDRESS (section 6.3)
0x20     LINK_WORDS              RO    0        words taken into the core
0x21     LINK_LOST               RO    0        words lost on a full FIFO
0x22     PRIMITIVES              RO    0        primitives sent
0x23     REALIGNMENTS            RO    0        slot reference realignments
0x30+8q  HITS_Qq                 RO    0        slab hits formed
0x31+8q  ORPHANS_Qq              RO    0        edges dropped by pairing
0x32+8q  TIMEOUTS_Qq             RO    0        pending edges timed out
0x33+8q  CROSSINGS_Qq            RO    0        crossings formed
0x34+8q  LATE_Qq                 RO    0        crossings dropped by the ring
                                                window
0x35+8q  HIT_OVERFLOW_Qq         RO    0        hits lost on a full hit FIFO
=======  ======================  ====  =======  ==============================

Counters are 16 bits wide and wrap. An event is in its counter 2 core
cycles after the unit that raises it has registered it. A lost word is
counted within 6 core cycles of its arrival, because its count crosses
from rx_clk, and words lost while clk_core is stopped are all counted
within 6 core cycles after it runs again. CLOCK_SELECT lives in the
spi_sck domain and can be written while clk_core is stopped. LATENCY and
RING_WINDOW must satisfy L + 4 <= W. The specification derives the least
useful L.

6.3 Slew table access
---------------------

Each quadrant has a 512 x 16 slew table, addressed by {plane, slab[3:0],
bin[3:0]}. A write of SLEW_DATA stores the data at SLEW_ADDRESS. A read of
SLEW_DATA returns the entry at SLEW_ADDRESS. Either access then increments
SLEW_ADDRESS[8:0], which wraps within the quadrant. Table accesses use the
second cycle of each two-cycle pair of the quadrant, and hit lookups the
first, so they never meet. The table contents are not reset.

7 Processing
============

7.1 Link receiver and steering
------------------------------

Words pass a 16-word dual-clock FIFO into clk_core, one per core cycle. A word
that arrives on a full FIFO is lost and counted in LINK_LOST. Each word taken
into the core is counted in LINK_WORDS and steered to the quadrant in its
channel.

7.2 Edge pairing
----------------

Each quadrant holds one pending entry per channel (valid, edge type, time,
age). An incoming edge is compared with its channel's entry in one cycle,
and the entry is updated in the same cycle, so an edge in the next cycle on
the same channel sees the update. The rule is as follows.

* Empty entry: the edge is stored.
* Entry of the opposite type, with 0 < trail - lead <= TOT_MAX (modulo 2^16):
  a slab hit (lead time, TOT = trail - lead) is formed and the entry is
  emptied.
* Any other entry: the entry keeps the later of the two edges in time
  (signed difference modulo 2^16, the incoming edge on a tie) and the other
  edge is counted in ORPHANS.

The age restarts whenever the entry takes the incoming edge.

A sweeper visits one entry per cycle, in channel order, and empties an entry
that has been pending for more than PAIRING_TIMEOUT core cycles, counting it
in TIMEOUTS. When the sweeper and an incoming edge meet on one entry, the
edge is handled and the sweeper visits the same entry again in the next
cycle.

7.3 Hit FIFO and slew correction
--------------------------------

Hits enter a 20-entry FIFO. A hit that arrives on a full FIFO is lost and
counted in HIT_OVERFLOW. From the FIFO on, a quadrant handles one hit every
two cycles. The slew table is read at {plane, slab, bin}, with
bin = min(15, TOT >> BIN_SHIFT), and the signed correction is added to the
lead time, which gives the hit time.

7.4 Crossing match
------------------

Each quadrant holds CROSS_DEPTH entries per plane (6 in this chip). A new
hit is compared with the valid entries of the other plane. Of those whose
signed time difference to the hit is within +/- MATCH_WINDOW_Qq, the one
closest in time is taken (the lowest entry index on a tie), emptied and
paired with the hit into a crossing.

* time = t_v + (t_h - t_v) / 2, where t_v and t_h are the vertical and
  horizontal hit times, the difference is signed modulo 2^16 and the
  division rounds toward minus infinity,
* ID = {vertical slab[3:0], horizontal slab[3:0]}.

A hit with no partner is stored in its own plane: in the lowest-index entry
that is empty or expired (older than the hit by more than MATCH_EXPIRY, by
signed difference), or else in the entry at the plane's replacement
pointer, which then advances by one. Each crossing is counted in CROSSINGS.

7.5 Timestamp rings
-------------------

Each quadrant keeps a 512-slot ring of records indexed by the low 9 bits of
an extended slot number ({epoch, slot}). A record holds a crossing count
(saturating at 255), the earliest fine time in the slot and that crossing's
ID.

A crossing for slot s is accepted only when its distance ahead of the sweep,
d = (s - sweep slot) mod 256, lies in 4 <= d <= W. Its extended slot is then
the sweep's extended slot plus d. Any other crossing is dropped and counted
in LATE. An accepted crossing increments the count and replaces the fine
time and ID when its fine time is earlier (the stored one is kept on a
tie). Crossings into one slot in consecutive pairs of cycles are merged
correctly.

7.6 Slot reference and sweep
----------------------------

The sweep reads one slot of all four rings, clears it, and sends a primitive
for it when an enabled flag is set. It follows a slot reference that runs in
real time on clk_core. One fractional counter adds 100/295 of a slot per
cycle from clk_beam (20 slots every 59 cycles) and 118/295 from clk_local (2
slots every 5 cycles), so a clock switch keeps its phase. Each word taken
into the core is compared with the reference as it stood at the start of
that cycle. A load, pull, realignment or move-back replaces that cycle's
real-time step.

* After a chip or pipeline reset the reference is unlocked. The first word
  taken into the core loads the reference with its slot and locks it, and
  the sweep is set L slots behind with its epoch bit at 0.
* A word whose slot is ahead of the reference by 1 to W slots pulls the
  reference forward to it.
* Four consecutive words whose slots are neither ahead of the reference by
  up to W nor behind it by up to W realign the reference to the last of
  them, in either clock mode. Each realignment is counted in REALIGNMENTS.
  The sweep then reads and clears its way forward until it is L behind.
* The reference is checked after every 16 real-time steps, counted from lock
  or realignment. If words within W of the reference were taken in that
  interval and the newest of them (by signed 8-bit difference) lies 2 to 127
  slots behind the reference, the reference moves back to one slot after
  it. A word that pulls or realigns in the same cycle cancels the move.
* The sweep advances while it is more than L slots behind the reference, at
  most one slot every two cycles, and waits otherwise.

The sweep reads a slot one cycle after the reference passes the slot plus
L, or two cycles after its previous read, whichever is later. The primitive
register is loaded 7 cycles after that read decision, so a primitive reaches
the primitive register 8 cycles after the reference passes its slot plus L
when the reference moves by real-time steps. A pull of k slots adds up to
2(k - 1) cycles. The ring read to primitive register pipeline is 5 cycles
long for all four rings. tx_valid and tx_data change at the pins 2 or 3
core cycles after the primitive register is loaded, on the next rising edge
of tx_clk_div that the timed layout lets take the primitive. A zero-delay
RTL simulation shows 1 or 2 cycles, because there the transmit registers
already take it at the tx_clk_div edge made by the same clk_core edge.

7.7 Coincidence
---------------

For each swept slot, present[q] is set when quadrant q's count is not zero.
single is set when exactly one quadrant is present, two when two or more
are, diagonal when quadrants 0 and 2, or 1 and 3, are both present, and
multiplicity when the sum of the four counts is at least
MULTIPLICITY_THRESHOLD and not zero. A primitive is sent when
{multiplicity, diagonal, two, single} AND FLAG_ENABLE is not zero. At most
one primitive leaves per slot, so at most one every two core cycles.
PRIMITIVES counts them.

8 Requests that can meet
========================

The next table gives the outcome wherever two requests can meet on one
address or resource.

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
Pairing sweeper and an edge on one  The edge is handled; the sweeper visits the
entry in one cycle                  entry again in the next cycle.
Two edges of one channel in         The second sees the entry as updated by
consecutive cycles                  the first.
Slew table hit lookup and SPI       Never meet: lookups use the first cycle of
access                              each pair and SPI the second.
Ring port A and port B              Never on one address: port A writes only
                                    4 to W slots ahead of the sweep.
Two crossings into one slot in      The second is merged onto the first one's
consecutive pairs of cycles         new record (one-entry forward).
SPI access during rst_n low         Ignored; spi_miso stays low.
SPI access right after a reset      Served normally from 100 ns after rst_n
                                    rises.
SPI write during a soft reset       Served; configuration is not reset.
Clock switch under traffic          No word, crossing or primitive is lost or
                                    repeated while the link FIFO does not
                                    fill; registers keep their values.
Switch away from a stopped clock    Completes after 16 cycles of the new
                                    clock without an edge of the old one.
Link word during reset or init      Discarded, not counted.
==================================  ==========================================
