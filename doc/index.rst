.. ===========================================================================
.. index.rst : contents of the Bodrum-CST documents
.. ===========================================================================

=====================
Bodrum-CST documents
=====================

Bodrum-CST is a cluster-shape trigger processor for one barrel layer of a
pixel tracker, built in sky130hd at 80 MHz. Its documents are listed below.

==============================================  ==============================================================
Document                                        Contents
==============================================  ==============================================================
`Interface specification <interface.rst>`_      Ports, map format, cluster finding, result words, registers,
                                                resets and modes, to the bit
`Specification <specification.rst>`_            Units, pipeline and latency, clocks, resets, memories,
                                                floorplan, power, scan, partition budgets and bus plan
`Integration notes <integration.rst>`_          Hand-off views, pins, boundary timing, template loading
                                                and power for chip integration
`Design review <design_review.rst>`_            Findings of the plan reviews, their fixes and their cover
`Bus plan <bus_plan.rst>`_                      Measured route of every bus between the levels, compared
                                                with the plan
`Partition budgets <budgets.rst>`_              Sector port budgets, their clock edge and derivation, and
                                                their check in the four placed contexts by flat timing
==============================================  ==============================================================
