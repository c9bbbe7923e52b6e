.. ===========================================================================
.. bus_plan.rst : measured routes of the buses between the levels
.. ===========================================================================

=======================
Bodrum-CST bus plan
=======================

Every bus between the top level and the four sector partitions runs from a
register to a register in one core cycle, with no station on the way. The map
slices leave the map input strip on the west edge, the far sectors' slices and
the near sectors' descriptor buses cross a neighbour in its feedthroughs, and
the halo links close the phi ring across and along the middle channel. This
document gives the measured route of each bus and compares it with the plan
in section 11 of the specification.

The figures below were measured on a global-routed top database and are
provisional. They are regenerated on the routed top by ``make bus-plan``.

1 Buses
=======

The buses of the plan are listed below with the bits that they carry and the
pins at each end. A bit is one sink pin at the far end.

=================================  ==========  ===================================  ==========================================
Bus                                Bits        From                                 To
=================================  ==========  ===================================  ==========================================
Map slices, sectors 0 and 3        2 x 96      Slice registers of ``u_map_input``   ``map_in_data`` of the sector
Map slices, sectors 1 and 2        2 x 96      Slice registers of ``u_map_input``   ``map_in_data``, through ``map_thru`` of
                                                                                    sector 0 or 3
Map valid and half                 4 x 2       ``slice_valid``, ``slice_half``      ``map_in_valid``, ``map_in_half`` of every
                                                                                    sector
Descriptors to SRAM port 0         4 x 11      ``desc_data[9:0]``,                  ``addr0``, ``csb0`` of the sector's SRAM
                                               ``desc_valid[0]``
Descriptors to SRAM port 1         4 x 11      ``desc_data[29:20]``,                ``addr1``, ``csb1`` of the sector's SRAM
                                               ``desc_valid[1]``
Descriptors to lookup registers    4 x 27      Other descriptor bits                Delay registers of ``u_shape_classifier``
Halo links 0-3, 1-2, 0-1, 2-3      4 x 12      ``halo_*_out`` of one sector         ``halo_*_in`` of its neighbour
Bunch ID and framing               14          ``bunch_bcid``, ``bunch_framing``,   Registers of ``u_topology_unit``
                                               ``marker_q[10]``
Template write port                4 x 20      Command registers of                 ``addr0``, ``din0``, ``web0``, ``csb0``
                                               ``u_register_block``
=================================  ==========  ===================================  ==========================================

The descriptors of sectors 0 and 3 cross the feedthroughs of sectors 1 and 2.
The pixel count (10 bits, map input strip to topology) is not in the plan and
is measured beside the others.

2 Measurement
=============

The script ``scripts/flat_bus_plan.tcl`` traces each bit in the top's
database from its driver through combinational cells and sector feedthroughs
to its sink, never through a register. A bus with a station on the way
therefore shows fewer bits than section 1 gives. Three figures are kept for
each bit, as listed below.

================  ============================================================================
Figure            Definition
================  ============================================================================
Routed wire       Routed length of every top-level net on the way, branches to other sinks
                  included, plus the routed length of the crossed feedthrough in the sector
Distance          Sum of the Manhattan hops from each driver to the next sink on the way,
                  inside the crossed feedthrough too
Top cells         Cells of the top level on the way, buffers and logic
================  ============================================================================

The distance is the length of the route that a bit must travel. The routed
wire equals it within the routing detours for a point-to-point bit, and
exceeds it where a net also feeds other logic (the slice registers feed the
pixel counter in the strip, for example).

The measurement was taken on the databases listed below. Both were built
from commit ``e78703f``, the top with changes to its flow files that were
not yet committed.

============  ===========================================  ====================  ==================
Level         Database                                     Written               Routes
============  ===========================================  ====================  ==================
``bodrum``    ``build/bodrum/global_route.odb``            2026-12-22 01:43      Global route
``sector``    ``build/sector/global_route.odb``            2026-12-22 01:09      Global route
============  ===========================================  ====================  ==================

3 Measured routes
=================

The measured routes are given below, as the range over the bits of each bus.
Every bit of every bus was reached without a register, so no bus has a
station.

===================================  ====  ===========  ===========  ====================  ============  =========
Bus                                  Bits  Routed (um)  Dist. (um)   Layers                Feedthrough   Top cells
===================================  ====  ===========  ===========  ====================  ============  =========
Map slices to sector 0               96    97-448       37-182       met1-met5             None          0-2
Map slices to sector 3               96    76-338       34-212       met1-met4             None          0-2
Map slices to sector 1               96    718-1697     596-786      met1-met4             Sector 0      0-1
Map slices to sector 2               96    676-1732     594-767      met1-met4             Sector 3      0-2
Map valid and half, sector 0         2     2705-2843    2327-2337    met1-met5             None          5-6
Map valid and half, sector 3         2     3416-3733    3184-3186    met1-met5             None          6
Map valid and half, sector 1         2     3588-4168    2929-2937    met1-met5             Sector 0      5
Map valid and half, sector 2         2     4312-5009    3785-3797    met1-met5             Sector 3      5
Descriptors 1 to SRAM 1, port 0      11    842-1359     694-1320     met1-met5             None          3-7
Descriptors 1 to SRAM 1, port 1      11    1449-3181    1381-2760    met1-met5             None          4-6
Descriptors 2 to SRAM 2, port 0      11    814-1083     690-857      met1-met5             None          3-7
Descriptors 2 to SRAM 2, port 1      11    1511-2353    1374-1612    met1-met5             None          4-6
Descriptors 0 to SRAM 0, port 0      11    828-2436     746-1639     met1-met4             Sector 1      3-8
Descriptors 0 to SRAM 0, port 1      11    1532-3278    1295-1675    met1-met5             Sector 1      2-4
Descriptors 3 to SRAM 3, port 0      11    814-2719     744-1621     met1-met4             Sector 2      3-7
Descriptors 3 to SRAM 3, port 1      11    1484-2201    1285-1474    met1-met5             Sector 2      2-4
Descriptors 1 to lookup registers    27    14-2864      11-2468      met1-met5             None          0-7
Descriptors 2 to lookup registers    27    14-2312      9-1625       met1-met5             None          0-4
Descriptors 0 to lookup registers    27    669-4423     580-2242     met1-met5             Sector 1      0-8
Descriptors 3 to lookup registers    27    683-3215     582-2182     met1-met5             Sector 2      0-4
Halo link 0-3                        12    34-55        31           met1, met2            None          0
Halo link 1-2                        12    34-55        31           met1-met3             None          0
Halo link 0-1                        12    586-614      557-568      met1-met3, met5       None          2
Halo link 2-3                        12    600-635      559-568      met1-met3             None          2
Bunch ID and framing                 14    172-2650     125-2341     met1-met5             None          0-10
Pixel count                          10    1635-3471    1424-2376    met1-met5             None          5-7
Template port to SRAM 0              20    1725-3678    1224-2474    met1-met5             None          5-13
Template port to SRAM 1              20    918-3008     602-2404     met1-met5             None          3-13
Template port to SRAM 2              20    897-2857     771-2007     met1-met5             None          3-14
Template port to SRAM 3              20    1711-3692    1260-2419    met1-met5             None          5-13
===================================  ====  ===========  ===========  ====================  ============  =========

The feedthroughs inside the sector were measured on the sector's database.
Their figures are given below, over the bits of each feedthrough bus.

==================  ====  ===========  ===========  ==================  ==============
Feedthrough         Bits  Routed (um)  Dist. (um)   Layers              Cells inside
==================  ====  ===========  ===========  ==================  ==============
``map_thru``        98    538-1587     521-701      met1-met4           3
``desc_thru``       49    524-1007     527-663      met1-met4           3
==================  ====  ===========  ===========  ==================  ==============

The sector is 520.26 um wide, so a feedthrough bit travels at most 181 um up
or down the partition. Global routing detours some of them up to 2.5 times
that distance.

4 Comparison with the plan
==========================

The measured distances are compared with the plan below. A bus matches when
its bits travel the planned distance within the floorplan's changes, on the
planned layers, with no station and through the planned feedthroughs.

=============================  ===================  ===================  ==========================================
Bus                            Plan                 Measured             Result
=============================  ===================  ===================  ==========================================
Map slices, sectors 0 and 3    20 um, met3          34-212 um            Longer, because the strip spans the
                                                                         height of the partitions and each slice
                                                                         register drives its pin from the strip
Map slices, sectors 1 and 2    750 um, feedthrough  594-786 um           Matches, through sectors 0 and 3
Descriptors, sectors 1 and 2   600-1,700 um         690-1,612 um,        Matches, except lane 1 valid of sector 1,
                                                    2,760 um for one     which reaches ``csb1`` of SRAM 1 through
                                                    bit                  six cells
Descriptors, sectors 0 and 3   700 um, then 60 to   744-1,675 um         Matches, through sectors 1 and 2
                               1,000 um
Halo links 0-3 and 1-2         30 um, met2, met4    31 um, met1-met3     Length matches, met3 in place of met4
Halo links 0-1 and 2-3         720 um, met3         557-568 um,          Shorter with the 520 um partitions, two
                                                    met1-met3, met5      buffers a bit, one bit on met5 in the
                                                                         channel over no partition
Bunch ID and framing           2,600 um, met3       Up to 2,341 um       Matches, with up to ten cells and no
                                                                         station
Template write port            1,000 um             602-2,474 um         Longer, because one source drives all
                                                                         four SRAMs from the AHB band
=============================  ===================  ===================  ==========================================

No bus has a station and every feedthrough is the planned one. The plan's
lengths rest on the planned 690 by 580 um partition, and the built partition
is 520.26 by 440.80 um, so the links along the middle channel are shorter
than planned. Four items remain open on this database. One halo bit uses
met5 in the middle channel, which the plan keeps on met3. The template port
runs up to 2.5 times its planned length. The map valid and half broadcast
travels 2.3 to 3.8 mm through five or six cells to reach every sector. The
valid of lane 1 of sector 1 travels 2,760 um, 1,060 um beyond the plan.

5 Regeneration
==============

``make bus-plan`` runs the sector pass on the newest sector database and the
top pass on the newest top database (``final.odb``, then ``route.odb``, then
``global_route.odb``). ``FLAT_TOP_DB`` and ``FLAT_SECTOR_DB`` name other
databases. The table of section 3 is ``build/flat/bus/bus_plan.txt``, and
``build/flat/bus/bus_plan_bits.tsv`` holds every bit with its source and
sink.
