.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

============================
Bodrum-CST design review
============================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each finding was shown with a failing case. The
first review gave findings R1 to R9, and a second review of the fixed plan
gave D1 to D5. Every finding was accepted, and its fix stands in the
specification and the interface specification.

1 Findings
==========

The findings, their fixes and the tests or runs that cover them are listed
below. Bench runs are given by name and model tests by file.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two bunches back to back. The next bunch's half 0 overwrites the one
       half-0 register while group 1 of the first bunch is still to be
       evaluated, so a cluster on rows 5 and 6 is reported twice.
     - High
     - On each half 1 the whole 18 by 12 image is loaded into a second
       register, which holds it for both evaluation cycles.
     - ``shapes`` (case ``backtoback``), ``random``
   * - R2
     - A seed rule that sees only phi-1 to phi+1 splits the V shape (4,0),
       (6,0), (5,1) into two 2-pixel regions without the oversize flag, and
       reports a run of ten pixels as one 2-pixel cluster.
     - High
     - Seed rule and oversize test see phi-2 to phi+2 wherever the image
       holds them. A region that touches a halo column is flagged oversize.
       Final form in D2.
     - ``model/test_shapes.py``, ``shapes``
   * - R3
     - Three clusters seeded in rows 1, 3 and 4 and none in rows 6 to 11.
       Group 0 forwards two and counts the third, so only two clusters are
       classified.
     - High
     - The compactor forwards the bunch's first four seeds whatever their
       rows. Final form in D1.
     - ``shapes`` (case ``compactor``), ``random``, ``model/test_cases.py``
   * - R4
     - After a completed write both toggles are 1. A core reset alone clears
       only the core side, so the held write is replayed on release and the
       next read returns the replay's data. A fabric reset is the mirror
       case.
     - High
     - Either reset clears the crossing on both sides. Final form in D4.
     - ``core_reset``, ``fabric_reset``
   * - R5
     - ``hresetn`` passed through a second synchronizer keeps the slave in
       reset for a cycle in which the master already starts a transfer, so
       that transfer is lost with an OKAY response.
     - High
     - ``hresetn`` is used as delivered, released synchronously to ``hclk``,
       and timed as an input with recovery and removal checks.
     - ``fabric_reset``, sign-off timing of the ``hresetn`` input
   * - R6
     - A template read while bunches run finds both ports of every SRAM busy,
       so it either corrupts a lookup or stalls the bus for the rest of the
       run.
     - High
     - Template reads and writes are accepted only while the trigger is
       stopped and no lookup is in flight, and end with ERROR otherwise.
     - ``templates``
   * - R7
     - SRAMs 1 and 2 at x 2055 ended at x 2510.3, inside the topology strip,
       and two gaps were under 60 um. The lane 1 routes around each SRAM were
       also longer than planned.
     - Medium
     - SRAMs at x 1540 and 2060, topology strip from x 2576, die 2770 by
       1310 um. The bus plan gives descriptor routes of 600 to 1,700 um.
     - ``scripts/check_floorplan``, the measured bus plan
   * - R8
     - Two halo links and the 14-bit bunch ID were planned on met3 in the
       30 um middle channel, which has about 35 usable tracks. Mirrored
       twins also faced their own twins rather than their partners.
     - Medium
     - Bunch ID in the north margin, 12 wires per halo link, halo pins
       interleaved so that each partner is one track away.
     - The top's global route, the measured bus plan
   * - R9
     - The latency table placed the map input register one edge after E0, so
       a testbench written from it would flag every bunch.
     - Low
     - The map input register is E0, and every edge is counted from it.
     - ``latency``
   * - D1
     - A bunch whose seeds all lie in rows 6 to 11. Nothing is carried from
       group 0, and group 1 can forward only two seeds in its cycle, so only
       two clusters are classified.
     - High
     - The compactor collects both groups before it forwards anything. Seeds
       0 and 1 reach the sector pins at E7 and seeds 2 and 3 at E8, and the
       latency becomes 14 cycles.
     - ``shapes`` (case ``compactor``), ``latency``, ``model/test_cases.py``
   * - D2
     - A solid 3 by 3 cluster, seeded at its lower left pixel. A footprint
       centred on the seed's column takes in an empty column on the left and
       cuts off the right one, so the region has six pixels and is flagged
       oversize.
     - High
     - The region is resolved over columns phi-(W-1) to phi+(W-1) and the
       pattern is aligned to the bounding box. Oversize means wider than W,
       touching a halo column, or a fired neighbour outside the region.
     - ``model/test_shapes.py``, ``shapes``
   * - D3
     - A burst that fires the whole map. Every position has a fired pixel to
       its left or below, so no seed is found and the seed-count veto stays
       clear.
     - Medium
     - The fired pixels of each bunch are counted, and the noise veto also
       compares the count with a programmable pixel limit.
     - ``noise``
   * - D4
     - A core reset clears the core's toggle and, through a two-stage
       synchronizer, the fabric's. The cleared toggle can reach the fabric
       side before the clear, which then takes the edge for an acknowledge
       and ends a pending read with a false OKAY. A fabric reset can likewise
       start a false access in the core.
     - High
     - Each reset is synchronized into the other domain and applied there as
       a synchronous block and clear. The toggles pass through four stages,
       and a side leaves its block only after the cleared toggle has arrived.
     - ``core_reset``, ``fabric_reset``, ``ahb``
   * - D5
     - ``rst_core_n`` asserted during a template write. The asynchronous
       assertion reaches the SRAM control pins at an arbitrary time within
       the cycle and can corrupt other entries of the table.
     - High
     - A ``clk_core`` flop launches both the assertion and the release of the
       distributed core reset, and the reset paths into the SRAM pins are
       timed.
     - ``core_reset``, static timing of the reset paths into the SRAM pins
