.. ===========================================================================
.. bodrum_place.rst : top level from synthesis to detailed placement
.. ===========================================================================

==================================
Top level placed with the abstract
==================================

The top level ``bodrum`` was synthesized with ORFS, the sector as a black box
by its abstract and the SRAM by its run-time views, and taken through the
project's own stages to detailed placement (``make bodrum-place
bodrum-report bodrum-check-floorplan``). Timing is at ss_100C_1v60 with the
5% OCV derates and the 10% SRAM derate of the SDC, ideal clocks and
placement parasitics. The sector counts by the Liberty view of its abstract,
written before its clock tree, so every figure that crosses a sector pin or
rests on the typical-only SRAM view is an estimate, and section 2 gives a
second figure against the partition budgets.

.. image:: bodrum_place.png

1 Die
=====

The die is derived from the sector's outline in the abstract, 520.26 by
440.80 um, and the plan's margins. Partition origins snap to 0.92 um in x
(met2 and met4 tracks) and 0.68 um in y (met3 tracks, in both
orientations), with each channel rounded down so that it stays within 30 um.
Each SRAM top edge lies 0.8 um above a multiple of 6.9 um. The sums across
the die are given below.

=====================================  ==========  ========================
Item                                   Width (um)  Position (um)
=====================================  ==========  ========================
West margin, map strip, gap            10 + 50 +   Sectors 3 and 0 at 70.84
                                       10.84
Sector, channel, sector                520.26 +    Sectors 2 and 1 at 621.00
                                       29.90 +
                                       520.26
Gap to the SRAMs                       60.26       SRAMs 3 and 0 at 1201.52
SRAM, gap                              455.30 +    SRAMs 2 and 1 at 1717.64
                                       60.82
SRAM, gap                              455.30 +    Strip at 2232.94
                                       60.00
Topology and result strip, margin      184 + 10
Total                                  2426.96
=====================================  ==========  ========================

Up the die the SRAM column (2 x 446.46 um, at least 60 um apart) is taller
than the partition block (2 x 440.80 + 30 um), so it sets the middle line,
60 um plus half its height above the south edge. Both share that line, and
the die reaches the plan's 173.5 um band above the SRAMs for the AHB slave.
The resulting heights are given below.

=====================================  ===========================================
Item                                   Value (um)
=====================================  ===========================================
Middle line                            539.91
Sectors 3 and 2 (MX), 0 and 1 (R0)     y 84.16 and 554.88, channel 29.92
SRAMs 3 and 2 (MX), 0 and 1 (R0)       y 58.04 and 575.54, 71.04 between the rows
AHB band above the SRAMs               173.5, to the die edge at 1196.12
Die                                    2426.96 x 1196.12, 2.03 times as wide as tall
=====================================  ===========================================

The bottom SRAM row is mirrored, so that the port 0 data and address pins of
both rows face the channel between them and the port 1 outputs face the die
margins. The floorplan check passes on the placed database: ring order and
orientations, channels of 29.90 and 29.92 um, SRAM gaps of at least 60 um,
no overlap, all 576 signal pins on their planned edges and no pin on met5.
On a database with sector 3 turned to R0, SRAM 1 moved 40 um from SRAM 0 and
``map_data[5]`` on the east edge it reported six failures and exited with an
error.

2 Results
=========

The top's own cells are counted below, taps left out.

================================  ===========================================
Item                              Value
================================  ===========================================
Synthesized cells                 7,979 standard cells, 1,919 flops, 15 clock gates
Placed cells                      9,900 (97,590 um2), with 462 input and 99 output
                                  port buffers, 230 repair buffers, 299 ties
Taps                              14,468
Scan chains                       16, 17, 18: 611, 612, 612 flops (clk_core);
                                  19: 84 flops (hclk)
Setup WNS, TNS (abstract)         +0.552 ns, 0 ns
Setup WNS, TNS (budget view)      +0.017 ns, 0 ns
Slew, capacitance, fanout         no violation
Global route (trial)              276 overflow, 248 of it on met3
================================  ===========================================

The two worst paths are given below. The first is the fabric reset entering
its core-side synchronizer, which keeps 1.5 ns of the crossing bound after
the AHB input delay. The second is a template read, SRAM 2 port 0 to the
register block in the AHB band, half a cycle from the falling edge.

::

    11.000   11.000 v input external delay
     0.402   11.420 v input2536/X (sky130_fd_sc_hd__buf_4)
    11.975   data required time (max_delay 12.5, setup 0.525)
     0.552   slack (MET)    u_register_block.u_fabric_reset_sync.stage[0]

     6.250    6.250   clock clk_core (fall edge)
     0.473    6.723 v u_shape_classifier.u_template_ram2.u_sram/dout0[0]
     0.233    8.806 v wire3228/X (sky130_fd_sc_hd__buf_6)    eight repeaters
    11.146   data required time
     0.731   slack (MET)    u_register_block.response_data[0]

The abstract's view carries a clock tree path of 4.08 ns (rise) from the
sector's unbuffered clock net, whose pin presents 1.59 pF. With the top's
ideal clocks this comes off every sector output, so a halo output leaves
3.2 ns before the edge (``u_sector3/halo_hi_out[0]``, -3.206 ns). The
abstract figure is therefore optimistic on every path out of a sector. A
second run was placed with the same LEF and a throwaway view whose arcs are
the partition budgets (inputs due 4.5 ns after the edge, feedthroughs
2.5 ns, descriptors out at 2.0 ns, halo out at 1.5 ns, with the 5% derate
taken out). It meets them, with the map valid and half flags into sectors 1
and 2 through the feedthroughs of sectors 0 and 3 as the closest paths.

::

    u_sector2/map_in_half (sector)          4.500    4.483    0.017 (MET)
    u_sector1/map_in_half (sector)          4.500    4.450    0.050 (MET)

Placed against the abstract instead, the same flags arrive 1.26 ns past
their budget, because the abstract's view asks only 0.86 ns of setup there.

The stage run times on four threads are given below.

=============  ========  =============  ========
Stage          Time (s)  Stage          Time (s)
=============  ========  =============  ========
synth          12        place_global   60 to 83
floorplan      1 to 2    repair         16 to 21
power          3         place_detail   3
scan           2         report         3 to 4
=============  ========  =============  ========

3 Decisions
===========

Before the abstract existed the flow ran on a throwaway LEF of the sector's
current placement with a Liberty view made from the partition budgets. These
runs found four causes, each fixed in the flow.

* The ORFS adder map turned the seed total and its compare into 13 kit full
  adders in a ripple (about 1 ns each at ss), which ABC cannot restructure.
  Adders now go through ABC's delay script (empty ``ADDER_MAP_FILE``,
  ``ABC_AREA`` = 1, ``SYNTH_ARGS`` = ``-noabc``), at 1.5 times the cells.
* With the smaller sector the SRAM column set the die height and left 60 um
  above the SRAMs. The AHB slave, the register block and the topology logic
  crowded into it and global routing overflowed over the SRAMs. The die now
  keeps the plan's 173.5 um band.
* The bunch ID pins sat in the middle of the west edge, so the bunch ID
  pipeline was placed along the middle channel, whose met3 tracks the halo
  links need. The pins now enter at the north end of the west edge. Hard
  blockages in the partition channels were tried instead and failed
  legalization (DPL-0036, 18 repair buffers with no row within reach).
* One tie cell drove the 298 tied feedthrough inputs with 4 ns of slew.
  ``repair_tie_fanout`` now gives each load its own tie.
* Each rewired scan output kept the RTL's tie buffer on a net that still
  bore the port's name, so the written netlist had two drivers on
  ``scan_out[16]`` to ``scan_out[19]``. The stitch now removes that buffer.

The effect of each fix is given below.

=======================================  ===================  ====================
Run                                      Before               After
=======================================  ===================  ====================
Adder mapping (throwaway abstract)       WNS -1.865 ns,       WNS -0.544 ns,
                                         TNS -4.359 ns        TNS -1.487 ns
AHB band (throwaway abstract)            overflow 5,155       overflow 550
Tie fan-out (abstract)                   298 slew violations  none
Scan output drivers (abstract)           4 nets with two      none
                                         drivers
Throwaway to real abstract               WNS +0.144 ns        WNS +0.552 ns
=======================================  ===================  ====================

4 Open items
============

* Global routing of the placed top still overflows by 276, mostly on met3
  beside the SRAM column. It is a trial outside the stages and was not
  tuned.
* The sector abstract was written before the sector's clock tree (see
  section 2). Hold is not repaired (no clock tree yet); with ideal clocks it
  reads -0.310 ns.
* One flop each drives the map valid and half flags to all four sector
  pins across both rows, which leaves 17 ps against the budgets. A copy of
  each flag for each row would give margin.
* 66 long-wire repeaters placed over the SRAMs were moved up to 225 um to
  the nearest rows by legalization. Slack held.
* The topology logic is placed in the AHB band next to the register block,
  not in the east strip, which holds only the result register (159 cells).
* Scan chains are stitched, not simulated. Sign-off was run on this
  database only from a scratch configuration carrying the proposed entries:
  ``--early`` gave SIGNOFF PARTIAL (lock, constrained, exceptions, sdc and
  placement pass), and ``--only crossings,structure`` passed the crossings
  (10 of 10) and failed structure on 10 unread inputs of the RTL
  (``htrans[0]``, ``hwdata[12]`` to ``hwdata[15]`` and 5 more).
