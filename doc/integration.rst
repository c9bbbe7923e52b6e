.. ===========================================================================
.. integration.rst : hand-off and boundary rules for chip integration
.. ===========================================================================

================================
Bodrum-CST integration notes
================================

Bodrum-CST is delivered as one hard block, ``bodrum``, with four instances of
the hardened ``sector`` partition inside it. The die is 2585.20 by 1216.52 um,
larger than the 2467.44 by 1196.12 um of the specification because the
sector is built at 579.14 by 489.76 um (specification, section 7.2). The block has
two asynchronous clock inputs, a core reset and a fabric reset, a 384-bit
map input on the west edge, a result output on the east edge, an AHB-Lite
slave and 20 scan chains on the north edge, and one core supply with its
ground. The ports and registers are defined in the interface specification.
Its architecture, floorplan and budgets are given in the specification.

1 Hand-off views
================

The views handed to chip integration are listed below. ``make handoff``
builds them from a clean checkout into ``build/bodrum/handoff`` and
``build/sector/handoff``. The sector's views are needed only to time or
check the block flat, since the top's views hold the sectors.

=========  ==================  ==================================================================
View       Levels              Contents
=========  ==================  ==================================================================
GDS        ``bodrum``,         Layout, with the sectors and SRAMs in place in the top's GDS
           ``sector``
LEF        ``bodrum``,         Abstract with outline, pins and routing blockages, for placing
           ``sector``          the block
Liberty    ``bodrum``,         Timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
           ``sector``          each written in a session of its own
Netlist    ``bodrum``,         Gate-level Verilog after routing
           ``sector``
SPEF       ``bodrum``,         Extracted parasitics of the routed layout at the same three
           ``sector``          corners
SDC        ``bodrum``,         Constraints, one file per mode (``func`` and ``shift``), written
           ``sector``          as sign-off reads them
=========  ==================  ==================================================================

The SRAM macro has a typical Liberty view only. Every timing figure of the
block that rests on it, including the block's own Liberty view, is an
estimate.

2 Pins
======

Every signal pin lies on the north, west or east edge, as listed below. The
south edge carries no signal pin.

=======  =====  =========================================================================
Edge     Pins   Ports
=======  =====  =========================================================================
West     397    ``map_data[383:0]``, ``map_valid``, ``map_bcid[11:0]``
East     45     ``result_word[31:0]``, ``result_bcid[11:0]``, ``result_valid``
North    134    ``clk_core``, ``rst_core_n``, ``hclk``, ``hresetn``, the AHB-Lite ports,
                ``scan_enable``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
=======  =====  =========================================================================

The slave does not use HBURST, HPROT or HMASTLOCK, so the block has no such
ports. The bus fabric must not expect them.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods in both modes
are given below.

============  ============  ============  ==============================================================
Clock         ``func``      ``shift``     Use
============  ============  ============  ==============================================================
``clk_core``  12.5 ns       50 ns         Trigger pipeline, SRAMs and registers. It must run whenever
                                          the block is accessed; an access made while it is stopped may
                                          hold the bus until it runs.
``hclk``      20 ns         50 ns         AHB-Lite bus interface
============  ============  ============  ==============================================================

The block is timed with a setup uncertainty of 0.4 ns on ``clk_core`` and
0.6 ns on ``hclk``, and a hold uncertainty of 50 ps on both.

3.2 Resets
----------

Both resets are active low. Their use at the boundary is given below, with
the minimum widths of section 8 of the interface specification.

==============  ================================  ==================================  ==========================
Reset           Assertion                         Release                             Minimum low time
==============  ================================  ==================================  ==========================
``rst_core_n``  At any time, asynchronous         At any time, synchronized inside    8 ``clk_core`` cycles
``hresetn``     At any time                       Synchronous to ``hclk``, timed as   4 ``hclk`` cycles
                                                  an AHB-Lite input
==============  ================================  ==================================  ==========================

Each reset can be applied alone. A core reset clears the configuration and
counters but keeps the template table, and a fabric reset leaves the core
running with its configuration. Section 8.1 of the interface specification
gives when map cycles are processed again after a core reset and when the
AHB-Lite slave answers again. An access made before the core is ready ends
with ERROR, so software waits or retries after a core reset.

3.3 Boundary timing
-------------------

The port timing that the block is signed off against is listed below. Each
delay counts from the mean arrival of its clock at the block's registers,
not from the clock pin; the hand-off SDC names the register nearest that
mean as the reference pin. Input delays are given after that arrival, and
output delays are the time that the external receiver needs before the
next one. Every minimum delay is 0 ns. Against the edge at the clock pin,
add the arrival to every input delay, minimum and maximum, and take it from
every output delay.

===================================================  ============  ==================  ===================
Ports                                                Clock         Input delay, max    Output delay, max
===================================================  ============  ==================  ===================
``map_data``, ``map_valid``, ``map_bcid``            ``clk_core``  5.0 ns
``result_word``, ``result_bcid``, ``result_valid``   ``clk_core``                      5.6 ns
AHB-Lite inputs, ``hresetn``                         ``hclk``      11.0 ns
``hrdata``, ``hreadyout``, ``hresp``                 ``hclk``                          10.0 ns
===================================================  ============  ==================  ===================

The mean arrival after the rising edge at the clock pin is given below,
from the top's sign-off timing records in ``func`` of the clean run of
``fe004f6`` (the mean over its 1,872 ``clk_core`` and 84 ``hclk``
registers).

============  ================  ================  ================
Clock         ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
============  ================  ================  ================
``clk_core``  5.00 ns           2.80 ns           1.85 ns
``hclk``      0.68 ns           0.38 ns           0.25 ns
============  ================  ================  ================

The result latency is 14 ``clk_core`` cycles from the edge that samples a
bunch's second half-map to the edge that loads its second result word. It is
the same for every bunch and every sector.

4 Modes and scan
================

The block has two modes, set by the test ports as listed below.

=============  ===================  ================  ===========================================
Mode           ``scan_enable``      ``test_mode``     Clocks
=============  ===================  ================  ===========================================
``func``       0                    0                 ``clk_core`` 80 MHz, ``hclk`` 50 MHz
``shift``      1                    1                 Both at 20 MHz from the tester
=============  ===================  ================  ===========================================

In ``shift`` every clock gate is open, and ``test_mode`` bypasses the core
reset synchronizer so that ``rst_core_n`` drives the distributed core reset
directly. Both resets are held high while the chains shift.

The chains are listed below. No chain crosses a clock domain, and each holds
at most about 1,250 flops, so one load takes about 62.5 us at 20 MHz.

=========================  ====================  ===============
Chains                     Level                 Clock
=========================  ====================  ===============
0 to 15 (4s to 4s+3)       Sector s              ``clk_core``
16 to 18                   Top                   ``clk_core``
19                         Top                   ``hclk``
=========================  ====================  ===============

5 Template loading
==================

The template table has no reset. Its contents are undefined after power-up
and kept through both resets, so it is loaded once after power-up and again
only when the classes change. Every template access must be a 32-bit
transfer, and the table is reached at byte address 0x2000 + 4 x key. The
table is loaded by the following procedure:

#. Write ``CONTROL`` with RUN at 0. A bunch already past the map input is
   finished, and its result words are sent.
#. Read ``STATUS`` until BUSY reads 0.
#. Write the class code of every key in bits 7:0. Each write stores the code
   in all four copies.
#. For each copy 0 to 3, write ``CONTROL`` with RUN at 0 and TEMPLATE_COPY at
   the copy, then read every key back and compare bits 7:0.
#. Write ``CONTROL`` with RUN at 1.

A template access while RUN or BUSY is 1 ends with ERROR and has no effect.
The thresholds and rules can be written at any time, and each bunch uses one
snapshot of them (section 4.3 of the interface specification).

6 Power
=======

The block has one core supply and one ground, common to the standard cells
and the SRAMs. They enter on met5 at the ends of the top's met5 straps on the
west and east edges. The layers of the grid are given below.

==========  ==============================================================
Level       Layers
==========  ==============================================================
Top         met1 rails, met4 straps outside the partitions, met5 straps
            over the whole die
Sector      met1 rails, met4 straps, supply pins on met4
SRAM        Supply pins ``vccd1`` and ``vssd1`` on met4, joined to met5
            by via4
==========  ==============================================================

The block keeps its static IR drop within 3% of each rail, measured from
its supply pins, as 1.0% inside a sector and 2.0% in the top. The analysis
assumes 3 mW for each SRAM; the SRAM's power is otherwise only what its
typical-only Liberty view states, so the SRAM's share of power and drop is
an estimate. No top-level signal uses met5 over a partition.

The measured figures are given below, from the sign-off runs named. Power
is that of the sustained workload bench (``test=workload``, functional mode,
tt_025C_1v80), each sector counted with the figure of its own run.

==========  =====================  =================================  ==========================================
Level       Power                  Static IR drop (share)             Run
==========  =====================  =================================  ==========================================
Sector      6.61 mW                0.008% (1.0%)                      ``signoff run signoff/sector.toml`` on the
                                                                      35% sector (runs/sector_outline.rst,
                                                                      section 6)
Top         63.85 mW in all, of    VDD 0.184%, VSS 0.186% (2.0%),     ``signoff run signoff/bodrum.toml`` in the
            which 50.52 mW in the  fed at the 58 met5 strap ends of   clean run of ``6d0ed1c``
            sectors and SRAMs      each rail                          (runs/clean_signoff.rst, section 12)
==========  =====================  =================================  ==========================================
