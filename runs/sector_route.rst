.. ===========================================================================
.. sector_route.rst : sector partition from clock tree to GDS
.. ===========================================================================

=======================================
Sector partition from clock tree to GDS
=======================================

The sector partition was taken from synthesis through the project's own
stages to a routed database, GDS and hand-off views with ``make sector-route
sector-views sector-final-report``. Sections 1 to 7 record the first
attempts at the outline that 50% utilization gives, on which detailed
routing on met1 to met4 did not converge. Section 8 records the outline from
30% utilization, which routes clean, and section 9 the run at commit
75f34f2, whose sign-off passes every check of the sector.

.. image:: sector_final.png

The picture (``make sector-final-report``) shows the routed sector of
section 9 without the supply nets.

1 Stages and run times
======================

Each stage reads the previous stage's database and writes its own under
``build/sector/``. The stages after placement and their times in the
recorded run are given below (4 threads, detailed routing 6).

==================  ===================================  ==========
Stage               Database or files                    Time
==================  ===================================  ==========
Clock tree, repair  ``cts.odb``                          28 s
Global route        ``global_route.odb``                 60 s
Detailed route      ``route.odb``                        2,313 s (2 passes)
Fill, connect       ``final.odb``, ``final.def``         6 s
GDS (KLayout)       ``final.gds``                        6 s
Views, 3 corners    ``views/``                           38 s
==================  ===================================  ==========

2 Clock tree and repair
=======================

The tree is built by ``clock_tree_synthesis`` on ``clkbuf_4`` to
``clkbuf_16`` from the placed database. It reaches through the aligner's two
``sdlclkp`` gates, so all 1,246 flops are sinks (922 on the free tree, 108
behind the half-0 gate and 216 behind the image gate). The constraints are
then read again with ``clock_tree_built`` set, so that every port budget
counts from the register nearest the tree's mean arrival, and setup and
hold are repaired with both corners loaded (ss_100C_1v60 with wire values
11% above the platform's, ff_n40C_1v95 11% below) and a hold margin of
0.10 ns. The figures of the stage are given below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Mean insertion delay, ss and ff        about 2.2 and 0.8 ns
Register spread around the mean        within 0.15 ns at ss
Setup WNS after the tree, ss           +0.155 ns (0.002 ns hold at ss)
Hold buffers                           109
Setup WNS, hold WNS after repair       +0.202 ns (ss), +0.101 ns (ff)
=====================================  =====================================

3 Global routing
================

Global routing reserves a share of each layer (layer adjustment) before
``global_route``, then repairs timing on routed estimates and repairs
antennas with ``repair_antennas -iterations 5 -ratio_margin 30``. The
first attempt, with a reserve of 0.60, 0.45, 0.20 and 0.15 on met1 to met4,
did not converge and was stopped. The congestion report showed the overflow
in the north-west third of the core (x below 160 um, y above 280 um), where
cells stood at 80% to 100% of the area in 40 um windows against 25% to 45%
in the east half.

Two causes were found. The placer's routability mode estimated more demand
than met1 to met4 hold, so it inflated every cell and raised its target
density step by step to 0.97::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1014] Final placement area: 191034.96 (+50.49%)

and the reserve itself left less than the design needs, since its demand is
about 65% of all tracks on met1 to met4. Global placement now runs without
routability mode at a target density of 0.65, and the reserve is held on
met1 and met2 only. The trials are given below (each on the database after
the clock tree).

===  =======  ==========================================  ======  ========  ========
#    RTL      Placement, reserve on met1 to met4          Passes  Overflow  Wire (m)
===  =======  ==========================================  ======  ========  ========
1    8b0af7c  routability mode, 0.60 0.45 0.20 0.15       3       23,672    1.31
2    8b0af7c  routability mode, 0.20 each                 50      3,815     1.31
3    8b0af7c  no routability mode, 0.20 each              10      953       1.13
4    6492ad4  no routability mode, 0.20 each              30      932       1.25
5    6492ad4  no routability mode, 0.10 each              30      0         1.10
6    6492ad4  no routability mode, 0.50 0.20 0 0          30      1,357     1.24
7    6492ad4  no routability mode, 0.25 0.10 0 0          50      0         1.09
===  =======  ==========================================  ======  ========  ========

Padding every cell by one site in global and detailed placement (and,
separately, routability mode capped at a density of 0.75) did not help:
overflow rose from 109 to 221 and 227 with a reserve of 0.35 and 0.15 on
met1 and met2, and the padded cells moved up to 282 um in legalization,
which cost 1.1 ns of setup. Routability mode with global-route estimates
crashed in the placer's timing-driven repair (signal 8 in
``dpl::Opendp::pointOffMacro``).

Row 7 is the recorded run. Antenna repair then inserted 828 diodes and 45
jumpers, and the final report of the stage reads::

    met1             48107         36865           76.63%             0 /  0 /  0
    met2             51612         36435           70.59%             0 /  0 /  0
    met3             44918         25896           57.65%             0 /  0 /  0
    met4             30212         12198           40.37%             0 /  0 /  0
    Total           174849        111394           63.71%             0 /  0 /  0

with setup WNS +0.135 ns at ss and hold WNS +0.076 ns at ff on routed
estimates.

4 Detailed routing
==================

Detailed routing on met1 to met4 leaves about 50,000 markers after its
first pass, nearly all shorts and spacing on met1 and met2 between signal
nets, spread over the whole core with a peak over the compactor. The later
passes make no headway. The counts of each attempt are given below (markers
after each pass; 18,876 nets). Row 1 stood at 57,747 when 80% of its
second pass was done.

===  ==============================  =======  =======  =======  =============
#    Outline, density, reserve       Pass 0   Pass 1   Pass 2   Pass 3
===  ==============================  =======  =======  =======  =============
1    50%, 0.65, 0.10 each            57,858   stopped
2    50%, 0.65, 0.25 0.10 0 0        50,740   51,206   49,760   46,852 at 40%
3    40%, 0.65, 0.25 0.10 0 0        45,995   46,869
4    40%, 0.50, 0.25 0.10 0 0        33,695   31,098
===  ==============================  =======  =======  =======  =============

Rows 3 and 4 were trials in ``build/sector/exp/`` with a larger outline
(581.44 x 492.48 um), outside the plan. A larger outline alone changed
little while cells still clustered at the target density of 0.65. With the
density at 0.50 the first pass left a third fewer markers, and the second
pass was the first to reduce them, by 8%. The netlist from ABC's stock script
(12,397 cells, 91,002 um2, setup +0.20 ns after the tree) lowered
global-route usage from 63.7% to 61.2% but left as many markers in the
first pass (22,273 at 60% against 23,213). ORFS's own flow on the same RTL
at 50% with met4 on top did not finish global routing (1,100 overflows
after 30 passes). As a reference for the router on this machine, the ORFS
example ``gcd`` on sky130hd left 154 markers on 504 nets after its first
pass (0.3 a net, against 2.7 here) and none after its fifth.

The sector's netlist is unusually dense in wiring: 17,396 cells of 5.8 um2
on average (the plan assumed 11 um2) and about 59,500 pins in 0.22 mm2.
Each image bit feeds the seed and oversize logic of the positions up to two
columns away, and the compactor gathers all 96 positions. The outline rule
of the plan counts cell area only, so the core gives each cell half the
routing area that the plan expected. The recorded run repeats row 2 with
the router bounded (``route_passes`` in the settings; the router's bound
counts from pass 0, so a bound of 1 runs two passes), which wrote
``route.odb`` with 51,206 markers.

5 Final figures
===============

The figures of the final database, from the sign-off run (parasitics
extracted with the PDK's rules, one mode and corner a session, OCV derates
of the SDC), are given below. Timing on a layout with shorts is an
estimate, since a shorted or detoured net carries wrong parasitics.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
Setup WNS, ss_100C_1v60 (func, shift)    +0.195 ns, TNS 0
Hold WNS, ff_n40C_1v95                   +0.082 ns (ss +0.288, tt +0.150)
Clock latency, skew, port skew           2.16 ns, 0.274 ns, 0.178 ns
Clock slew at the pins (tt)              102 ps
Slew, capacitance over limit             10 pins (worst 2.319 ns), 4 pins
Router markers, sign-off's checker       51,206 in the flow, 17,727 in the
                                         sign-off check
KLayout DRC markers                      8,109 (m1.2 4,663, m2.2 1,946,
                                         m3.2 733, m1.7 576)
LVS                                      356 shorts
Antenna nets                             20 (worst ratio 515.8 against 400)
Cells without fill and taps              19,553, 125,542 um2
Utilization with taps                    59.3% of 217,850 um2
Wire length                              833,639 um (met1 282,853, met2
                                         276,968, met3 185,743, met4 88,074)
Power, workload at tt                    6.67 mW (clock 3.28 mW)
Static IR drop, supplies at met4 pins    0.0076% (0.14 mV), share 1.0%
=======================================  =====================================

The hand-off views are written from ``final.odb`` in one openroad session a
corner, with parasitics extracted by the PDK's calibre rules (max at ss, nom
at tt, min at ff) and the SDC read without port drivers. They are listed
below.

========================================  ==================================
File                                      Content
========================================  ==================================
``build/sector/final.gds``                GDS, the kit's cells merged
``build/sector/final.odb``, ``.def``      routed database and DEF
``build/sector/views/sector.lef``         abstract (``write_abstract_lef``)
``build/sector/views/sector_*.lib``       timing views at ss, tt and ff
``build/sector/views/sector_*.spef``      parasitics at ss, tt and ff
``build/sector/views/sector.v``           final netlist
``build/sector/views/sector_func.sdc``    constraints as read (func mode)
========================================  ==================================

The views' own sessions read setup +0.147 ns at ss and hold +0.005 ns at
ff, against +0.195 and +0.082 ns in sign-off, so hold at the sector's pins
in the fast view has little margin.

6 Sign-off
==========

``signoff run signoff/sector.toml -j 6 --out build/signoff/sector`` takes
about 11 minutes. The first run ended ``SIGNOFF FAIL``, a second with
``--record`` wrote ``runs/signoff.csv``, and the last, with the pending rows
below, ended::

    SIGNOFF OPEN sector (not signed off): 23 passed; open: routing, antenna, drc, lvs, electrical; not applicable: frozen, macros, rebuilt, levels, goals, faults

Lock, design, bench, coverage, mutants, gate simulation, size, structure,
equivalence, rtl, crossings, placement, grid, power, IR drop, parasitics,
corners, slack, clocks, sdc, constrained, exceptions and record passed. The
open checks are given below, each under its row in ``signoff/pending``.

============  ===============================================================
Check         Items
============  ===============================================================
routing       16 rules, among them ``Short/met1`` 6,686, ``Metal_Spacing``
              on met1 5,763, met2 2,283 and met3 929, and 18,698 ``shorts``
              in the wire trace
drc           12 rules, ``m1.2`` 4,663, ``m2.2`` 1,946, ``m3.2`` 733
lvs           ``shorts``, 356
antenna       ``nets``, 20
electrical    slew and capacitance in both modes at ss (row_words[221]
              and the compactor cells it feeds)
============  ===============================================================

The scan outputs first left a second driver on each ``scan_out`` net (the
RTL's tie buffer, which the stitch disconnected but kept). The final stage
now removes those four buffers and their tie, and structure passes.

7 Not done or failed
====================

- Detailed routing is not clean, so drc, lvs, routing and antenna fail, and
  the GDS and the views come from a shorted layout. The plan's outline rule
  (50% of the cell area) leaves too little routing for this netlist on
  met1 to met4. The trials point to a larger outline together with a lower
  placement density (row 4 of section 4), which changes the top floorplan
  and needs the plan's outline to be revised.
- No antenna repair follows the bounded routing (``antenna_route_passes``
  is 0), which leaves the 20 antenna nets.
- The die grew by two sites in width (520.26 to 521.18 um) with RTL 6492ad4,
  since the outline follows the synthesized area.
- The timing of section 5 and the views rest on parasitics of shorted and
  detoured nets and are estimates.
- The RTL moved to e8183bd after the recorded run. The sign-off ``rtl``
  check proves the routed netlist equal to it, but the GDS and views were
  not rebuilt from it. A trial of e8183bd through the clock tree gave
  17,284 cells (101,297 um2), a die of 520.72 x 440.80 um and setup +0.201
  ns at ss and hold +0.100 ns at ff after repair.
- Trials were run in ``build/sector/exp/`` and are not part of the flow.

8 Outline from 30% utilization
==============================

The outline was then taken from 30% utilization of the same cell area
(101,297 um2 and 7,795 um2 for scan), which gives 668.84 x 565.92 um, close
to the plan's 690 x 580 um. Placement density was set to 0.38 so that cells
spread evenly, and global routing holds back half of met1 and a third of
met2. Trials at 42% and 36% overflowed in global routing (4,477 and 2,084)
with a similar reserve, and a reserve of 0.65 on met1 overflowed at 30%.
The figures of the recorded run (commit de35b42, 8 routing threads) are
given below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Global route                           0 overflow, 57.2% of the tracks
Router markers by pass                 15,699, 8,267, 7,465, 410, 219, ... 0
Antenna nets after routing             48, then 6, then 0
Detailed routing time                  1,752 s
Wire length                            1,019,414 um
Setup WNS, ss (flow's extraction)      -0.083 ns (map_thru_in[15] to
                                       map_thru_out[15])
Hold WNS, ff                           +0.100 ns
=====================================  =====================================

Sign-off on that database passed routing shorts, LVS and antenna. It failed
output setup on the feedthrough above, by 0.083 ns, and left 16 slew and 3
capacitance pins open. Four li1 min-area markers came from antenna diodes
left on the scan-out tie's net when the final stage removed the tie buffers.
The final stage now removes those diodes with the tie. A repair stage on the
routed database (extraction, repair_design and repair_timing, then rerouting
of the 488 changed nets) was tried and stopped in incremental global routing
on congestion (GRT-0116), so it is not part of the flow.

9 Repeaters and jumpers before diodes
=====================================

In the run of section 8 antenna repair at global routing put 2,300 diodes
on the long nets, up to 17 on the net across the sector from the
``map_thru_in[15]`` port buffer to its output buffer. The diodes cost
0.385 ns of setup at global routing (+0.329 ns before antenna repair,
-0.056 ns after) and left that feedthrough 0.083 ns short at sign-off. The
routed nets also came out longer than estimated, by up to 41% of their
capacitance, so 16 slew and 3 capacitance pins stood over their limits
after repair with a 20% margin.

Three changes went into the flow at commit 75f34f2, each from those
figures: repair_design puts a repeater every 250 um (``max_wire_length``)
at placement, after the tree and at global routing; antenna repair inserts
jumpers before diodes; and the slew and capacitance margins of repair are
40%. The figures of the run (8 routing threads) are given below.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Global route                           0 overflow, 57.3% of the tracks
                                       (met1 74.6%, met2 67.3%, met3 52.9%,
                                       met4 32.1%)
Antenna nets at global routing         243, of which 37 took jumpers and
                                       the rest 256 diodes (was 2,300)
Setup WNS at ss, global route          +0.162 ns repaired, +0.153 ns after
                                       antenna repair
Router markers by pass                 15,359, 9,234, 8,729, 2,599, 918,
                                       262, 96, 8, 0
Antenna nets after routing             2 rounds, 41 diodes, then 0
Detailed routing time                  2,084 s
Wire length                            1,023,339 um, 161,286 vias
Setup WNS, ss (flow's extraction)      +0.133 ns
Hold WNS, ff (flow's extraction)       +0.098 ns
Electrical limits                      no pin over its slew or capacitance
                                       limit
Scan shift simulation                  4 chains, 1,246 flops, 0 mismatches
=====================================  =====================================

Sign-off on this database (``signoff run signoff/sector.toml --record``)
passed every check; its first run failed only on the three pending rows
that the misses above had left, under which nothing failed any more, and
the rows were removed.

10 Map inputs from the edge
===========================

Flat timing of the clean-checkout build of ``6f85a05`` found the map inputs
of sectors 0 and 3 arriving 0.035 and 0.082 ns after the sector's mean edge
at ff, inside the 0.1 ns hold budget, while the paths themselves met hold
(doc/budgets.rst, section 3). The earliest time of ``map_in_*`` was set to
0.0 ns in ``constraints/sector_ports.sdc`` and the sector built again from
synthesis at the flow's thread counts, beside other runs, with nothing else
changed. Figures against the sector of the second clean run of
``799599c``, whose flow is the same:

=====================================  ====================  ====================
Figure                                 Before (0.1 ns)       After (0.0 ns)
=====================================  ====================  ====================
Hold buffers after the tree            277 (355 endpoints)   319 (397 endpoints)
Setup WNS at ss, global route repair   +0.113 ns             +0.003 ns
Router markers by pass                 14,855 ... 1, 0,      14,489 ... 12, 0,
                                       then 2 antenna        then 1 antenna
                                       rounds to 0           round to 0
Detailed routing time                  2,250 s               2,100 s
Sign-off setup WNS at ss               +0.145 ns             +0.172 ns
Sign-off hold WNS                      +0.098 ns             +0.094 ns
Cell area                              121,032 um2           121,505 um2
Power                                  6.559 mW              6.550 mW
Sign-off verdict                       OPEN, goals only      OPEN, goals only
=====================================  ====================  ====================

The sign-off run with ``--record`` passed 27 checks (drc and lvs among them)
and left only the die area goal open, as before. The top was then built on
this sector's views from synthesis, with the flow of commit ``94c7be8``
(global routing in the order of runs/bodrum_route.rst, section 15):

=====================================  ======================  ======================
Top, at ss unless named                On the old views        On the new views
=====================================  ======================  ======================
Tree built, hold at ff                 -0.210 ns               -0.239 ns
Tree repaired and legalized            setup +0.015 ns, hold   setup -0.009 ns, hold
                                       +0.048 ns at ff         -0.105 ns at ff
                                                               (``map_bcid[8]`` into
                                                               ``bunch_bcid[8]``)
Global route, before repair            -0.066 ns (TNS -0.132)  -0.425 ns (TNS -8.290),
                                                               hold -0.647 ns
Repair at global routing               -0.214 to -0.146 ns,    -0.519 to -0.471 ns,
                                       2 endpoints             33 endpoints; 24 hold
                                                               buffers
Incremental route after the repair     routed                  GRT-0232, congestion
                                                               too high: stage stopped
=====================================  ======================  ======================

The sector's clock tree paths in the new views are the same as in the old
ones, so the top's tree was not given another target; the timing-driven
placement of the top moved with the new arcs, and its worst paths stayed
the ``map_bcid`` input paths of section 10 of the top's route record. The
change was taken back (the sector's constraints, its sign-off settings, the
flat budgets and its rows of runs/signoff.csv), and the miss stays listed
under ``flat_timing``.
