.. ===========================================================================
.. sector_place.rst : sector partition from synthesis to detailed placement
.. ===========================================================================

======================================
Sector partition placed, first outline
======================================

The sector partition at RTL 8b0af7c was synthesized with ORFS and taken
through the project's own stages to detailed placement with
``make sector-place sector-check sector-abstract``. Timing is reported in the
functional mode at ss_100C_1v60 with the SDC's 5% OCV derates and 0.4 ns
setup uncertainty, ideal clocks and placement parasitics. Hold figures are
before any clock tree or hold repair. Setup meets with 0.21 ns to spare, and
the floorplan check passes.

.. image:: sector_place.png

The picture (``make sector-report``, reduced to 16 colours with
ImageMagick ``convert -colors 16``) shows the placed cells without the
supply nets. The west edge carries the map slice and feedthrough inputs, the
east edge the descriptor and feedthrough outputs, and the halo pins sit at
the west end of the south edge.

1 Outline
=========

The core holds the cell area after scan insertion at 50% utilization, with
the plan's aspect ratio of 580 to 690. The derivation is given below.

======================================  ==================================
Item                                    Value
======================================  ==================================
Synthesized cell area (17,277 cells)    101,108 um2
Scan twins for 1,246 flops              +7,795 um2
Cell area after scan                    108,903 um2
Core area at 50%                        217,806 um2
Core width, sqrt(area / 0.841)          509.22 um (1,107 sites)
Core height, area / width               427.04 um (157 rows on the row grid)
Core margin on every side               5.52 um
Die                                     520.26 x 440.80 um
Utilization at the floorplan            50.1% (cells over 217,457 um2)
======================================  ==================================

The plan's 690 x 580 um assumed 11 um2 a cell; the synthesized sector
averages 5.9 um2, so the outline is 25% narrower and 24% lower. The top
floorplan must be drawn with this outline.

2 Pins and power
================

Every port sits on the edge that the plan gives its group. Each map bit
keeps one met3 track on both sides (``map_in_data[k]`` and
``map_thru_out[k]`` on the same track, ``map_thru_in[k]`` on the next), and
each descriptor bit likewise, so a feedthrough crosses straight and the next
sector's own input finds it. The halo pins use met2 at the west end of the
south edge, ``lo_out[i]`` one track from ``hi_in[i]`` and ``hi_out[i]`` one
track from ``lo_in[i]``. The pin groups are listed below.

=========  ===================================================  ========
Edge       Ports                                                Layer
=========  ===================================================  ========
North      ``clk_core``, ``rst_n``, ``scan_*``, ``test_mode``   met2
West       ``map_in_*``, ``map_thru_in``, ``desc_thru_in``      met3
East       ``map_thru_out``, ``desc_*``, ``desc_thru_out``      met3
South      ``halo_*`` (west end)                                met2
=========  ===================================================  ========

Taps are placed every 14 um. The grid has met1 rails and met4 straps of
1.6 um at a 27.14 um pitch, with the supply pins VDD and VSS on met4. Signal
routing is limited to met1 to met4.

3 Run times
===========

Each stage reads the previous database and writes its own under
``build/sector/``. The times of the recorded run (4 threads) are given below.

================  ======================  ========
Stage             Database                Time
================  ======================  ========
Synthesis         ``synth.v``             105 s
Floorplan, pins   ``floorplan.odb``       2 s
Taps, grid        ``power.odb``           1 s
Scan swap         ``scan.odb``            2 s
Global placement  ``place_global.odb``    67 s
Repair            ``repair.odb``          14 s
Detailed          ``place.odb``           9 s
Report            ``reports/``            4 s
Views, 3 corners  ``abstract/``           7 s
================  ======================  ========

4 Timing and area
=================

The placed figures are given below. The worst setup path is a halo output,
whose 1.5 ns budget leaves 1.1 ns after uncertainty.

=========================================  ================
Figure                                     Value
=========================================  ================
Setup WNS, TNS (ss_100C_1v60)              +0.212 ns, 0
Worst path                                 ``aligner.slice_data[92]`` to ``halo_hi_out[2]``
Worst register to register                 +1.61 ns (``evaluator/seeds[94]``)
Feedthrough, 2.5 ns budget                 1.10 ns used, +1.00 ns
Descriptor outputs, 2.0 ns budget          +0.56 ns
Map inputs, 4.5 ns budget                  +6.14 ns
Hold WNS, ideal clocks, ss and ff          +0.407, +0.154 ns
Slew, capacitance, fanout violations       0
``check_setup``                            clean
Instances (2,862 taps)                     21,267
Utilization without taps, with taps        54.1%, 55.7%
Scan chains                                311, 312, 311, 312 flops
=========================================  ================

5 Causes and fixes
==================

The first runs used RTL 1b34cb9, whose band-to-row path in the evaluator was
31 gates deep. Each row below changes one thing against the row above it.

==  ====================================================  =========  ======================================================
#   Flow                                                  WNS (ns)   Worst path
==  ====================================================  =========  ======================================================
1   Stock mapping, repair before legalization only        -0.227     overflow count, 9 ``fa_1`` in series into ``sedfxtp_1``
2   ABC delay script, no adder map, no enable flops       -0.205     ``halo_hi_out[5]``, register far from its pin
3   Port registers held beside their pins                 -0.590     band to ``row_words[0]`` after legalization
4   Setup repair after legalization                       +0.030     ``halo_hi_out[2]``
5   Feedthrough inputs buffered at the pin                -0.085     band to ``row_words[0]``, a cell moved 111 um
6   Placement density 0.70                                +0.080
7   Halo pins spread, port registers stacked by row       -0.001
8   Global placement overflow 0.05, RTL 8b0af7c           +0.212     ``halo_hi_out[2]``
==  ====================================================  =========  ======================================================

Row 1: the kit's adder map built the overflow count from full adders of
about 1.1 ns each, and the path ended on a scan enable flop whose setup time
is 0.95 ns against 0.47 ns for ``sdfxtp``. Mapping through ABC's delay
script without the adder map, and excluding ``edfxtp``, moved every
register path into the positive (+0.067 ns before row 3).

Row 2: the halo outputs leave from the aligner's column registers, which
also feed the evaluator, and the placer left them among the evaluator's
cells, 0.67 ns of wire and buffers from the south-west corner. Every
register behind ``halo_*_out`` and ``desc_*`` is now held (FIRM) beside its
pin through global placement.

Rows 3 and 4: legalization stretched the last two gates of the deepest cone
(``a211oi_1`` at 1.0 ns of slew), taking 0.64 ns. A second setup repair on
legal cells, legalized again, recovered it.

Rows 5 to 8: ``buffer_ports`` leaves a feedthrough input unbuffered, so the
far output buffer loaded the top's driver with the wire across the sector.
The inputs are now buffered at the pin by an odb script (``insert_buffer``
crashed on a net driven by a port). With them, global placement raised the
density target of 0.60 to a uniform 0.61 (GPL-0302), and a 50 x 80 um
window at the south-west corner stood at 96% after placement, so the
legalizer moved cells up to 111 um. Target density 0.70 lets cells cluster,
and an overflow target of 0.05 brought that window to 61%. Row 8 also
changed the RTL (seed flags registered at the band edge), so its gain is not
split between the two.

6 Floorplan check
=================

``make sector-check`` holds the placed database and the settings to the
plan: utilization, pin sides, halo interleave, layers, supply pins, taps,
chains, balance, unscanned flops and the scan clock. It passed on this run
with the following lines, among others.

::

    PASS utilization            54.1 % of 217457 um2 core without taps, window 45 to 60 %
    PASS taps                   2862 taps, 0 cells beyond 15.0 um
    PASS scan chains            lengths 311 312 311 312
    PASS flops scanned          1246 flops, 0 without scan twin, 0 outside the chains
    FLOORPLAN CHECK PASSED

Run with ``CHECK_SETTINGS=tests/cases/sector_settings_met5.tcl``, a settings
file whose top layer is met5, it failed with exit code 1:

::

    FAIL settings top layer     flow met5, plan met4
    FAIL routing layers         flow top met5, plan met4
    FLOORPLAN CHECK FAILED: 2 of the checks above

7 Not done
==========

No clock tree was built and no hold repair was run, so hold, the port
budgets against the mean clock arrival and the hand-off views in
``build/sector/abstract/`` (written from the placed database, one corner a
session) carry ideal clocks and are estimates. Global routing, congestion,
the scan shift simulation and IR drop were not run. A ``signoff run
--early`` on the placed database with a draft configuration that adds the
port budgets gave PASS for sdc, constrained, exceptions and taps, and
SIGNOFF PARTIAL as expected.
