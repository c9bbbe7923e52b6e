.. ===========================================================================
.. sector_outline.rst : sector in the outline fixed at RTL freeze
.. ===========================================================================

=========================================
Sector in the outline fixed at RTL freeze
=========================================

The outline fixed at RTL freeze is 520.72 x 440.80 um, 50% utilization of
the freeze netlist after scan insertion. The runs below built the sector in
that outline on met1 to met4 with the die set directly in the floorplan
(``die_width`` and ``die_height`` in a trial copy of the settings). Each run
went through global routing, and the one without overflow through two
detailed-routing passes. They ran in a separate build folder, so that the
sector at 30% could be built beside them. None of them routes, and the
sector was first built at 30% of the netlist after the single evaluation
(624.68 x 527.84 um), which routes clean and signs off. A trial at 35%
also routed, and the flow builds 35% since commit c70c7c9 (section 6).

1 Attempts
==========

Each attempt is aimed at a cause that the report of the one before showed.
Usage is global-route demand over the tracks left after the reserve, and the
reserve is given for met1 and met2 (met3 and met4 keep all their tracks).

===  ==========================================  =========  ========  ===========================
#    Change and its reason                       Reserve    Usage     Global route, overflow
===  ==========================================  =========  ========  ===========================
1    Freeze netlist, density 0.58 near the       0.50 0.30  84.7%     3,629 (met1 637, met2 991,
     utilization instead of 0.65                                      met3 1,359, met4 642)
2    Single evaluation (f8ce0ad), 14,282 cells   0.50 0.30  78.6%     675, in the evaluator and
     and 87,608 um2 for 17,284 and 101,297;                           compactor, none in the
     utilization 43.3%, density 0.50                                  west third
3    As 2, routability mode capped at a          0.50 0.30  78.3%     391
     density of 0.60 to spread the evaluator
4    As 3, cap at 0.70 (the placer asked for     0.50 0.30  84.0%     577, longer wires
     0.76)
5    As 3, reserve lowered where the overflow    0.40 0.25  69.0%     0; detailed routing below
     was horizontal, clock tree without its
     non-default rule (GRT-0183 in repair)
===  ==========================================  =========  ========  ===========================

The overflow of attempt 2, counted in 52 x 44 um tiles, lay in a band from
x = 150 to 470 um over the whole height, where the evaluator and the
compactor stand, and none lay west of x = 150 um.

2 Detailed routing of attempt 5
===============================

Attempt 5 was the first without overflow, and its two detailed-routing
passes (8 threads) gave the markers below.

============================  ======================  =========
Figure                        Pass 0                  Pass 1
============================  ======================  =========
Markers                       28,457                  24,515
Shorts on met1                14,258
Spacing on met1               2,544
Shorts on met2, met3, met4    3,617, 3,059, 984
Wire on met1, met2            256,288 um, 261,495 um
Run time                      6 min 22 s              7 min
============================  ======================  =========

Pass 0 at 50% left half the markers of the freeze netlist at the same
outline (50,740 to 57,858, section 4 of the sector route record), and the
second pass removed 14% of them, against 36% at 30% utilization (14,855 to
9,442, which then reached 0 in the sixth pass). Most markers are shorts on
met1, where cell pins and the horizontal wires that the lowered reserve
admitted meet. With the met1 reserve at 0.50, which the 30% build needs for
a clean route, global routing overflows (attempts 2 to 4), so the
horizontal tracks of met1 and met3 are too few for this netlist in the
frozen outline on met1 to met4.

3 Sector at 35%
===============

To find the highest utilization that routes, the sector after the single
evaluation was built with the flow's own settings at 35% (579.14 x 489.76
um, density 0.42, reserve 0.50 and 0.30) beside the 30% build. Global
routing had no overflow, and repair there left +0.120 ns of setup at ss and
+0.100 ns of hold at ff. The main detailed route reached 0 markers in its
22nd pass (17,219 after pass 0), and both antenna passes again reached 0,
against six passes at 30%. The build went on to GDS (6,254 s of detailed
routing in all at 8 threads, beside other runs). The layout checks of sign-off on it, without
the function checks, gave the figures below.

===============================  ======================================
Check                            35% trial
===============================  ======================================
DRC, LVS, routing, antennas      pass
Setup at ss, hold at ff          +0.107 ns, +0.107 ns
IR drop                          pass
Slew at ss                       5 pins over 1.5 ns (worst 1.578 ns in
                                 the compactor)
Capacitance at ss                1 pin over (``row_words[250]``, 108 fF
                                 against 102.5 fF)
Die area                         283,640 um2 against 230,000 um2
===============================  ======================================

So 35% routes, with six electrical pins to mend, and is the highest
utilization that routed. The top in this record is built on the 30%
sector, whose sign-off passes, since the 35% result came while the top was
being routed.

4 Result
========

.. image:: sector_final_cfbcfef.png

The picture (``make sector-final-report``, commit cfbcfef) shows the
sector routed at 30% of the single-evaluation netlist, without the supply
nets. Its final report gives setup +0.145 ns at ss and hold +0.088 ns at
ff, on the flow's own extraction.


The outline stays a listed miss (``sector_outline`` and
``sector:goals:die_area_um2`` in signoff/pending). The sector is built at
30% of the netlist after the single evaluation.

5 Sector at 35% with repair margins of 50%
==========================================

The six electrical pins of the 35% trial (section 3) were 5% over their
limits after routing, with repair at margins of 40%. The sector was built
again at 35% from commit ``a850234`` in a work folder (a trial copy of the
settings: ``utilization`` 0.35, ``place_density`` 0.42, ``slew_margin`` and
``cap_margin`` 50), by ``make sector-gds`` at 8 threads beside the release
run, and signed off with its own output folder.

The main detailed route reached 0 markers in its 33rd pass (18,135 after
pass 0), and the antenna passes again reached 0; detailed routing took
6,878 s in all. In the global routing stage the slack summary after the
antenna repair read -1.310 ns at ss (TNS the same, so one endpoint), while
a fresh session on the same database, also on global-routing estimates,
read +0.142 ns; sign-off found setup met. The trial's settings are not
committed and no make target builds it: it is repeated by setting the four
values above in flow/sector/settings.tcl.

===============================  ===========================  ===========================
Sign-off of the sector           30% (release run)            35%, margins 50%
===============================  ===========================  ===========================
Die                              624.68 x 527.84 um,          579.14 x 489.76 um,
                                 329,731 um2                  283,640 um2
Placed cells, cell area          16,798, 121,032 um2          16,994, 123,850 um2
Setup at ss, hold                +0.145 ns, +0.098 ns         +0.146 ns, +0.097 ns
Electrical                       pass                         pass
DRC, LVS, routing, antennas      pass                         pass
Power, IR drop                   6.56 mW, 0.007%              6.61 mW, 0.008%
Verdict                          OPEN, 28 passed; open:       FAIL, 27 passed; open:
                                 goals                        goals; ``record`` failed on
                                                              the new areas
===============================  ===========================  ===========================

So 35% routes clean and signs off apart from the die area goal, 16% under
the 30% build and 23% over the frozen outline. The top has not been
rebuilt on it: the top's die and floorplan follow the sector outline, and
its closure and a clean run did not fit beside the release run. The flow
still builds the sector at 30%.

.. image:: sector_final_u35.png

The sector at 35% with repair margins of 50% (``make sector-final-report``
in the trial's work folder), without the supply nets.

6 Sector at 35% in the flow
===========================

Since commit ``c70c7c9`` the flow builds the sector at 35% utilization,
with placement density 0.42 and repair margins of 50%, the values of the
trial in section 5. The floorplan check's utilization window follows the
new value (32 to 43%; 40.6% placed, 36.5% in CI's placement). The trial's
build stands for that commit, since its files differ from it only in the
text of two comments. Its sign-off was run again with ``--record``, so
that ``runs/signoff.csv`` holds the 35% figures:

::

    SIGNOFF OPEN sector (not signed off): 27 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults, record

The figures equal those of section 5 (setup +0.146 ns, hold +0.097 ns,
283,640 um2, 6.61 mW). The die area goal stays open at 283,640 um2, 23%
over the frozen outline. The top rebuilt on these partitions is recorded
in runs/bodrum_route.rst, section 22.


7 Sector at 40% at global route
===============================

Between the 35% build that routes and the frozen outline (43.3% of the
netlist after the single evaluation), the sector was built once more at
40% utilization with placement density 0.47, the same step above the
utilization as at 35%, and every other setting of main. It ran from the
kept synthesis of the work-folder build of ``c562a4f`` to global route
in a trial folder, by ``make sector-global-route``; the two values are not
committed.

::

    floorplan: cells 87608 um2, scan adds 7307 um2, core 531.76 x 448.80 um, die 542.80 x 459.84 um
    met1             35195         28561           81.15%             1 /  0 /  8
    met2             43603         34463           79.04%             0 /  1 /  1
    met3             48784         34389           70.49%             1 /  0 / 20
    met4             32974         18589           56.37%             0 /  1 /  2
    Total           160556        116002           72.25%             2 /  2 / 31
    [ERROR GRT-0116] Global routing finished with congestion.

The following table sets it beside the two neighbouring builds.

===========================  ================  ================  ====================
Figure                       35% (flow)        40% (trial)       43.3% (attempt 5)
===========================  ================  ================  ====================
Die                          283,640 um2       249,601 um2       229,533 um2
Global route, overflow       0                 31 (met3 20)      0, reserve lowered
Detailed route               0 in 33 passes    not run           24,515 after 2
===========================  ================  ================  ====================

At 40% the global route overflows after its 50 extra iterations, most of it
on met3, which keeps all its tracks, so no reserve setting gains there. The
detailed route was not started, by the rule that a build goes to detailed
routing only without overflow. The flow stays at 35%, and 36 to 39% were
not tried.
