.. ===========================================================================
.. bodrum_route.rst : top level from clock tree to routed database
.. ===========================================================================

================================
Top level from clock tree to GDS
================================

The top level ``bodrum`` was taken from the placed database through its own
stages: clock trees (``make bodrum-cts``), global routing with repair and
antenna repair (``bodrum-global-route``), detailed routing
(``bodrum-route``), fill and the final database (``bodrum-final``), and the
GDS merge (``bodrum-gds``). Sections 1 to 5 record the runs at the earlier
520 um sector outline, before the sector's routed views existed, so the
sector was represented first by its placed abstract, then by a view made
from the partition budgets, and last by views written from the sector's
clock-tree database. Section 6 records the routed top at the 668.84 um
sector with the sector's routed views, from synthesis to GDS and sign-off.
Every figure that rests on the typical-only SRAM view is an estimate.

.. image:: bodrum_final.png

The picture (``make bodrum-routed-report``) shows the routed top of
section 6 without the supply nets.

1 Clock trees
=============

The core tree is built by the tree builder from ``clk_core``. The sectors
are sinks with the insertion delay of their timing views, so their internal
registers are balanced against the top's registers. The eight SRAM clock
pins are taken off the net before the tree is built and hung afterwards on
the register tree, each behind its own ``clkbuf_8`` fed from the leaf net
that passes nearest. Left on the net, the tree builder puts them on the
sectors' macro tree.

The fabric tree is built by hand with one level, two ``clkbuf_16`` off the
``hclk`` port, each beside half of the 84 sinks. ``hresetn`` reaches the
core-side fabric reset synchronizer 11 ns after the fabric clock's mean
arrival, and one core period bounds that crossing, so the fabric latency is
taken straight off the crossing's slack. The synchronizer's two stages are
moved beside the ``hresetn`` pin after global placement. A placement region
of that size made the global placer diverge (GPL-0304).

The tree's nets carry no non-default rule. With the rule, global routing
dropped it one net at a time, with 50 more iterations each, while any
overflow remained. Repair during incremental routing also stopped once on an
edge usage underflow (GRT-0228) when setup repair removed a buffer, so setup
repair at that stage keeps its buffers.

The trees on the different sector views are compared below (slow corner,
placement estimates, after repair and legalization).

=================================  =========  =========  ===============  ============
Sector view                        Setup WNS  Hold WNS   Delay buffers    Hold buffers
                                   (ss, ns)   (ff, ns)   in the tree
=================================  =========  =========  ===============  ============
Abstract before the sector's tree  -1.454     0.037      89               1,613
Partition budgets (no insertion)   -0.614     0.003      9                176
Views from the sector's tree       -0.199     0.056      18               458
=================================  =========  =========  ===============  ============

The placed abstract states a 4.08 ns clock path behind a 1.59 pF clock pin.
Balanced against it, the register tree reached 9.4 ns of latency, and the
trial global route that followed never converged. The views written from
the sector's clock-tree database state 1.50 to 1.77 ns at ss and
0.58 to 0.69 ns at ff, behind a 0.108 pF pin.

2 Global routing
================

The top routes signals on met1 to met5. met5 carries no signal over a
sector: each sector outline gets a routing adjustment of 1.0 on met5, and
the floorplan check fails on any met5 wire or via over a sector outline.

The first global routes on the abstract overflowed at the mouth of the 60 um
gap between the partitions and the SRAM column, where every descriptor bus
leaves the sectors' east edges beside the port 0 pins of SRAMs 0 and 3 and
the lookup registers, and in the AHB band, where the topology logic had been
placed beside the register block. The partitions now keep 100 um from the
SRAM column, and the topology unit is held in the east strip by a placement
region (836 cells). The die grew from 2426.96 to 2469.28 um in width (2.06
times as wide as tall).

Macro input buffers (section 3) later crowded the channel between the SRAM
rows, which overflowed by 70 with 10% held back on met3 and 5% on met4.
The top uses under a fifth of its tracks, so only met1 and met2 keep a
reserve now (15% and 5%).

===================================================  ==========  ==========
Run                                                  Overflow    Sector view
===================================================  ==========  ==========
60 um gap, topology in the AHB band                  835         abstract
100 um gap, topology strip                           1,084       abstract
100 um gap, topology strip                           0           budgets
Macro input buffers, 10% on met3                     70          budgets
Macro input buffers, no reserve on met3 to met5      0           budgets
===================================================  ==========  ==========

The abstract's tree added 1,613 hold buffers, which explains the second row.

3 Antennas
==========

Neither the SRAM LEF nor the sector's abstract states antenna figures, so
the flow routes against run-time copies (``flow/bodrum/antenna_lef.sh``)
that give every input a gate area of 0.06 um2 and every output the
diffusion of a ``sky130_fd_sc_hd__buf_1`` (0.3406 um2). Without the output
figure, each net between two abutting sectors counted as a gate with no
diode at all, and 325 of the 404 antenna nets after the first detailed
route were such nets (ratio 841 against 400 on met3).

A 0.06 um2 gate allows only a few tens of microns of met3 without a diode,
and the 720 um halo links along the middle channel reached a ratio of
14,554 where even 22.5 um2 of diffusion allows 11,600. Every sector or SRAM
input whose net spans more than 60 um now gets its own ``buf_4`` just
outside the macro edge (538 buffers), and repair inserts a repeater every
300 um. The remaining violations are repaired at global routing, jumpers
first, because a jumper loads no net, then diodes.

==============================================  ==========  ========  ========
Run (budget or interim sector view)             Antenna     Jumpers   Diodes
                                                nets at GR
==============================================  ==========  ========  ========
Diodes only, gate area alone on the macros      404 after   0         1,625
                                                routing
Output diffusion on the macros, diodes only     3           0         1,642
Jumpers first                                   0           512       424
Macro input buffers, 300 um repeaters           5           704       323
==============================================  ==========  ========  ========

Diodes on a weak driver took one net's slew to 8.86 ns and setup to
-3.785 ns, so the diodes are followed by one round of electrical repair.
Routed estimates were refused after diodes (EST-0104, inconsistent
parasitics state), so that repair uses placement estimates, which carry the
diodes' pin loads. Five rounds of diodes and repair in turn kept adding
buffers with new violations (150, 17, 5, 2, then 21 nets) until the
incremental route stopped on congestion (GRT-0232), so there is one round of
each, and the detailed router's own antenna passes take what remains.

4 Detailed routing
==================

Detailed routing first dwelt for hours on met1 and met2 shorts at two spots:
the west edge of the topology strip beside the mouth of the channel between
the SRAM rows, where the topology cells packed against their region's edge,
and the north end of the map strip. After 14 passes it stood at 71 markers
and was stopped. The topology cells now keep a site either side at every
legalization. The same padding on every cell overflowed global routing in
the map strip (402 with legalization padding alone, 3,401 with it in global
placement too). The legalizer crashes on a placement group together with
padding (signal 11 in ``checkPadding``), so the strip's region is removed
once global placement has put its cells in it.

With that, the first detailed route was clean after 22 passes. Its antenna
check found 95 nets (ordinary cells, whose routed layers differ from the
global route's), and two rounds of diodes and rerouting left one.

=========================================  ========  ========  ==========
Pass                                       Markers   Antenna   Diodes
                                                     nets      added
=========================================  ========  ========  ==========
First route                                0         95        178
After the first antenna round              0         7         29
After the second antenna round             0         1
=========================================  ========  ========  ==========

The stage took 6,577 s on six threads. Routed wire: met1 494 mm, met2
385 mm, met3 184 mm, met4 98 mm, met5 7 mm, with 102,625 vias.

5 Repair after routing
======================

The first sign-off run of the routed top (interim sector views, checks of
the logic, timing and layout groups) failed on six items, which a repair
stage on the routed database (``flow/bodrum/route_repair.tcl``) addresses.
It reads the sign-off run's parasitics (``SIGNOFF_PARASITICS``), with which
its slack equals sign-off's. The slow corner's own extraction had read
0.47 ns more setup slack on the SRAM read path than sign-off did.

* The 84 fabric clock pins had 178 ps of slew at the typical corner, over
  the 150 ps limit, with 42 sinks on each leaf buffer. Each leaf is split by
  x and its eastern half gets a buffer of its own off the port.
* 15 pins at the slow corner carried up to 2.34 ns of slew, behind a
  diode-laden net.
* A template read from SRAM 3 into the register block missed setup by
  0.086 ns at ss, ``hresetn`` into its core-side synchronizer by 0.045 ns
  in shift mode, and one lookup register hold by 0.24 ps at ff.
* One net kept an antenna violation on met3 (ratio 3,590 against 400).

Legalization with the other cells locked, as an ECO would keep them, could
not seat 18 of the new cells (DPL-0033), so neighbours may move, and every
net whose pins changed or moved is routed again.

The sector's routed views arrived only after the top was routed. Their
insertion delay is 1.05 to 1.47 ns at ss, against the 1.50 to 1.77 ns of the
interim views that the tree was balanced with, and its pin 0.016 pF against
0.108 pF. The repair stage was run against the routed views; it found hold
at -0.517 ns (ss) and -0.278 ns (ff) and inserted 283 hold buffers. The tree
itself was not rebuilt, because a new tree costs another full detailed
route.

6 Routed top at the 668.84 um sector
====================================

The top was rebuilt from synthesis with the routed views of the sector of
commit ``75f34f2`` (``make bodrum-gds``, 4 threads, detailed routing 6).
The die is 2763.68 x 1292.68 um (specification, section 7.2). A trial
global route on interim views written from the sector's global-route
database also had no overflow, so the 281 overflows of the earlier attempt
at this die (commit ``de35b42``) did not come back. The stages and their
figures are given below.

=======================  ==========  ==============================================
Stage                    Time        Figures
=======================  ==========  ==============================================
Synthesis to placement   about 3     7,979 cells synthesized
                         minutes
Clock trees              28 s
Global route             202 s       0 overflow, 17.95% of the tracks; setup -0.249
                                     ns at ss after diodes (placement estimates)
Detailed route           2,484 s     0 markers after 14 passes; antenna nets 96,
                                     then 13, then 1 after two rounds
Repair after routing     2,854 s     slow-corner extraction: setup +0.368 ns, hold
                                     -0.181 ns (ss) and -0.067 ns (ff) before;
                                     +0.362 ns and +0.059 ns after; 65 nets changed
Final, GDS               about 10 s  1,356,900 um of wire, 109,928 vias
=======================  ==========  ==============================================

The repair's detailed route first stopped on 14 nets that the repair had
not touched (DRT-1010, a non-orthogonal wire from a pin to the next path),
although a scan of every stored wire found no diagonal segment. The stage
now captures the router's messages, removes those nets' wires, routes them
globally and routes again. The router then routed the whole top again: 0
markers after 17 passes, and one antenna round took the 29 antenna nets to
0. Wire by layer: met1 563 mm, met2 446 mm, met3 230 mm, met4 107 mm, met5
11 mm. The floorplan check on the routed database (``make
bodrum-check-routed``) read 159 met5 signal segments, none over a sector,
and failed on a copy with one met5 wire drawn over sector 0.

Sign-off (``signoff run signoff/bodrum.toml --record``, commit ``d00108b``)
ended SIGNOFF FAIL with 26 checks passed: DRC, LVS, routing, antenna,
placement, power (66.6 mW), IR drop (0.20% at the 62 feed points a rail),
crossings, levels and the bench among them. The misses are given below and
stand in the pending list.

=====================  =====================================================
Check                  Miss
=====================  =====================================================
slack                  SRAM 2 read into ``response_data[2]`` -0.165 ns at ss
                       (typical-only SRAM view); ``hresetn`` into the fabric
                       reset synchronizer -0.071 ns in shift mode; the scan
                       input of ``slice_data[99]`` -0.020 ns hold at tt and
                       -0.005 ns at ff
clocks                 port skew 0.509 ns (limit 0.5) at ``slice_data[99]``;
                       clock slew 204 ps at tt on 10 of 1,919 pins (limit
                       150 ps)
electrical             7 pins over 1 ns of slew at ss, worst 1.866 ns behind
                       ``wire5895``, which carries 472 fF
coverage               not built: the compiler was killed (signal 9) while ten
                       checks ran side by side
=====================  =====================================================

A second repair round read the sign-off run's parasitics
(``SIGNOFF_PARASITICS``) and held 0.05 ns of setup and 0.10 ns of hold in
hand. In its own view it reached setup +0.039 ns and hold +0.100 ns at ff,
but its 914 changed nets stopped incremental global routing on congestion
(GRT-0232), so it is not in the flow and the database above stands.

7 Repair after routing as an ECO
================================

The repair after routing was rebuilt as three stages on the routed
database and tried on the routed top of section 6 (``route.odb`` of
d00108b, in a copy outside ``build/``). ``route_extract`` extracts each of
ss, tt and ff with its own rules and writes their SPEF, ``route_repair``
reads them with all three corners loaded, and ``route_eco`` routes only the
nets without wires.

The router's refusals of section 6 (DRT-1010, "Unsupported non-orthogonal
wire") had been caught and the nets rerouted, which left the whole top
without wires and cost a full reroute. A scan of the stored wires of the
refused nets found no diagonal segment, and their pins had not moved. A
``detailed_route`` on ``route.odb`` alone ran clean, and the same after
``extract_parasitics`` in the same session stopped on the same nets, so the
extraction rewrites the routed wires in a form the router reads as
diagonal. The stage that extracts therefore writes no database.

The first try, at the placement margins (slew 50%, capacitance 20%),
resized 156 cells, and its 953 changed nets overflowed incremental global
routing (GRT-0232). After routing the margins are 10%. The figures of the
try are given below, re-extracted after the ECO.

================================  ======================  ======================
Figure                            Sign-off of section 6   After the ECO
================================  ======================  ======================
Setup at ss                       -0.165 ns               -0.117 ns (SRAM read)
Hold at ss, tt, ff                +0.134, -0.020, -0.005  +0.034, +0.047, +0.037
Clock pins over 150 ps at tt      10 (worst 204 ps)       2 (worst 159 ps)
Slew pins over 1 ns at ss         7 (worst 1.866 ns)      5 (worst 1.49 ns)
Nets routed again                 all (2,854 s)           196 (612 s, 0 markers)
================================  ======================  ======================

The repair's own view on the extracted parasitics equalled sign-off's
setup figure on the routed top (-0.165 ns at ss). Eight clock nets were
split, six of clk_core and the two fabric leaves. The remaining slew pins
lie behind long map-input nets, which repair_design after routing did not
buffer; with a wire length limit it inserted 1,018 buffers in 896 nets,
which was not kept.

8 Top with the new RTL
======================

The top was rebuilt from synthesis on the new RTL (per-sector map flags and
reset, registered template read data) and the sector's routed views at 30%
of the single-evaluation netlist (624.68 x 527.84 um), commit cfbcfef. The
die is 2675.36 x 1258.00 um. Synthesis gives 8,097 cells.

Global routing first overflowed by 315 (met1 106, met2 23, met3 150, met4
31, met5 5), all in the channel between the SRAM rows and at its mouths,
where the port 0 pins and the new read-back registers meet the descriptor
buses. A wider channel between the rows (80 to 120 um) made global
placement fail in the topology strip (GPL-0305, GPL-0301), so the channel
stayed at 60 um and met1 keeps 5% of its tracks in reserve instead of 15%.
Global routing then had no overflow (met1 at 20.6%). After the tree, setup
at ss was -0.236 ns at one endpoint, ``hresetn`` into the fabric reset
synchronizer (11.0 ns input delay, 0.86 ns of fabric clock latency and
0.28 ns through a repeater against the 12.5 ns bound), and -0.190 ns after
repair at global routing.

Detailed routing reached 0 markers after 27 passes. Antenna repair then
found 98 nets and inserted 220 diodes, and the reroute that followed began
at 8,583 markers and fell slowly: 312 after eight passes and 189 after
sixteen, each late pass taking minutes on few workers, 508 again after
the seventeenth, and 6 after about thirty. The stage was still running
when this record was written, so the top with the new RTL has no routed
database, sign-off or routed flat timing yet.

The ``hresetn`` miss comes from a repeater (``wire486``, buf_16) that
placement repair put at the pin for the port's far loads, through which the
synchronizer's first stage took its data (0.38 ns at ss). The repair stage
now puts the registers beside a port back on the port's own net; on the
placed top of this section the path's slack with ideal clocks rose from
+0.48 to +0.87 ns (commit aeefa76, run on a copy of ``place_global.odb``).
The top being routed above was placed before this change, so the fix is
not yet in a routed database.

9 Detailed routing on the committed flow
========================================

The top of section 8 was placed again with the ``hresetn`` repair fix and
routed on the committed flow at 8 router threads. Global routing had no
overflow, with setup at ss of +0.134 ns, +0.042 ns after repair and
-0.006 ns after the diodes (placement estimates). Detailed routing started
at 18,160 markers and fell more slowly than in section 8, as given below.

==========  =======  ===========================================================
Pass        Markers  Where
==========  =======  ===========================================================
0           18,160
10          294      met1 and met2 shorts at x 2,400 to 2,500 um, y 550 to 700
                     and about 1,050 um, and at the west edge near y 1,000 um
14 to 16    126-122
17          372
20 to 24    63-6
25 to 41    1        one met1 short at the south-west corner of SRAM 1
                     (x 2,422.5, y 636.6 um)
==========  =======  ===========================================================

The markers of pass 10 lie in the 60 um gap between the eastern SRAMs and
the topology strip. There the port 1 logic of SRAMs 1 and 2 packs 50 um
bins to 30 to 55% of their area with up to 1,040 pins each, while the
western 50 um of the strip hold 2 to 14%.

That run was stopped in its 49th pass, whose windows took 10 to 15 minutes
each, and routed again from the same global route with the router capped
at 36 passes (5,516 s at 8 threads). Being deterministic at a fixed thread
count, it followed the same course and ended with the same single short.
The short joins two buffered nets at a buffer whose input pin stands 2.7 um
from the corner of SRAM 1.

The stage after routing (``route_markers``) mends what the router leaves.
Routing only the two nets of the short again, in a first try, left eight
met1 shorts at the same corner. The stage therefore moves the standard
cells within 4 um of each marker 4 um away from it along their row,
legalizes them, and routes every net whose pins moved together with the
marker's nets: 3 cells moved and 10 nets rerouted, from 1,140 markers in
the first pass to 0.

95 nets then break the antenna rule (side area on met1 to met3 of long
buffered nets, which global routing judged inside the rule with its 30%
margin). Diodes for them were tried in the same stage: 266 diodes, and the
reroute of the nets that they tore up began at 10,223 markers, as the
reroute after 220 diodes in section 8 began at 8,583 and took about three
hours. Diodes after routing were therefore taken out of the flow, and the
95 nets stand as a listed miss until antenna repair at global routing
covers them.

10 Floorplan and placement trials on the east side
==================================================

While the route of section 9 ran, the gap and the pairing logic were tried
in a second build, each judged at placement and global routing. None was
kept, and the figures are given below.

==================================  ===============================================================
Trial                               Result
==================================  ===============================================================
Gap 100 um, strip 144 um            Global placement diverged (GPL-0305). The placer found
(die unchanged)                     28,354 um2 free in the strip region at 184 um, so 144 um left
                                    it none.
Gap 100 um, strip 184 um            Gap bins at 5 to 42% (one at 76%), up to 939 pins. Setup at
(die 2715.84 um wide)               global routing -1.479 ns: ``map_bcid`` to the sector 2 half flag
                                    ran 2.4 mm east to a gate beside SRAM 1 and back, because the
                                    combinational framing drop leaves the pairing logic for the
                                    framing counter in the topology strip.
As above, framing drop registered   Bench 14 of 14, coverage 100% and 99.3%, mutants 96.7% and
in ``map_input`` (RTL trial)        95%. After the tree -1.243 ns: the pairing registers
                                    (``half_q``, ``framing_seen``, ``framing_drop``) were placed
                                    beside SRAM 1 and pulled the pairing logic after them.
As above, pairing registers held    Setup +0.962 ns after placement repair. Global routing
beside ``map_valid`` in the middle  overflowed by 8,426 (wire length 2.06 m against 1.51 m),
of the west edge, bunch ID pins     since the bunch ID pipeline then ran east through the middle
moved there                         channel and the channel between the SRAM rows.
As above, bunch ID pins in the      Setup +0.962 ns after placement repair and +0.128 ns after the
north-west corner, pairing          tree. Global routing needed 15 extra iterations for 0
registers held beside them          overflow, and setup fell to -3.069 ns at ss on the looper
                                    counter's carry chain in the topology strip, hold to
                                    -1.203 ns.
==================================  ===============================================================

The last trial shows the cause of the long input paths (registers of the
pairing logic placed by their eastern loads) and a way to keep the logic
in the west, but its global route detoured in the topology strip, whose
cause was not found before this record. The RTL trial was not taken.

11 Sign-off of the routed top and the stages after routing
==========================================================

The top of commit ``2a74a26`` (sections 9 and 10) was signed off with
``signoff run signoff/bodrum.toml --record`` at commit ``6fd3d61``, whose
flow is the same. The verdict was SIGNOFF FAIL: 23 checks passed, and
antenna, ir, clocks and electrical failed. Each failure was read and traced
to its cause, as listed below.

==========================  ==================================  ============================================
Check                       Figure                              Cause and fix
==========================  ==================================  ============================================
antenna                     98 nets over the rule, ratio up to  Repair at global routing judges guides.
                            3,936 on met3                       New stage ``route_antenna.tcl``: diodes on
                                                                the routed wires with every placed cell
                                                                locked, so that only the diodes move
slack, hold                 -0.459 ns at ss, 30 to 47           The clock split of ``route_repair.tcl``
                            endpoints at every corner           placed its buffer among the sinks: one
                                                                register 520 um from its leaf driver hung
clocks, port_skew           1.326 ns (fabric reset              600 um on the level-3 net above (584 fF,
                            synchronizer at 5.987 ns, mean      0.88 ns slew), and that subtree came 1.5 ns
                            4.660 ns)                           late. The buffer now stands by the driver,
                                                                and the repair runs a second round on
                                                                parasitics of the first round's result
electrical, port_buffers    ``hresetn`` meets logic             ``repair.tcl`` puts the synchronizer on the
                                                                pin's net. New stage ``route_ports.tcl``:
                                                                a buffer beside each such load
ir                          feed points off every wire          The configuration held the feed points of
                                                                an earlier die; replaced by the ones that
                                                                ``report.tcl`` writes
slack, setup                -0.322 ns at ss, ``map_bcid`` into  The far-flag input path of section 10; not
                            ``u_map_input.slice_half[2]``       fixed
electrical, slew and cap    32 pins over 1 ns at ss (worst      A 518 fF net that repair_design does not
                            2.553 ns), one driver at 518 fF     see on extracted parasitics (EST-0027)
==========================  ==================================  ============================================

The stages then ran on the same routed database: ``route_repair`` and
``route_eco`` again with the split buffer by its driver, ``route_antenna``
(98 nets over the rule, then 10, 2 and 1 after three rounds of diodes and
routing, 0 router markers, 2,290 s), ``route_ports`` (one buffer at
``hresetn``, 65 s) and a second round of extraction, repair and routing
(158 nets, 1,642 s). Sign-off of that top at commit ``a417a83``: 13 nets
over the antenna rule (left by the second round's reroute), setup
-0.280 ns at ss on the same input path, hold -0.046 ns at tt and
-0.053 ns at ff on 4 and 5 scan inputs (the repair had read +0.093 and
+0.051 ns), hold met at ss, port skew 0.686 ns (10 of 457 port
registers), one clock pin at 370 ps of slew at tt (``port0_data[29]``,
behind a split buffer beside its driver 520 um away), the 512.7 fF net and
24 slew pins at ss, and ir passed.

The second round was then given its own settings (``ROUTE_ROUND=2``): a
hold margin of 0.15 ns, a clock split placed halfway to its sinks, and a
split of the far loads of every data net over its capacitance or slew limit
at ss, which repair_design does not see. A second antenna stage follows the
second round.

The second round with those settings (hold margin 0.08 ns: 51 hold buffers
on 49 endpoints, two load splits, three clock splits, 225 nets routed
again in 1,967 s to 0 markers) and the second antenna stage (31 nets over
the rule, then 2 and 0, 0 router markers, 1,402 s) gave the top of commit
``4d6c53c``. Its sign-off (2026-12-23 17:49): antenna, ir (VDD 0.207%, VSS
0.181%), hold at every corner (+0.074 ns worst), clock slew and port
buffers pass; setup -0.247 ns at ss on the same input path (4 endpoints),
12 pins over the 1 ns slew limit at ss (worst ``wire4229/A``, 1.111 ns) and
14 of 457 port registers over 0.5 ns of skew (worst 0.524 ns) remain. The
verdict was SIGNOFF FAIL only because two rows of the pending list named
items that now pass (hold and clock slew); the rows were removed and the
remaining misses updated there, and the run was repeated with the list:
SIGNOFF OPEN, 25 checks passed, with slack, clocks, electrical, levels and
goals open, each under its pending row.

==============================  ===============  ===============  ===============
Sign-off of the top             2a74a26          a417a83          4d6c53c
==============================  ===============  ===============  ===============
Checks passed                   23               24               25
Antenna nets                    98               13               0
Setup WNS at ss                 -0.322 ns        -0.280 ns        -0.247 ns
Hold WNS (worst corner)         -0.459 ns (ss)   -0.053 ns (ff)   +0.074 ns
Port skew, worst                1.326 ns         0.686 ns         0.524 ns
Clock pins over 150 ps at tt    0                1 (370 ps)       0
Pins over 1 ns of slew at ss    32               24               12
IR drop, VDD                    error (feeds)    0.207%           0.207%
==============================  ===============  ===============  ===============

12 Branch nets of the register tree
===================================

The slew pins of section 11 are the inputs of leaf buffers on two branch
nets of the register tree, ``clknet_4_9__leaf_clk_core_regs`` and
``clknet_4_11__leaf_clk_core_regs``. On the clean-checkout build of commit
``6f85a05`` (runs/clean_signoff.rst) the branch driver ``clkbuf_4_9__f_clk_core_regs``
stands at x = 2,392 um and drives seven leaf buffers 430 to 1,160 um away,
four of them near x = 1,370 um, while ``clkbuf_4_11__f_clk_core_regs``
stands at x = 1,908 um and drives twelve leaf buffers near x = 2,440 to
2,640 um, beside the first driver. The tree builder crossed the two
branches. The same holds for 56 of the 135 leaf buffers of
``clk_core_regs``. The slew at the leaf buffer inputs at ss was read on
each stage of that build (OpenSTA on the stage's database, estimates up to
global routing, extracted parasitics after routing).

==================================  ==========  ==========  ============
Stage                               4_9         4_11        Parasitics
==================================  ==========  ==========  ============
Clock tree                          0.864 ns    0.806 ns    placement
Global routing                      0.902 ns    0.934 ns    global route
Routed, before repair               1.022 ns    1.011 ns    extracted
==================================  ==========  ==========  ============

Four changes were tried, each judged at the clock tree and at global
routing, and the last through routing.

===  ============================================  =================================================
#    Change                                         Result
===  ============================================  =================================================
1    ``clock_tree_synthesis                         No change on the branch nets (0.864 and 0.806 ns);
     -distance_between_buffers`` 400 and 250 um     the option buffers only the trunk
2    A repeater halfway between each branch         Branch slew 0.687 and 0.678 ns after the tree,
     driver and its loads' centroid where the       but 0.788 and 0.923 ns at global routing, since
     load slew at ss exceeded 0.5 or 0.6 ns         the loads stay spread; setup at global routing
                                                    -0.385 ns (TNS -0.836) against -0.006 ns
                                                    (TNS -0.011). Not kept
3    After routing, the loads of a tree net over    Incremental global routing overflowed (GRT-0232):
     0.9 ns at ss halved along their spread, the    44 on met3 with only the 4_9 split, 82 to 97 with
     far half on a buffer beside the driver         both, with the buffer beside the driver, halfway
     (first repair round)                           or at the loads. Not kept
4    After the tree, each leaf buffer moved to      57 leaf buffers moved. Branch slew at ss 0.739 ns
     the nearest branch driver of its level when    at most after global routing; port registers
     that is nearer by more than 200 um             4.507 to 4.760 ns (4.470 to 4.843 before); setup
     (``cts_branch_gain``)                          at global routing -0.318 ns (TNS -1.055)
===  ============================================  =================================================

Trial 4 was taken through detailed routing and the first repair round in a
build of its own from the clean run's placed top. Routed, before repair,
the worst leaf buffer input on a branch net of ``clk_core_regs`` read
0.691 ns at ss (``clknet_4_8__leaf_clk_core_regs``, 28 loads) against 1.022
and 1.011 ns on the clean run's 4_9 and 4_11 nets, and the port registers
lay between 4.616 and 4.871 ns (mean 4.728 ns) against 4.531 to 4.853 ns.
Detailed routing took 3,693 s to 0 markers (2,527 s in the clean run,
beside other runs on the machine). The first repair round ended at setup
+0.009 ns at ss and hold +0.055 ns at ff (+0.005 and +0.050 ns in the clean
run). The change is kept (``cts.tcl``, ``cts_branch_gain``); the build was
stopped in the first antenna stage, so its second round and sign-off are
not on record, and the pending slew row keeps the clean run's figures. Two
other nets stay high: ``clknet_1_0_0_clk_core`` of the sector clock tree
(0.920 ns routed, 0.857 ns in the clean run) and
``clknet_4_12__leaf_clk_core_regs``, which carries two SRAM clock buffers
and one register 520 um away (2.083 ns before the first round's split).

13 Reference register of the port budgets
=========================================

The setup miss on ``map_bcid`` (sections 10 and 11) was seen only by
sign-off: the second repair round of the clean-checkout build of ``6f85a05``
read setup 0.000 ns at ss on every path, where sign-off read -0.268 ns on
``map_bcid[8]`` into ``u_map_input.slice_half[2]``. The two analyses time
the same path from different registers. The budgets count from the mean
clock arrival (``at_mean_arrival`` in ``constraints/bodrum_ports.sdc``),
which takes as reference pin the register nearest the mean when the SDC is
read. Every stage read the SDC as it opened the database, before any
parasitics, so the pick rested on clock latencies without wires. Read in an
OpenSTA session on the round's input database (``route_ports.odb``) with the
round's SPEF of each corner:

=====================================  =========================================  ==================
Order                                  Reference register (late arrival at ss)    ``map_bcid`` slack
=====================================  =========================================  ==================
SDC, then SPEF (the flow)              ``u_topology_unit.bcid_pipe[61]`` (4.55)   0.000 ns
SPEF, SDC again, SPEF again            ``u_map_input.group_count[47]`` (4.81)     -0.260 ns
Sign-off on the final database         ``u_map_input.group_count[58]`` (4.79)     -0.268 ns
=====================================  =========================================  ==================

With one corner or all three loaded the pick after the SPEF was the same
register. The sector's flow has the same order; read again on the sector's
final database the constraints left setup at ss unchanged (+0.145 ns) and
moved the worst hold from +0.220 to +0.248 ns at ss and from +0.088 to
+0.101 ns at ff (sign-off: +0.098 ns), so the sector's flow is left as it
is for now.

The stages that time with the built tree (``cts.tcl``, ``global_route.tcl``,
both ``route_repair.tcl`` rounds and the routed report) now read the
constraints again once their parasitics are in, and then the parasitics
again, as sign-off does (``constrain_on_parasitics`` in
``flow/bodrum/views.tcl``, commit ``799599c``). On a top rebuilt with it
from synthesis (with the sector views of ``6f85a05``, which are the same as
now):

=========================================  ==========================  ==========================
Step                                       Before (clean run 6f85a05)  With the reread
=========================================  ==========================  ==========================
Tree built, repaired and legalized, ss     +0.058 ns                   +0.015 ns
Global routing, before repair, ss          +0.134 ns                   -0.066 ns (TNS -0.132)
Global routing repair, ss                  no violation seen           2 endpoints, -0.214 to
                                                                       -0.146 ns (``slice_half``)
After the diodes (placement estimates)     -0.006 ns                   -0.163 ns (TNS -0.408)
=========================================  ==========================  ==========================

The clean run's tree stage predates the leaf-buffer change of section 12,
so the first row compares two changes. The flow now sees the miss that
sign-off sees, from the tree on; the repair at global routing recovers
about 70 ps of it by sizing, since the path is a chain of repeaters to the
topology strip and back (section 10).

14 Mending the router's last marker on the top of 799599c
=========================================================

The top of commit ``799599c`` (section 13, with the leaf-buffer change of
section 12) was routed to one marker in 36 passes (3,102 s at 8 threads):
a met1 short between ``_04353_`` and ``_04354_`` at x = 44.32, y = 1004.46
um, in the map strip by the west edge, on the input pin B of the and3_1
``_10016_``. The mending stage (``route_markers.tcl``) then moved the 16
cells within 4 um of the marker 4 um away along their rows and legalized
them, and routed the 60 nets whose pins moved: the router began at 4,380
markers and had 795 after ten passes (about 30 minutes), where the build was
stopped. Eight other ways were tried on copies of the same routed
database, each with at most 20 router passes at 4 or 8 threads.

=============================================  ===========  ====================================  ==================
Way                                            Nets routed  Markers by pass                       Left
=============================================  ===========  ====================================  ==================
Cells within 4 um moved 4 um, legalized        60           4,380, 2,664, ... 797, 795, 795       795 (stopped)
(the stage as it was)
Cells within 1 um moved 1 um, legalized        5            113, 37, 41, 37                       37 (stopped)
The cell at the marker mirrored in its row     5            22, 5, 7, 7, 1 and 1 to the end       1: short of
                                                                                                  ``_04355_`` to VSS
The cell with the marker's pin moved, others   2            25, 17, 6, 6, 1 and 1 to the end      1 (legalized back
locked                                                                                            to its own site)
The same cell traded with the nearest cell     8            88, 86, 69, 56, 56, 18, 18, 14, 14    14 (stopped)
of its width in the row
The same cell legalized into a free site two   5            1,027, 669, 457                       457 (stopped)
rows up, a placeholder on its old site
As above, with the 38 nets whose met1 and      43           1,149, 620                            620 (stopped)
met2 guides cross the new site
The 18 nets of every cell within 3 um          18           186, 140, 90                          90 (stopped)
The marker's two nets only                     2            23, 7, 7, 7, 1 and 1 to the end       1: short of
                                                                                                  ``_04353_`` to VDD
=============================================  ===========  ====================================  ==================

Each way that moved a cell into routed space, or tore up the wires around
the marker, began with tens to thousands of markers, and none reached zero.
Routing the marker's nets again reaches one marker as soon as any way (the
fifth pass, as the mirrored cell did) and moves no cell, and it is
what the stage now does (commit ``ac7d91f``). The short stays at the same
cell: the router reaches a pin of ``_10016_`` only across a rail,
whichever way the cell faces. It is a listed miss of this build; the cause lies in the
placement of that cell among its neighbours, which a routed database cannot
change without rerouting its surroundings.

15 A detour after the repair at global routing
==============================================

With the constraints read on the stage's parasitics (section 13), the
repair at global routing of the top of ``799599c`` sized 20 cells and added
2 buffers on the paths from ``map_bcid`` into the far sectors' half flags,
in the map strip along the west edge (setup before the repair -0.066 ns). The incremental global route
that follows the repair then sent ``net3661`` (from ``wire3667``, at x =
141, y = 1151 um, to ``slice_valid[0]``, ``slice_valid[1]`` and a repeater
at x = 58 um between y = 882 and 1076 um) round a detour: its 107 guides
span x = 13.8 to 710.7 um and y = 586.5 to 1152.3 um. The stage's summary
after the repair read setup -1.173 ns at ss on global-route estimates
(``u_map_input.slice_valid[2]``, 0.466 pF and 1.10 ns of slew behind
``wire3667``), but its last summary, on placement estimates after the
diodes, read -0.163 ns, so the detour passed unseen. Detailed routing
followed the guides. On the routed top the first repair round read setup
-1.822 ns at ss (TNS -4.258 ns) and ended at -0.868 ns (TNS -1.736 ns);
the resizer could not rebuffer the net (RSZ-0075 on ``wire3667``).

The detour says that the map strip by the west edge has no spare track
near x = 60 um between y = 880 and 1,150 um, where the router's last
marker also stands (section 14). The stage's summary on placement
estimates after the diodes is no guard against such a net.

The jumpers (``repair_antennas -jumper_only``) had been put in before the
repair. Moved after it, with the whole top routed globally again between
the repair and the jumpers, the same stage from the same tree read:

==========================================  ======================  ======================
Summary at ss (global-route estimates)      Jumpers first           Repair, route, jumpers
==========================================  ======================  ======================
Global route                                -0.066 ns (TNS -0.132)  -0.066 ns (TNS -0.132)
After the repair's incremental route        -1.173 ns (TNS -2.710)  -0.144 ns (TNS -0.322)
Routed again                                --                      -0.149 ns (TNS -0.339)
After the diodes (placement estimates)      -0.163 ns (TNS -0.408)  -0.161 ns (TNS -0.403)
Hold at ff after the diodes                 +0.054 ns               +0.055 ns
Guides of ``net3661``                       107, x 13.8 to 710.7    26, x 55.2 to 151.8
Jumpers                                     535 on 487 nets         517 on 471 nets, then
                                                                    26 in later rounds
Stage time (4 threads)                      222 s                   197 s
==========================================  ======================  ======================

The stage now runs in that order (``global_route.tcl``). It was judged at
global routing only; the detailed route and the stages after it have not
yet run on it.

16 The top of the current flow through the first repair round
=============================================================

The top was built again from synthesis at commit ``2861634``, whose top flow is that of ``b40ab54``
(the reread of section 13, the marker mending of section 14 and the global
routing order of section 15; the sector views of the clean runs, which are
the same) and taken through the first repair round:

=========================================  ==========================  ==========================
Step                                       Second clean run, 799599c   Current flow
=========================================  ==========================  ==========================
Global routing stage                       222 s; -0.163 ns after the  201 s; -0.161 ns after the
                                           diodes (placement est.)     diodes (placement est.)
Detailed routing (8 threads)               3,716 s, 36 passes, one     2,434 s, 0 markers
                                           met1 short
Marker mending                             1,003 s, 1 marker left      nothing to mend (4 s)
Routed, before repair, ss                  -1.822 ns (TNS -4.258 ns)   -0.331 ns (TNS -0.792 ns)
Routed, before repair, hold ff / tt        -0.002 / +0.054 ns          -0.009 / +0.022 ns
First repair round                         5 setup endpoints,          4 setup endpoints, 7 cells
                                           RSZ-0075 on ``wire3667``    resized, 32 hold buffers,
                                                                       116 nets to route again
Repaired, setup at ss                      -0.868 ns (TNS -1.736 ns)   +0.006 ns (TNS 0)
Repaired, hold at ff / tt                  +0.051 / +0.108 ns          +0.051 / +0.115 ns
=========================================  ==========================  ==========================

Each figure after routing is on the round's own extraction of each corner,
with the constraints read on it as sign-off reads them, so the ``map_bcid``
paths are timed from sign-off's reference register. On the routed database
before repair, read in OpenSTA at ss, the 408 port registers' clock
arrivals average 4.727 ns and one stands more than 0.5 ns from the mean:
the clock gate ``u_topology_unit.gen_counter[4].u_gate.u_cell`` at
4.106 ns, whose enable comes from ``map_bcid[9]``. The only clock net with
a load over 0.6 ns of slew is ``clknet_1_0_0_clk_core`` of the sectors'
tree (0.826 ns); every branch net of the register tree stays under it.

.. image:: bodrum_routed_2861634.png

The routed top of this build before repair (``route.odb``), drawn by
``report.tcl`` with ``STAGE=route``.

The first round's reroute (``route_eco``) then took 1,855 s: 1,358
markers in its first pass and 0 after 22, with 98 nets over the antenna
rule left for the antenna stage, as in the clean run of ``6f85a05`` (105).
The antenna stages, the second round and sign-off of this top have not
run; the next clean run is to take it to sign-off.
