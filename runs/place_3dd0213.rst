.. ===========================================================================
.. place_3dd0213.rst : both levels placed from a clean clone
.. ===========================================================================

===================================================
Both levels placed from a clean clone of 3dd0213
===================================================

Both levels were rebuilt from a fresh clone of commit ``3dd0213``, with an
empty ``build/``, by ``make sector-place sector-report sector-footprints``
and then ``make sector-abstract bodrum-place bodrum-report``, and the
bench was run with ``signoff run signoff/bodrum.toml --only
lock,design,bench``. These runs give the figures of the README's table.
Timing is at ss_100C_1v60 with the SDC's 5% OCV derates, 0.4 ns setup
uncertainty, scan flops, clock gates, ideal clocks and placement parasitics.
The top counts the sector by the abstract of its placed database, written
before the sector's clock tree, so the top's figure is an estimate.

.. image:: bodrum_place_3dd0213.png

1 Figures
=========

The figures of each level are given below, as the reports printed them.

==============================  =========================  =========================
Figure                          Sector                     Top
==============================  =========================  =========================
Synthesized cells               17,284 (1,246 flops)       7,979 (own logic)
Placed cells                    18,082 and 2,960 taps      10,334 and 14,975 taps
Cell area                       119,749 um2                105,319 um2
Die                             520.72 x 440.80 um         2467.44 x 1196.12 um
Utilization after placement     55.0%                      n/a
Setup WNS, TNS                  +0.060 ns, 0               -0.007 ns, -0.007 ns
Hold WNS (ideal clocks)         +0.408 ns ss, +0.154 ff    -0.183 ns, before repair
==============================  =========================  =========================

The other footprints were synthesized for their count only: 13,207 cells
for 2 x 4 and 9,508 for 2 x 3. The 3 x 3 footprint, at 17,284 synthesized
and 18,082 placed cells, is nearest to the planned 18,000, so it stays.
Four sectors and the top come to 82,662 placed cells. The bench passed all
ten runs with 2 cycles per bunch, a latency of 14 cycles and a spread of 0.

The placed sector is shown below.

.. image:: sector_place_3dd0213.png

2 Not checked
=============

No clock tree, hold repair or routing entered these figures. The top's
hold figure is before any repair, and its setup figure rests on the
sector's pre-tree abstract and the SRAM's typical-only view.
