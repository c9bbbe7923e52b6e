.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

============================
Bodrum-CST design review
============================

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each finding was shown with a failing case. The
first review gave findings R1 to R9, and a second review of the fixed plan
gave D1 to D5. Every one of these findings was accepted, and its fix stands in
the specification and the interface specification. The change that evaluates
each position once was reviewed in the same way, and its findings E1 to E3 are
given in section 2 with the fixes that they call for.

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

2 Review of the single-evaluation change
========================================

The window evaluator now registers a band of image rows for each group and
evaluates every position once from it, and the first four seeds of each row
are selected in the same cycle. The latency and the function are meant to be
unchanged. The plan of the change (sections 1, 2.1, 3 and 7.1 of the
specification, sections 3 and 6 of the interface specification) was reviewed
against the statement of work by working the bunches of section 2.2 through
it.

2.1 Findings
------------

The findings of this review are listed below. The fixes of E1 and E2 and the
fallback of E3 are in section 2.1 of the specification. The routed slack that
E3 asks for is given by the sector's sign-off run. Bunches are named by their bunch ID in section 2.2.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Covered by
   * - E1
     - The band is stated as the group's rows with the row below the group.
       A group 0 window at row 4 or 5 also covers rows 6 and 7, and its
       oversize test reads row 8. Built as stated, bunch 0x140 gives the
       sector 1 seed at row 5 size 1 and key 0x001 instead of size 3 and key
       0x051, and bunch 0x141 gives key 0x049 instead of 0x249. If the added
       row held only own columns, bunches 0x143 and 0x144 would each give a
       second seed (key 0x201) in sector 0 and sector 1.
     - Medium
     - State the band as rows 6g-1 to 6g+5+F of group g over all 18 image
       columns, with rows outside 0 to 11 read as 0. At F = 3 this is rows
       -1 to 8 for group 0 and rows 5 to 11 for group 1.
     - Bunches 0x140 to 0x144, run on the RTL
   * - E2
     - Section 2.1 of the specification still says the image register holds a bunch for both
       evaluation cycles. With back-to-back bunches it is reloaded at E4,
       while group 1 is evaluated from E4 to E5. A group 1 that read the
       image register in that cycle would see the next bunch, so bunch 0x141
       would report the row 11 pixel of bunch 0x142 as a second seed.
     - Low
     - Say that the image is held until both groups' bands are registered,
       at E3 and E4, and that each group is evaluated from its band.
     - Bunches 0x141 and 0x142 back to back, run on the RTL
   * - E3
     - The evaluator cycle is given as about 10.7 ns of 12.5 ns when placed,
       without the outline or the derate. Sign-off adds 5% OCV (0.54 ns) and
       0.4 ns of setup uncertainty, which leaves about 0.9 ns for routed
       parasitics, clock skew and the capture flop. The cycle now also holds
       the row selection, and the plan names no fallback if it fails.
     - Medium
     - Give the routed setup slack of the band to row-register paths at
       ss_100C_1v60 with OCV, at the specified outline. Name the fallback of
       moving the row selection into its own station on every sector alike,
       which makes the latency 15 cycles.
     - Sector sign-off timing at the slow corner, not yet run for this
       review

2.2 Group edge bunches
----------------------

The bunches below were worked through the plan and then run on the RTL in
the given order, each as two half-maps on consecutive cycles. The first
starts in the first cycle after ``CONTROL.RUN`` is set, and single idle
cycles follow 0x142 and three follow 0x143, so the group phase is tested
after odd gaps. Templates give key 0x051 class 1, 0x249 class 2, 0x001
class 1, 0x211 class 3 and 0x20A class 2, and the settings are the reset
values with ``RULE0`` enabled for one track. Pixels are given as (phi, z),
and the expected seeds as sector, row, key and size.

=====  ===============================================  ==========================================
BCID   Fired pixels                                     Expected seeds
=====  ===============================================  ==========================================
0x140  (20, 5), (21, 6), (20, 7)                        1, row 5, 0x051, 3
0x141  (36, 5), (36, 6), (36, 7), (36, 8)               2, row 5, 0x249, 3
0x142  (36, 0), (36, 11)                                2, row 0, 0x001, 1 and 2, row 11, 0x001, 1
0x143  (0, 6), (63, 5)                                  3, row 5, 0x211, 2
0x144  (31, 6), (32, 5)                                 2, row 5, 0x20A, 2
0x145  (0, 0), (63, 1)                                  0, row 0, 0x20A, 2
0x146  (31, 11), (32, 10)                               2, row 10, 0x20A, 2
0x147  (31, 0), (16 to 30 even, 6), (17 to 31 odd, 8)   17 in sector 1, the first four at rows 0,
                                                        6, 6 and 6 with key 0x001, 13 beyond them
=====  ===============================================  ==========================================

The reference model gives exactly these seeds. Run on the RTL after the
``shapes`` and ``compactor`` cases, every result word matched and the 118
bunches of the run all took 14 cycles, and a changed expected word made the
run fail. The bunches are not yet a committed case, because every folder of
test cases is written by the vector generator, which does not produce them.

2.3 Areas without a finding
---------------------------

The areas below were reviewed and gave no finding.

================================  ============================================================
Area                              Result
================================  ============================================================
Latency                           The band register takes edge E3, which the earlier seed
                                  stage used, so word 1 still loads at E14 on every sector.
Throughput                        The group 1 band is registered at E4 from the image that
                                  this edge replaces, and the workload run measured 2.000
                                  cycles per bunch.
Image edges                       Rows -1 and 12 to 14 and columns outside 0 to 17 read 0,
                                  which bunches 0x142, 0x145 and 0x146 exercise.
Pair reduction                    Two side-by-side positions are never both seeds, and a fired
                                  left pixel excludes the right one, so the left pixel alone
                                  chooses the mask correctly.
Seed and size bounds              No two seeds are 8-adjacent and a seed's region has at most
                                  13 pixels, so 48 seeds, an overflow of 44 and no saturation
                                  hold.
Group 0 and 1 at the compactor    Group 0's words (E4) wait one cycle for group 1's (E5), and
                                  seeds 2 and 3 leave at E8 before the next selection replaces
                                  them.
Halo columns                      The halo path from E1 to E2 is unchanged, and bunches 0x143
                                  to 0x146 pass with halo pixels in the rows next to a seed.
Reset and first bunch after RUN   The core reset clears every core register, the new band
                                  and row registers included, and bunch 0x140 follows RUN
                                  directly.
================================  ============================================================

2.4 Not checked
---------------

The setup slack of the evaluator cycle (E3 to E4) was not measured in this review,
neither at the built 30% outline nor at the specified 50% outline. The RTL was
run but not read, so the review does not show how the band is built, only
that the bunches above pass. Hold at the fast corner and scan were not
reviewed.
