.. ===========================================================================
.. specification.rst : architecture, floorplan and budgets of Bodrum-CST
.. ===========================================================================

===========================
Bodrum-CST specification
===========================

Bodrum-CST is a cluster-shape trigger processor for one barrel layer of a
monolithic pixel tracker. For every 25 ns bunch crossing it reads a 64 (phi)
by 12 (z) fast-OR map, finds small clusters in four phi sectors, classifies
up to four clusters per sector by table lookup and sends two 32-bit result
words. The core clock runs at 80 MHz, so a bunch occupies exactly two core
cycles and the design accepts one bunch every two cycles without deadtime.

The design is built in sky130hd. One sector partition is hardened once and
placed four times, and the top level holds the map input, the classifier
with its four SRAMs, the topology unit, the AHB-Lite slave and the result
register. Everything that is seen at the ports and registers, including every
bit-exact rule, is given in the interface specification. This document gives
the architecture behind it, the floorplan and the budgets.

1 Design
========

The map enters on the west edge and the results leave on the east edge, so
data flows across the die from west to east. The planned size of each level
is given below. The cell counts are the plan's estimate, and the first
synthesis replaces them.

==========  ==========  ===============  =====================================================
Level       Module      Planned cells    Contents
==========  ==========  ===============  =====================================================
Partition   ``sector``  18,000 each      Aligner, window evaluator, compactor
Top         ``bodrum``  10,000           Map input, classifier, topology, AHB-Lite slave,
                                         result register
Total       ``bodrum``  82,000           Four sectors and the top, plus four SRAMs
==========  ==========  ===============  =====================================================

The first synthesis of the sector gave 17,284 cells at the 3 by 3 footprint.
At that count the window evaluator still evaluated every position twice, once
for the seed flag and once more a cycle later for the region word and border,
so about half of its cells repeated a region fill and every band bit drove
two sets of evaluators. The 50% outline did not route on met1 to met4 with
that netlist. Each position is now evaluated once (section 2.1), and the
synthesized sector counts are given below.

=========  ===============  ===============  ===================
Footprint  Evaluated twice  Evaluated once   Cell area, once
=========  ===============  ===============  ===================
3 by 3     17,284           14,282           87,608 um2
2 by 4     13,207           11,560           72,653 um2
2 by 3     9,508            8,609            57,797 um2
=========  ===============  ===============  ===================

Three paths cross long distances and cannot be pipelined away, because every
station on them comes out of the latency budget. They are the 384-bit map
fan-out to the far sectors, the descriptor buses into the SRAMs and the
phi-wrap halo between the outermost sectors. The floorplan in section 7 and
the budgets in section 10 are arranged around them.

2 Units
=======

2.1 Sector partition
--------------------

The sector partition contains the three units listed below. Each sector owns
16 phi columns and sees one halo column from each neighbour.

=========================  ==========================================================
Unit                       Function
=========================  ==========================================================
``sector_aligner``         Registers the sector's 96 bits, exchanges the border
                           columns with both neighbours and builds the bunch image
``window_evaluator``       Evaluates 96 positions per cycle, finds seeds and reports
                           each region's figures and shape key
``cluster_compactor``      Forwards the bunch's first four seeds as descriptors and
                           counts the rest
=========================  ==========================================================

The aligner keeps the half-0 rows in a clock-gated register. On each half 1
it loads the complete 18 by 12 image (16 own columns and one halo column on
each side) into a second clock-gated register, which holds it until both
groups' bands are registered while the next bunch's half 0 arrives. Sector 3's upper
neighbour is sector 0, so the ring closes across the phi wrap.

The evaluator holds 96 position evaluators, one per position of a group.
Group 0 (rows 0 to 5) is evaluated in the first cycle and group 1 (rows 6 to
11) in the next, so one evaluator serves the whole bunch. The footprint is
3 by 3. The evaluator is parameterized for 2 or 3 columns and 3 or 4 rows, so
that a different footprint can be chosen after trial synthesis without a new
architecture. The region, seed rule, oversize test and shape key are defined
in sections 3.1 to 3.5 of the interface specification.

Each position evaluator resolves its region and decides the seed rule, and
passes on the region mask with the part of the oversize test that needs the
ring of pixels around the window. The figures that follow from the mask
alone (size, bounding box, pattern, width and key) are encoded only for the
four forwarded seeds, one encoder per lane, because a descriptor encoder is
larger than a whole position evaluator. This saves about 5,500 cells per
sector and gives the same descriptors bit for bit.

The image register holds a bunch until both groups' bands are registered, at
E3 for group 0 and at E4 for group 1, and each group is evaluated from its own
band. The band of group g holds rows 6g-1 to 6g+5+F over all 18 image
columns, with rows outside 0 to 11 read as 0. At F = 3 these are rows -1 to
8 for group 0 and rows 5 to 11 for group 1, so the band carries the row
above the group that the seed rule reads, the window rows below the group
and the ring row of the oversize test. Each position is evaluated once, in
the cycle after its band is registered. One
region fill gives the seed flag, the region mask and the border flag, and the
first four seeds of each row are selected in the same cycle. Of two
neighbouring positions at most one is a seed, so each pair is reduced to one
candidate first. The candidate's mask is chosen by the left pixel of the pair,
which comes straight from the register, so only the seed flags wait for the
seed rule. This cycle holds the deepest register path of the partition, about
10.7 ns of the 12.5 ns period when placed at ss_100C_1v60 without OCV. Should
it miss at sign-off, the row selection moves into a station of its own on
every sector alike, which makes the latency 15 cycles.

Two limits of the interface specification are never reached, so no logic is
built for them. Two seeds are never 8-adjacent, so a bunch has at most 48
seeds per sector and ``desc_overflow`` never exceeds 44, and a region holds
at most 13 pixels, so ``size`` never saturates.

The compactor collects the seeds of both groups before it forwards anything.
It then sends seeds 0 and 1 on the two lanes in the first cycle and seeds 2
and 3 in the second, and it reports the number of further seeds once per
bunch. The first four seeds of a bunch are therefore classified whatever
their rows, and the latency never depends on the data. The ordering and the
overflow count are given in section 3.6 of the interface specification.

2.2 Top level
-------------

The top contains four units and the wrappers of the kit's cells, as listed
below.

=========================  ==========================================================
Unit                       Function
=========================  ==========================================================
``map_input``              Registers the map pins, pairs the half-maps, counts
                           framing errors and distributes each sector's slice with
                           a valid and a half flag
``shape_classifier``       Holds the four template SRAMs and looks up both lanes of
                           every sector in every cycle
``topology_unit``          Counts classes per sector, applies the noise and looper
                           vetoes and the multiplicity rules, and writes two result
                           words per bunch
``ahb_slave``              AHB-Lite slave on ``hclk``, with the register block and
                           the window onto the template table in the core domain
``template_ram``           Wrapper of ``sky130_sram_1kbyte_1rw1r_8x1024_8``
``clock_gate``             Wrapper of ``sky130_fd_sc_hd__sdlclkp``
``sync_bit``               Multi-stage single-bit synchronizer
``reset_sync``             Core reset synchronizer and distribution flops
=========================  ==========================================================

Sector s looks up lane 0 on port 0 and lane 1 on port 1 of SRAM s, so both
ports of every SRAM are busy on every cycle of a run. Template writes and
reads therefore use port 0 only while the trigger is stopped and no lookup is
in flight. The noise veto uses both the seed count and the bunch's fired-pixel
count, because a burst that fires the whole map leaves no seed at all. The
classification and topology rules are given in section 4 of the interface
specification and the register map in section 7.

The map input register drives the 384 data bits once, and each bit goes to
one sector only. The valid and half flags reach all four sectors, so
``map_input`` holds four copies of each flag register, one per sector, and
each copy drives only its own sector's pins. Placement can then put each
copy beside the sector that it feeds, instead of driving all four sectors
from one register over several millimetres. All copies take the same value
at the same edge (E0), and a keep attribute stops synthesis from merging them.

3 Pipeline and latency
======================

Latency is counted from the edge that samples a bunch's second half-map (E0)
to the edge that loads its second result word. The statement of work requires
it to be constant and at most 16 core cycles. The plan uses 14, and two
cycles are held in reserve for stations that closure may need. A station that
is added later must be added on every sector path alike.

The compactor waits for group 1 before it forwards anything, which costs one
cycle against a compactor that forwards group 0 at once. That cycle buys the
classification of four clusters per sector for every split of seeds between
the two groups. The edges of every station are listed in section 6 of the
interface specification. The following table shows where each station is
placed and which wire its output drives.

==================  ==========  ================================================  ==================================
Place               Edges       Stations                                          Output wire
==================  ==========  ================================================  ==================================
West strip          E0          Map input register, pairing                       Map slice, 20 um, or 750 um
                                                                                  through a sector feedthrough
Sector              E1          Sector input register                             Halo columns, 30 um or 720 um
Sector              E2 to E6    Image register, evaluator, compactor selection    Inside the partition
Sector, east pins   E7, E8      Descriptor registers, cycle A then cycle B        Descriptor bus, 600 to 1,700 um
Classifier          E8 to E10   SRAM address register (in the macro), class       Inside the top
                                codes of cycles A and B
Topology strip      E10 to E12  Settings snapshot, per-sector figures, then       Inside the strip
                                totals, vetoes and rules
Result register     E13, E14    Result word 0, then word 1                        Output pins
==================  ==========  ================================================  ==================================

The map slice, the halo columns and the descriptor bus each run from a
register to a register in one core cycle with no station between. Their
budgets are set in section 10.

4 Clocks
========

Two asynchronous clock domains exist. The clocks, their periods in both modes
and their uncertainties are given below.

============  ==========  ==========  ==============  =============  ============  =============================
Clock         ``func``    ``shift``   Setup uncert.   Hold uncert.   Enters at     Clocks
============  ==========  ==========  ==============  =============  ============  =============================
``clk_core``  12.5 ns     50 ns       0.4 ns          50 ps          North edge    Trigger pipeline, SRAMs,
                                                                                   every partition register,
                                                                                   every register of the
                                                                                   register block
``hclk``      20 ns       50 ns       0.6 ns          50 ps          North edge    AHB-Lite bus interface and
                                                                                   the fabric side of the
                                                                                   crossing
============  ==========  ==========  ==============  =============  ============  =============================

In scan shift both clocks run at 20 MHz from the tester through the same
pins. Every register of the register block lives in the core domain, so
``hclk`` clocks only the bus interface, the held address and data of the
crossing and its toggles. Every path between the domains passes through the
crossing of section 5.3, and the specification's limit bounds each one by a
maximum delay of at most one core period (12.5 ns).

The ``clk_core`` tree starts at the north pin and reaches the top's
registers, the four SRAMs and the ``clk_core`` pin of every sector. That pin
lies on the sector's north edge in R0, so in the mirrored bottom row it faces
the south margin of the die. Each sector builds its own tree from that pin.

Clock gates are ``sdlclkp`` cells behind the ``clock_gate`` wrapper. Their
test enable is driven by ``scan_enable`` or ``test_mode``, so every gate is
open in scan shift. The gated groups are the following:

* the aligner's half-0 register and its image register
* the configuration and shadow registers
* the counters
* the template write staging

5 Resets
========

5.1 Core reset
--------------

``rst_core_n`` enters on the north edge. It clears a two-stage synchronizer
asynchronously, and a plain ``clk_core`` flop after the synchronizer launches
both the assertion and the release of the distributed core reset. The
partitions receive it on ``rst_n`` as an ordinary timed net and use it as a
synchronous reset. An asynchronous assertion that reached the SRAM control
pins during a template write could corrupt other entries of the table, which
has no reset and is kept through both resets. Because the flop launches both
edges, every core register and SRAM pin changes only at a clock edge, and the
reset paths into the SRAM pins are timed like any other path.

Each sector partition has its own distribution flop, loaded from the top's
flop and placed beside the sector's ``rst_n`` pin, so the reset of every
sector is one register-to-pin hop. A sector's reset therefore asserts and
releases one cycle after the top's. A keep attribute stops synthesis from
merging the four flops. The flops take the top's flop, never a synchronizer
stage, as their input, so no synchronizer stage gains a second load.

In scan shift ``test_mode`` bypasses the synchronizer and every distribution
flop, so ``rst_core_n`` drives the top's and every sector's reset directly.
The minimum width, the release edges and the first map cycle that is
processed are given in section 8.1 of the interface specification.

5.2 Fabric reset
----------------

``hresetn`` is used as the AHB system delivers it, released synchronously to
``hclk``. It is not synchronized again, because a second synchronizer would
hold the slave in reset for two cycles after the master may start its first
transfer, and that transfer would be lost. Its release is timed as an input
like the other AHB-Lite inputs, with recovery and removal checks.

5.3 Crossing
------------

Each access crosses as a request toggle from ``hclk`` to ``clk_core`` and an
acknowledge toggle back, with address, data and direction held in ``hclk``
registers that no reset clears. A reset of either domain must not let a stale
toggle complete or replay an access. Each domain's reset is therefore
synchronized into the other domain by two stages and applied there as a
synchronous block and clear. The toggles pass through four stages, two more
than the resets, so the clear always arrives before the toggle edge that the
reset causes. A side leaves its block only when the other side's cleared
toggle has arrived. What a reset of one domain alone does at the ports is
given in sections 8.1 to 8.3 of the interface specification.

6 Memories
==========

Each sector has its own copy of the template table in one
``sky130_sram_1kbyte_1rw1r_8x1024_8`` macro, 1024 words of 8 bits, with one
read-write port and one read port. The macro measures 455.3 by 446.5 um. The
port 0 pins lie on its west and south edges, the port 1 pins on its east and
north edges, and its supplies (``vccd1``, ``vssd1``) on met4. The use of the
ports is given below.

======  ===========  =============  ===============================  =====================================
Port    Kind         Pins           While running                    While stopped and not busy
======  ===========  =============  ===============================  =====================================
0       Read-write   West, south    Lane 0 lookup of the sector      Template write to every copy, template
                                                                     read of the selected copy
1       Read         East, north    Lane 1 lookup of the sector      Idle
======  ===========  =============  ===============================  =====================================

The kit ships a typical Liberty view only. Its timing carries a 10% derate,
and every timing figure that rests on it is an estimate. Read data appears
about 0.4 ns after the falling clock edge in that view. The macro's 0.04 ns
slew limit on the address and mask pins is met by no cell of the library, so
it is listed as a macro-pin exception with that reason. Each SRAM is assumed
to draw 3 mW for the power grid and the IR analysis.

The port 0 read data of every SRAM is registered beside the macro. The same
register gives lane 0's class code to the lookup, and a template read takes
its data from it, so the read-back path to the register block starts at a
register instead of at the macro's output, whose timing rests on the
typical-only view. A template read therefore ends one core cycle later than
it would from the macro's output, and the lookup latency is unchanged.

7 Floorplan
===========

7.1 Partition outline
---------------------

The statement of work sets the partition outline from 50% utilization of the
sector's cell area after scan insertion. The plan's estimate below gave the
first outline; the synthesized netlist then replaced the estimate.

==============================  ==============  ===========================================
Quantity                        Value           Basis
==============================  ==============  ===========================================
Cells per sector                18,000          Plan estimate
Area per cell                   11 um2          Plan estimate, scan flops included
Cell area                       0.198 mm2       18,000 x 11 um2
Utilization                     50%             Statement of work
Outline area                    0.40 mm2        Cell area / 0.5
Outline height                  580 um          Chosen so that the die is about twice as
                                                wide as tall, section 7.2
Outline width                   690 um          0.40 mm2 / 580 um
==============================  ==============  ===========================================

The netlist of the RTL freeze has 17,284 cells of 5.8 um2 on average,
about half the planned area per cell, so it has about twice the pins and
wires per um2 that the plan assumed. The outline from its cell area is
given below for both utilizations. The aspect ratio is the plan's 580 / 690,
and both edges are rounded to the placement grid.

The netlist that evaluates each position once (section 2.1) has 14,282
cells of 6.1 um2 on average, and the same floorplan script gives it the
outlines below.

==============================  ======================  ======================
Quantity                        Specified, 50%          Built, 35%
==============================  ======================  ======================
Outline (um)                    520.72 x 440.80         579.14 x 489.76
Outline area                    0.230 mm2               0.284 mm2
Routes on met1 to met4          No (five attempts)      Yes, 0 router markers
==============================  ======================  ======================

In the frozen outline global routing overflowed in four attempts, and the
attempt without overflow left 24,515 router markers after two passes,
mostly met1 shorts. At 35% the sector routed with six electrical pins over
their limits at repair margins of 40%, and clean at 50%, so it is built at
35% with those margins. It was first built at 30% (624.68 x 527.84 um).
The frozen outline stands as a miss in the sign-off pending list. The
sector's outline record gives the runs.

The pin load of each partition edge in R0 is given below. At the met3 pitch
of 0.68 um the built 489.76 um edge offers about 720 tracks, so even the
west edge uses fewer than a third of them.

=======  =====  ================================================================
Edge     Pins   Ports
=======  =====  ================================================================
West     245    ``map_in_*`` (98), ``map_thru_in`` (98), ``desc_thru_in`` (49)
East     196    ``desc_*`` (49), ``map_thru_out`` (98), ``desc_thru_out`` (49)
South    24     Halo ports, at the west end, interleaved
North    12     ``clk_core``, ``rst_n``, ``scan_enable``, ``test_mode``, scan chains
=======  =====  ================================================================

The halo pins are interleaved so that ``halo_lo_out[i]`` stands beside
``halo_hi_in[i]`` and ``halo_hi_out[i]`` beside ``halo_lo_in[i]``. A mirrored
twin across the middle channel then finds its partner pin one track away.

7.2 Die
-------

The four sectors form a 2 by 2 block in sector order around a ring, so every
phi neighbour abuts across one channel and the wrap between sectors 3 and 0
is as short as the other links. The bottom row is mirrored about the x axis,
so every halo pin faces the middle channel. The objects of the top are placed
as follows.

==========================  ======================================  ===========
Object                      Place (lower left, um)                  Orientation
==========================  ======================================  ===========
Map input strip             x 10 to 60, full partition height
Sector 3, sector 0          (70.84, 60.36), (70.84, 580.04)         MX, R0
Sector 2, sector 1          (679.88, 60.36), (679.88, 580.04)       MX, R0
SRAM 3, SRAM 2              (1359.76, 78.74), (1875.88, 78.74)      MX
SRAM 0, SRAM 1              (1359.76, 596.24), (1875.88, 596.24)    R0
AHB slave and registers     North of the SRAMs, below the AHB pins
Topology and result strip   x 2391.18 to 2575.18
Die                         2585.20 x 1216.52
==========================  ======================================  ===========

The die size follows from the objects across and up the die. Partition
origins snap to 0.92 um in x and 0.68 um in y, and each SRAM top edge lies
0.8 um above a multiple of 6.9 um. The upper SRAM row counts from the
lower one, at least 70 um above it. The sums for the built 35% outline are
given below.

=========================================  =================  =========================================
Item                                       Across (um)        Up (um)
=========================================  =================  =========================================
Edge margin                                10                 60.36 (partitions), 78.74 (SRAMs)
Map input strip and its gap                50 + 10.84
Sector, channel, sector                    579.14 + 29.90     489.76 + 29.92 + 489.76
                                           + 579.14
Gap to the SRAMs                           100.74
SRAM, gap, SRAM, gap                       455.30 + 60.82     446.46 + 71.04 + 446.46
                                           + 455.30 + 60.00
Topology and result strip                  184
AHB band above the SRAMs                                      173.5 (to 1216.2, rounded up)
Edge margin                                10.02
Total                                      2585.20            1216.52
=========================================  =================  =========================================

The die is 2.13 times as wide as tall and covers 3.145 mm2. The partitions
and the SRAM column share one middle line, and the AHB band above the SRAMs
sets the height. The SRAMs keep at least 60 um from each other across the die,
70 um between their rows, 60 um from the topology strip and 100 um from the
partitions, where every descriptor bus
turns; soft blockages keep logic out of the SRAM channels.

At the specified 50% outline (520.72 x 440.80 um) the same floorplan
script gives a die of 2467.44 x 1196.12 um (2.951 mm2, 2.06 times as wide
as tall), with the SRAM column and its AHB band setting the height. A top
with an earlier sector view of that size routed clean; the outline is the
listed miss of section 7.1.

7.3 Channels
------------

The channels between partitions are 30 um wide. The middle channel (y 640 to
670) holds about 44 met3 tracks, of which about 35 are usable. The halo links
between sectors 0 and 1 and between sectors 2 and 3 run along it on met3 and
take 24 of them. The links between sectors 0 and 3 and between sectors 1 and
2 cross it directly. The bunch ID and the framing flag run in the north
margin instead, so the channel keeps its spare tracks. The channel between
the columns (x 760 to 790) is crossed straight by the feedthrough buses
between abutting sectors.

The map enters on the west edge and the results leave on the east edge.
AHB-Lite, scan, ``clk_core`` and ``rst_core_n`` use the north edge.

8 Power
=======

The power grid is built in two levels whose layers are given below. No
top-level signal crosses a partition on met5, so met5 is left to the grid.

==========  ===========  ==========================================  ===============================
Level       Rails        Straps                                      Supply pins
==========  ===========  ==========================================  ===============================
Sector      met1         met4                                        met4
Top         met1         met4 outside the partitions, met5 over the  met5 strap ends, west and east
                         whole die, via4 to partition and SRAM pins  edges
SRAM        Macro's own  Macro's own                                 ``vccd1``, ``vssd1`` on met4
==========  ===========  ==========================================  ===============================

The supplies enter at the ends of the met5 straps on the west and east edges.
The drops of the two levels add, so the static IR limit of 3% per rail is
divided between them as follows.

=========  ======================
Level      Share of each rail
=========  ======================
Sector     1.0%
Top        2.0%
Total      3.0%
=========  ======================

The IR analysis assumes 3 mW for each SRAM, 12 mW for the four.

9 Scan
======

Every flip-flop is a scan flop. The 20 chains are split between the levels as
given below. Their numbering is given in section 1.1 of the interface
specification.

==========  ======  ==========  ===========================
Level       Chains  Clock       Flops per chain
==========  ======  ==========  ===========================
Sector      4       clk_core    At most about 1,250
Top         3       clk_core    At most about 1,250
Top         1       hclk        At most about 1,250
==========  ======  ==========  ===========================

No chain crosses a clock domain. The chains are stitched by placement after
global placement. At 20 MHz a chain of 1,250 flops shifts in 62.5 us.

10 Partition budgets
====================

One set of partition budgets serves all four placed contexts. The starting
budgets are given below, and the flat timing run across both levels decides
the final ones.

=================================  ===========================================================
Ports                              Budget within 12.5 ns
=================================  ===========================================================
``map_in_*``                       Arrive at most 4.5 ns after the edge, captured at the pin
``map_thru_*``, ``desc_thru_*``    At most 2.5 ns from input to output
``desc_*`` outputs                 Leave at most 2.0 ns after the edge, from registers at the
                                   pins
``halo_*_out``                     Leave at most 1.5 ns after the edge
``halo_*_in``                      Arrive at most 4.5 ns after the edge
=================================  ===========================================================

The longest descriptor path runs from sector 0 or 3 through the feedthrough
of its neighbour to a lane 1 pin on the far side of an SRAM. It spends 2.0 ns
leaving the sector, up to 2.5 ns in the feedthrough and about 2 ns in up to
1.7 mm of repeated top wiring with the lookup and load multiplexer, 6.5 ns in
all. The period less the setup uncertainty is 12.1 ns, which leaves about
5.6 ns for the SRAM's setup time and the clock arrival at the macro. That
setup time comes from the typical-only view, so the margin is an estimate.
A far sector's map slice spends up to 2.5 ns of its 4.5 ns in the
feedthrough of the near sector. The halo budget leaves 3.0 ns for the top
wiring of a link, the longest of which runs 720 um along the middle channel.

11 Bus plan
===========

Every bus between the levels is listed below with its planned route. These
are plan figures. The measured bus plan, with routed lengths, is kept in its
own document, and the routed top must match it.

=============================  =======  =========================  ==================  ========  ==================================
Bus                            Bits     From, to                   Length              Stations  Route
=============================  =======  =========================  ==================  ========  ==================================
Map slices, sectors 0 and 3    2 x 98   Input strip to sector      20 um               None      met3
Map slices, sectors 1 and 2    2 x 98   Input strip to sector      750 um              None      Feedthrough of sector 0 or 3
Descriptors, sectors 1 and 2   2 x 49   Sector to SRAM 1 or 2      600 to 1,700 um     None      met3 and met4 in the top, lane 1
                                                                                                 around its SRAM
Descriptors, sectors 0 and 3   2 x 49   Sector to SRAM 0 or 3      700 um, then 60 to  None      Feedthrough of sector 1 or 2,
                                                                   1,000 um                      then met3 and met4
Halo links 0-3 and 1-2         2 x 12   Across the middle channel  30 um               None      met2 and met4
Halo links 0-1 and 2-3         2 x 12   Along the middle channel   720 um              None      met3 in the channel
Bunch ID and framing           14       Input strip to topology    2,600 um            None      met3 in the north margin, repeated
Template write port            20       AHB block to four SRAMs    1,000 um            None      met3 and met4
=============================  =======  =========================  ==================  ========  ==================================

Feedthroughs are buffered wires with no register, so they add no station.
Every instance carries every feedthrough because the four instances are one
hardened macro, and the top ties the unused feedthrough inputs to 0.
