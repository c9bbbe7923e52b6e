.. ===========================================================================
.. interface.rst : ports, registers and bit-exact behaviour of Bodrum-CST
.. ===========================================================================

=====================================
Bodrum-CST interface specification
=====================================

Bodrum-CST reads a 64 (phi) by 12 (z) fast-OR pixel map for each 25 ns bunch
crossing, finds clusters in four phi sectors, classifies up to four clusters
per sector by table lookup and sends two 32-bit result words per bunch. The
core clock ``clk_core`` runs at 80 MHz, so a bunch occupies exactly two core
cycles. Configuration, counters and the template table are reached through an
AHB-Lite slave on the fabric clock ``hclk``. This document gives everything
that is seen at the ports and registers, to the bit.

1 Ports
=======

1.1 Top level ``bodrum``
------------------------

The top-level ports are listed in the following table. All inputs are sampled
and all outputs are launched on the rising edge of the named clock.

============================  =====  ==========  ==========================================
Port                          Dir    Clock       Function
============================  =====  ==========  ==========================================
``clk_core``                  in     --          Core clock, 80 MHz
``rst_core_n``                in     --          Core reset, active low, asynchronous
``hclk``                      in     --          AHB fabric clock, 50 MHz, asynchronous to core
``hresetn``                   in     hclk        Fabric reset, active low, released synchronously
``map_data[383:0]``           in     clk_core    Half-map, see section 2
``map_valid``                 in     clk_core    Half-map present
``map_bcid[11:0]``            in     clk_core    Bunch ID of the half-map
``result_word[31:0]``         out    clk_core    Result word, see section 5
``result_bcid[11:0]``         out    clk_core    Bunch ID of the result word
``result_valid``              out    clk_core    Result word present
``hsel``                      in     hclk        AHB-Lite slave select
``haddr[13:0]``               in     hclk        AHB-Lite byte address
``htrans[1:0]``               in     hclk        AHB-Lite transfer type
``hwrite``                    in     hclk        AHB-Lite write
``hsize[2:0]``                in     hclk        AHB-Lite transfer size
``hwdata[31:0]``              in     hclk        AHB-Lite write data
``hready``                    in     hclk        AHB-Lite bus ready
``hrdata[31:0]``              out    hclk        AHB-Lite read data
``hreadyout``                 out    hclk        AHB-Lite slave ready
``hresp``                     out    hclk        AHB-Lite response, 1 is ERROR
``scan_enable``               in     --          Scan shift enable, 0 in functional mode
``test_mode``                 in     --          Test mode, 0 in functional mode
``scan_in[19:0]``             in     --          Scan chain inputs
``scan_out[19:0]``            out    --          Scan chain outputs
============================  =====  ==========  ==========================================

In functional mode ``scan_enable`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. Scan chains 0 to 15 belong to the sectors (chains 4s to 4s+3 in
sector s), chains 16 to 18 to the top's ``clk_core`` registers and chain 19
to its ``hclk`` registers.

1.2 Sector partition ``sector``
-------------------------------

The sector partition is hardened once and placed four times. Its ports are
listed below. Feedthrough ports are plain buffered wires with no register.

============================  =====  ===========================================================
Port                          Dir    Function
============================  =====  ===========================================================
``clk_core``                  in     Core clock
``rst_n``                     in     Synchronous reset, active low, from the sector's own flop in the top
``scan_enable``               in     Scan shift enable
``test_mode``                 in     Test mode
``scan_in[3:0]``              in     Scan chain inputs
``scan_out[3:0]``             out    Scan chain outputs
``map_in_data[95:0]``         in     Own half-map slice, bit 6c+r is column c, row r of the half
``map_in_valid``              in     Slice present
``map_in_half``               in     0 for half 0 (rows 0 to 5), 1 for half 1 (rows 6 to 11)
``map_thru_in[97:0]``         in     Map slice of the far sector, passed through
``map_thru_out[97:0]``        out    Equal to ``map_thru_in``
``halo_lo_in[5:0]``           in     Column 15 of the lower neighbour, this cycle's half
``halo_lo_out[5:0]``          out    Own column 0, this cycle's half
``halo_hi_in[5:0]``           in     Column 0 of the upper neighbour, this cycle's half
``halo_hi_out[5:0]``          out    Own column 15, this cycle's half
``desc_valid[1:0]``           out    Descriptor lane valid
``desc_data[39:0]``           out    Lane 0 in bits 19:0, lane 1 in bits 39:20
``desc_overflow[6:0]``        out    Seeds of the bunch beyond the first four
``desc_thru_in[48:0]``        in     Descriptor bus of the far sector, passed through
``desc_thru_out[48:0]``       out    Equal to ``desc_thru_in``
============================  =====  ===========================================================

A feedthrough bus carries the far sector's ports in this order, least
significant first: ``map_in_data``, ``map_in_valid``, ``map_in_half`` for the
map, and ``desc_data``, ``desc_valid``, ``desc_overflow`` for descriptors.
The top connects the halo ports in a ring: ``halo_hi_out`` of sector s drives
``halo_lo_in`` of sector (s+1) mod 4, and ``halo_lo_out`` of sector s drives
``halo_hi_in`` of sector (s+3) mod 4. Unused feedthrough inputs are tied to 0.

2 Map input
===========

2.1 Format
----------

A bunch arrives as two half-maps on consecutive ``clk_core`` cycles with
``map_valid`` high and equal ``map_bcid``. Half 0 carries z rows 0 to 5 and
half 1 rows 6 to 11. Bit ``map_data[6*phi + (z mod 6)]`` is the pixel at
(phi, z), phi 0 to 63. Sector s owns phi 16s to 16s+15, which is
``map_data[96s+95:96s]``. The edge that samples a bunch's half 1 is called E0.

2.2 Pairing and framing errors
------------------------------

Valid cycles are paired as follows, one decision per sampled cycle.

* With no half 0 pending, a valid cycle becomes the pending half 0.
* With a half 0 pending, a valid cycle with the same bunch ID is its half 1.
  The bunch is complete and nothing is pending afterwards.
* With a half 0 pending, a valid cycle with another bunch ID drops the pending
  half 0, counts one framing error and becomes the new pending half 0.
* With a half 0 pending, a cycle with ``map_valid`` low drops the pending
  half 0 and counts one framing error.

A dropped half 0 produces no result. A third valid cycle with the same bunch
ID after a complete bunch starts a new pending half 0. While ``CONTROL.RUN``
is 0, every map cycle is ignored and no framing error is counted, and a half 0
pending when RUN falls is dropped without a count.

2.3 Pixel count
---------------

The fired-pixel count of a bunch is the number of ones in its two half-maps,
0 to 768. It is reported in result word 0 and used by the noise veto.

3 Cluster finding
=================

3.1 Bunch image and footprint
-----------------------------

Each sector sees its bunch as an image of 18 columns by 12 rows. Image column
x = 1 to 16 is the sector's own column c = x - 1. Column x = 0 is the lower
neighbour's column 15 and x = 17 the upper neighbour's column 0 (the halo).
Sector 3's upper neighbour is sector 0 and sector 0's lower neighbour is
sector 3. A pixel outside the image (x < 0, x > 17, z < 0 or z > 11) reads 0.

The footprint is W columns by F rows, with W = 3 and F = 3 in this design.
The implementation is parameterized for W of 2 or 3 and F of 3 or 4 with
W times F at most 9, so that the pattern fits the 10-bit key.

3.2 Region of a position
------------------------

For a position P = (c, z), with image column c from 1 to 16, the window is
every image pixel with c-(W-1) <= x <= c+(W-1) and z <= row <= z+F-1. The
region R(P) is the set of fired pixels in the window that are 8-connected to
P by a path of fired pixels inside the window. R(P) is empty when P is not
fired.

3.3 Seed rule
-------------

P is a seed when all of the following hold:

* P is fired;
* no pixel of R(P) lies in row z at a column left of c;
* no fired pixel in row z-1 is 8-adjacent to a pixel of R(P) in row z.

Only own columns (x = 1 to 16) hold seeds. A cluster whose bounding box fits
W columns by F rows gives exactly one seed, at its first pixel (lowest z,
then lowest x). A cluster that crosses a sector border can give one seed on
each side. Such a region contains a halo pixel and is flagged oversize on
both sides. The exhaustive enumeration in the reference model's tests
confirms both statements for every shape at every column.

3.4 Region figures
------------------

For a seed P = (c, z) with region R:

* ``size`` is the number of pixels in R, saturated at 15;
* the bounding box spans columns xmin to xmax and rows z to zmax of R;
* ``width_code`` is min(3, xmax - xmin), so 3 means four or more columns;
* ``pattern`` has bit dy*W + dx set when pixel (xmin+dx, z+dy) is in R, for
  dx from 0 to W-1 and dy from 0 to F-1;
* ``oversize`` is 1 when xmax - xmin >= W, or R contains a pixel of image
  column 0 or 17, or a fired pixel of the image outside R is 8-adjacent to a
  pixel of R.

Pixels of R beyond column xmin+W-1 are left out of the pattern, which can
only happen to an oversize region. Note that the adjacency test of
``oversize`` reaches columns c-W and c+W and rows z-1 and z+F.

3.5 Shape key and descriptor
----------------------------

The 10-bit shape key is ``{oversize, zero fill, pattern}`` with ``pattern`` in
the low W*F bits and ``oversize`` in bit 9. With the 3 x 3 footprint it is
``{oversize, pattern[8:0]}``. Each seed gives a 20-bit descriptor:

=========  ===============  =======================================
Bits       Field            Value
=========  ===============  =======================================
9:0        ``key``          Shape key
13:10      ``size``         Region size, saturated at 15
17:14      ``row``          Seed row z, 0 to 11
19:18      ``width_code``   min(3, xmax - xmin)
=========  ===============  =======================================

3.6 Compaction
--------------

The seeds of a bunch are ordered by row and then by column, which is group 0
(rows 0 to 5) in position order and then group 1 (rows 6 to 11). Position
order within a group is 16*(z mod 6) + (x - 1). The first four seeds of the
bunch are forwarded, whatever their rows. Seeds 0 and 1 leave in cycle A of
the bunch on lanes 0 and 1, seeds 2 and 3 in cycle B, which is the next
cycle. A lane without a seed has ``desc_valid`` 0 and ``desc_data`` 0. In
cycle A ``desc_overflow`` is the number of the bunch's seeds beyond the first
four, saturated at 127. It is 0 in cycle B and in every cycle that belongs to
no bunch.

4 Classification and topology
=============================

4.1 Template table
------------------

The template table maps a 10-bit key to an 8-bit class code. Four identical
copies exist, one per sector, because each sector looks up both of its lanes
in every cycle. Bits 1:0 of the class code give the class, and bits 7:2 are
stored and read back but not used.

=========  ==========  =================================================
Class      Name        Meaning
=========  ==========  =================================================
0          none        Not counted
1          track       Counted as a track when its row is in the z window
2          wide        Counted as a wide cluster
3          looper      Counted as a looper candidate
=========  ==========  =================================================

The table has no reset. Its contents are kept through both resets and are
undefined after power-up until software has written them.

4.2 Per-sector figures
----------------------

For each sector s and bunch, over the valid descriptors of cycles A and B,
with ``class`` read from the template table at the descriptor's key:

* ``tracks[s]`` counts descriptors with class 1 and
  ``ZWINDOW.Z_LOW <= row <= ZWINDOW.Z_HIGH``;
* ``wides[s]`` counts descriptors with class 2;
* ``loopers[s]`` counts descriptors with class 3, or ``size`` greater than
  ``LOOPER.SIZE_LIMIT``, or ``width_code`` equal to 3;
* ``seeds[s]`` is the number of valid descriptors plus the overflow count.

A descriptor can count as a track and as a looper candidate at once.

4.3 Vetoes and rules
--------------------

Over the four sectors, with sums saturated at the field widths of result
word 0:

* ``seed_total`` is the sum of ``seeds[s]``;
* ``track_total``, ``wide_total`` and ``looper_total`` are the sums of the
  per-sector counts;
* ``sectors_hit`` is the number of sectors with ``tracks[s]`` above 0;
* the noise veto is ``seed_total > NOISE.SEED_LIMIT`` or
  ``pixel_count > NOISE.PIXEL_LIMIT``;
* the looper veto is ``looper_total > LOOPER.COUNT_LIMIT``;
* rule r (0 to 3) passes when ``RULEr.ENABLE`` is 1,
  ``track_total >= RULEr.MIN_TRACKS``, ``sectors_hit >= RULEr.MIN_SECTORS``
  and ``wide_total >= RULEr.MIN_WIDES``;
* the bunch is accepted when any rule passes and neither veto is set.

Every setting used by a bunch is taken from one snapshot of the registers,
made at edge E10 of that bunch (section 6). A register write whose core-side
execution is before that edge applies to the bunch, a later one does not.

5 Result words
==============

Each bunch produces two result words on consecutive cycles with
``result_valid`` high and ``result_bcid`` equal to the bunch ID. Word 0 is
loaded into the result register at edge E13 and word 1 at E14. The latency
from E0 to the loading of word 1 is 14 core cycles, the same for every bunch
and every sector. ``result_word`` and ``result_bcid`` are 0 while
``result_valid`` is 0.

Result word 0 (decision) has the following fields.

=========  ===================  ====================================================
Bits       Field                Value
=========  ===================  ====================================================
9:0        ``pixel_count``      Fired pixels of the bunch
19:10      ``seed_total``       Seeds over all sectors, overflow included
20         ``noise_veto``       Noise veto
21         ``looper_veto``      Looper veto
25:22      ``rule_pass``        Bit 22+r is 1 when rule r passes
26         ``accept``           Trigger accept
27         ``framing``          A valid map cycle was dropped since the last complete bunch
31:28      ``sector_tracks``    Bit 28+s is 1 when ``tracks[s]`` is above 0
=========  ===================  ====================================================

``framing`` is 1 when at least one framing error was counted after the
previous complete bunch's half 1 (or after reset, or after RUN rose) and up
to this bunch's half 1.

Result word 1 (per-sector counts) holds byte s for sector s, in bits 8s+7 to
8s.

=========  ===================  ====================================================
Bits       Field                Value
=========  ===================  ====================================================
2:0        ``tracks[s]``        0 to 4
5:3        ``wides[s]``         0 to 4
6          ``looper[s]``        1 when ``loopers[s]`` is above 0
7          ``overflow[s]``      1 when the sector had more than four seeds
=========  ===================  ====================================================

6 Latency plan
==============

The pipeline is the same for every sector. Edges are counted from E0.

=======  =============================================  =========
Edge     Station                                        Level
=======  =============================================  =========
E0       Map input register and pairing                 top
E1       Sector input register                          sector
E2       Bunch image loaded                             sector
E3, E4   Window evaluator, group 0                      sector
E4, E5   Window evaluator, group 1                      sector
E5, E6   Compactor selection, group 0 then group 1      sector
E7       Descriptors of cycle A at the sector pins      sector
E8       Descriptors of cycle B at the sector pins;     sector,
         SRAM address register for cycle A              top
E9       Class codes of cycle A captured                top
E10      Class codes of cycle B captured; settings      top
         snapshot
E11      Topology, per-sector figures                   top
E12      Topology, totals, vetoes and rules             top
E13      Result word 0                                  top
E14      Result word 1                                  top
=======  =============================================  =========

The window evaluator takes two edges per group. The first registers the
group's rows of the bunch image. The second registers the region words of
the first four seeds of each row and the row's seed count, and each position
of the group is evaluated once between them.

The compactor waits for group 1 before it forwards anything, so that the
first four seeds of the bunch are classified whatever their rows. This costs
one cycle against the plan's first table and leaves two cycles of reserve.

7 Registers
===========

7.1 Access rules
----------------

The slave accepts a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are
1. IDLE and BUSY transfers get a zero-wait OKAY and have no effect. Only
32-bit transfers (``hsize`` = 2) to word-aligned addresses are supported.
Every register lives in the core domain, so each accepted access crosses to
``clk_core`` and back, with ``hreadyout`` low until it completes. With both
domains out of reset an access completes within 16 ``hclk`` cycles.

An access ends with the two-cycle ERROR response (``hreadyout`` 0 then 1,
``hresp`` 1 in both cycles) and has no effect, but for the template write of
section 8.1, in the following cases:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0;
* the address is not in the register map, or a read-only register is written;
* the core is in reset or not yet ready after its reset (section 8);
* a template access is made while ``CONTROL.RUN`` is 1 or ``STATUS.BUSY`` is 1.

``hrdata`` carries the read data in the last cycle of an OKAY read and is 0
in every other cycle. Reserved bits read as 0 and ignore writes.

7.2 Register map
----------------

The register map is listed below. Addresses are byte offsets.

==========================  ========  ====  ==========================================================  ===========
Address                     Name      Type  Fields                                                      Reset
==========================  ========  ====  ==========================================================  ===========
0x0000                      CONTROL   RW    [0] RUN, [5:4] TEMPLATE_COPY                                0x00000000
0x0004                      STATUS    RO    [0] RUN (a copy of ``CONTROL.RUN``), [1] BUSY               0x00000000
0x0008                      NOISE     RW    [9:0] SEED_LIMIT, [25:16] PIXEL_LIMIT                       0x03FF03FF
0x000C                      LOOPER    RW    [4:0] COUNT_LIMIT, [11:8] SIZE_LIMIT                        0x00000F1F
0x0010                      ZWINDOW   RW    [3:0] Z_LOW, [11:8] Z_HIGH                                  0x00000B00
0x0014                      COMMAND   WO    [0] CLEAR_COUNTERS, reads as 0                              0x00000000
0x0020, 24, 28, 2C          RULE0..3  RW    [4:0] MIN_TRACKS, [10:8] MIN_SECTORS, [20:16] MIN_WIDES,     0x00000000
                                            [31] ENABLE
0x0040                      BUNCHES   RO    [31:0] bunches whose word 0 was sent                        0x00000000
0x0044                      ACCEPTS   RO    [31:0] accepted bunches                                     0x00000000
0x0048                      NOISE_V   RO    [31:0] bunches with the noise veto                          0x00000000
0x004C                      LOOPER_V  RO    [31:0] bunches with the looper veto                         0x00000000
0x0050                      FRAMING   RO    [31:0] framing errors                                       0x00000000
0x2000 to 0x2FFC            TEMPLATE  RW    [7:0] class code of key ``haddr[11:2]``                     none
==========================  ========  ====  ==========================================================  ===========

``STATUS.BUSY`` is 1 while any bunch is between E0 and its E10 edge, which is
while a template lookup can be in flight.

7.3 Template access
-------------------

A template write stores ``hwdata[7:0]`` at the key in all four copies. A
template read returns the copy chosen by ``CONTROL.TEMPLATE_COPY`` in bits 7:0,
with bits 31:8 at 0. Both are refused with ERROR while the trigger runs or a
lookup is in flight, because both ports of every SRAM serve lookups then.
Software stops the trigger by clearing RUN and waits for ``STATUS.BUSY`` to
read 0 before it touches the table. A bunch already past the map input when
RUN falls is finished, its result words are sent and it is counted.

From its execution in the core domain to its acknowledge, a register access
takes one ``clk_core`` cycle, a template write two and a template read four.
The bound of section 7.1 holds for all three.

7.4 Counters
------------

The counters are 32 bits wide and wrap. BUNCHES, ACCEPTS, NOISE_V and
LOOPER_V change at edge E13 of a bunch, FRAMING at the edge that drops a half
0. Writing 1 to ``COMMAND.CLEAR_COUNTERS`` sets all five to 0. A clear and an
increment at the same edge leave 0. A read returns the value before any
change made at the edge at which it executes, so a read while bunches run
returns some value between the counts before and after the transfer.

8 Clocks, resets and modes
==========================

8.1 Core reset
--------------

``rst_core_n`` may be asserted at any time and must stay low for at least 8
``clk_core`` cycles. It is synchronized in the top, and a flop clocked by
``clk_core`` launches both the assertion and the release of the distributed
core reset, so every core register and SRAM pin changes only at a clock edge.
Let edge j be the first rising edge of ``clk_core`` after ``rst_core_n``
falls. The distributed reset is asserted at edge j, and every register of
the top takes its reset value at edge j+1, so a result word that the result
register holds after edge j is still driven until edge j+1 and
``result_valid`` is 0 from edge j+1 on. Let edge k be the first rising edge that samples
``rst_core_n`` high. The distributed reset is released at edge k+2. A core
reset clears ``CONTROL.RUN``, so map cycles are ignored until software sets
RUN again.

Each sector partition takes its reset from its own distribution flop in the
top, which follows the top's distributed reset by one ``clk_core`` cycle. The
edges are listed in the following table.

======================================  =========  =========
Event                                   Top        Sector
======================================  =========  =========
Distributed reset asserted              j          j+1
Registers take their reset values       j+1        j+2
Distributed reset released              k+2        k+3
First edge of normal operation          k+3        k+4
======================================  =========  =========

A write that sets RUN again crosses from the fabric domain only once the
core is ready, and executes several cycles after edge k+4, so the first bunch
that is processed finds every sector out of reset. Descriptors that a sector
sends in its one cycle after edge j reach the topology unit while it is in
reset, so they count in no bunch.

A core reset clears every core register, the configuration and the counters
to the values of section 7.2 and drops every bunch in flight. The template
table keeps its contents. The fabric domain is not reset: an access pending
when the core reset is seen in the fabric domain ends with ERROR. A template
write among them may already have been stored in all four copies; no other
entry changes. Accesses end with ERROR until the core is ready again.
Readiness reaches the fabric domain at most 12 ``hclk`` cycles after edge
k+2. An access that starts in that window ends with ERROR or completes
normally; one that starts later completes normally. ``clk_core`` must run whenever the block is accessed; an
access made while it is stopped may hold the bus until it runs.

8.2 Fabric reset
----------------

``hresetn`` is used as the AHB system delivers it: asserted at any time for at
least 4 ``hclk`` cycles and released synchronously to ``hclk``. It is not
synchronized again, so the slave accepts a transfer in the first ``hclk``
cycle after release. Such a transfer may see wait states while the crossing
settles, and it completes normally unless the core is in reset: it then waits
at most 16 ``hclk`` cycles, completes normally if the core has become ready,
and ends with ERROR otherwise. It is never executed while the core is in
reset, and the bound of section 7.1 does not apply to it.

A fabric reset clears the slave's bus state and the fabric side of the
crossing. The core keeps its configuration and counters and keeps processing
bunches. A write whose request had reached the core before the fabric reset
was seen there takes effect, and one that had not has no effect. No access
is executed in the core that the master did not issue.

8.3 Crossing
------------

Each access crosses as a request toggle from ``hclk`` to ``clk_core`` and an
acknowledge toggle back, with address, data and direction held stable in
``hclk`` registers that no reset clears. Each domain's reset is synchronized
into the other domain by two stages and applied there as a synchronous block
and clear. The toggles pass through four stages, two more than the resets, so
that the clear always arrives before the toggle edge that a reset causes. A
side leaves its block only when the other side's cleared toggle has arrived.

8.4 Modes
---------

In functional mode (``func``) ``scan_enable`` and ``test_mode`` are 0. In scan
shift mode (``shift``) both are 1, both clocks run at 20 MHz from the tester,
the clock gates are open and the reset synchronizers are bypassed, so that
``rst_core_n`` drives the distributed core reset of the top and of every
sector directly.
