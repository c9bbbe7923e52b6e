.. ===========================================================================
.. clean_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

=================================
Sign-off from a clean checkout
=================================

``make signoff`` was run on a fresh clone of commit ``6f85a05`` with an
empty build folder, on a machine with 15 cores and 47 GB that had not built
the design before. It started at 19:05 UTC on 2026-12-23 and built both
levels to GDS and signed off the sector and the top in 15,624 s. The top's
verdict was SIGNOFF FAIL, and the make stopped there, before its own
checks. Four-state, scan shift and flat timing were then run by hand on the
same build with the commands that ``make signoff`` uses, and the top was
signed off again on that build with the pending list corrected (section 3).

1 Stages
========

Each stage ran once, in the order of the make. The sector stages ran first;
the top's synthesis and placement ran beside the sector's sign-off.

==========================  ========  ==========================================
Stage                       Time      Result
==========================  ========  ==========================================
Sector, synthesis to CTS    160 s     14,282 cells synthesized
Sector, global routing      61 s
Sector, detailed routing    2,867 s   0 markers
Sector, finish, GDS, views  24 s      views by corner, one session each
Sector, ``signoff run``     about     SIGNOFF OPEN, 28 passed, open: goals
                            1,000 s
Top, synthesis to CTS       220 s
Top, global routing         243 s
Top, detailed routing       2,527 s   0 markers after 36 passes at most
First repair round          830 s     53 hold buffers, 8 clock splits,
                                      178 nets routed again
Antenna diodes              2,040 s   105 nets over the rule, then 6, 1, 0
Port buffers                96 s      one buffer at ``hresetn``
Second repair round         4,144 s   242 nets routed again
Antenna diodes, second      730 s
Finish and GDS              23 s
Top, ``signoff run``        about     SIGNOFF FAIL, see section 2
                            1,700 s
==========================  ========  ==========================================

The sector came out the same as the sector of commit ``cfbcfef`` on the
earlier machine: its sign-off figures (setup +0.145 ns, hold +0.098 ns,
6.559 mW, 329,731 um2) equal those in ``runs/signoff.csv`` to the last digit
recorded, and ``record`` passed.

2 Verdicts
==========

The table gives the verdict of each level and each of the project's own
checks.

=====================================  ==============================================================
Check                                  Result
=====================================  ==============================================================
``signoff run``, sector                SIGNOFF OPEN: 28 passed; open: goals (die area)
``signoff run``, top                   SIGNOFF FAIL: 25 passed; failed: clocks, record; open: slack,
                                       electrical, levels, goals
``signoff run --release``, sector      SIGNOFF FAIL: 28 passed; failed: goals (905 s)
``signoff run --release``, top         SIGNOFF FAIL: 27 passed; failed: slack, electrical, levels,
                                       goals (section 3)
Four-state                             pass (45 s)
Scan shift                             24 chains (4 of the sector, 20 of the top with the sector
                                       netlist), 0 mismatches (92 s)
Flat timing                            func and shift at ss, tt and ff: setup and hold met inside the
                                       design (setup +0.276 ns, hold +0.055 ns worst); func at ff
                                       misses the 0.1 ns map_in hold budget of sector 0
                                       (``map_in_data[0]`` at 0.035 ns) and sector 3
                                       (``map_in_half`` at 0.082 ns), whose paths meet hold; the top's
                                       own ``map_bcid`` input misses setup by 0.371 ns at ss (303 s)
=====================================  ==============================================================

The top's ``clocks`` failed only on a pending row under which nothing
failed: port skew, which the top of ``4d6c53c`` missed by 0.024 ns, passes
here (0.457 ns at ss, ``u_register_block.u_fabric_reset_sync.stage[0]`` at
5.017 ns against a mean of 4.56 ns over 457 port registers). ``record``
failed on ``excepted_endpoints``, 1,024 against the 1,022 recorded from the
earlier top. The open items are those of the earlier top, with new
figures:

==============================  ===================  ==========================
Figure                          Top of ``4d6c53c``   Clean run of ``6f85a05``
==============================  ===================  ==========================
Setup WNS at ss                 -0.247 ns            -0.268 ns (4 endpoints)
Hold WNS, worst corner          +0.074 ns            +0.082 ns (ff)
Port skew at ss, clk_core       0.524 ns             0.457 ns
Pins over 1 ns of slew at ss    12                   15
Power, workload at tt           64.04 mW             64.14 mW
IR drop, VDD and VSS            0.207%, 0.181%       0.215%, 0.181%
Antenna nets                    0                    0
==============================  ===================  ==========================

Of the 15 slew pins, 13 are leaf buffer inputs on two branch nets of the
register tree (1.004 to 1.023 ns) and two are repeater inputs
(``wire4962/A`` 1.141 ns, ``wire5058/A`` 1.123 ns). The branch nets are the
subject of ``runs/bodrum_route.rst`` section 12.

``make signoff`` ran ``signoff run`` as a plain recipe line, so the FAIL
verdict stopped it before its own checks. The target now runs the checks
after any verdict and fails at the end on a FAIL (commit ``4a3ca8e``).

3 Sign-off with the corrected pending list
==========================================

The port skew row was removed and the setup and slew rows given the figures
above (commit ``4a3ca8e``). The top was then signed off again on the same
build with ``signoff run signoff/bodrum.toml --record``: SIGNOFF OPEN, 26
checks passed; open: slack, electrical, levels and goals, each under its
pending row; ``record`` wrote the run's figures to ``runs/signoff.csv``
(1,790 s). ``signoff run signoff/bodrum.toml --release`` on the same build
gave SIGNOFF FAIL, 27 passed, failed: slack, electrical, levels and goals
(2,097 s), as a release run admits no open item.

4 Commits after the run
=======================

The commits after ``6f85a05`` move repeated code into procedures
(``flow/common/corners.tcl``, ``flow/common/repair.tcl``, marker mending
and legalization among locked cells in ``flow/bodrum/eco.tcl``) and pass
the second repair round's settings from mk. Each changed stage was rerun
from the clean run's databases and compared with that run's output.

=========================================  ====================================================
Stages rerun                               Comparison
=========================================  ====================================================
Sector, floorplan to final, and its views  every database byte-identical; DEF, netlist, Liberty,
                                           LEF and SDC identical; SPEF identical but for the date
Top, floorplan to global routing           every database byte-identical
``route_markers``                          database byte-identical
``route_repair``, first and second round   databases byte-identical
``route_ports``                            database byte-identical
``route_antenna``, after the second round  database byte-identical
=========================================  ====================================================

The top's detailed routing, the reroutes of both repair rounds
(``route_eco``), the first antenna stage, finish and GDS were not rerun on
the new code; the reroutes' script changed only in how it reads its
settings, and the first antenna stage runs the same script as the second.

5 Hand-off views
================

``make handoff`` on the clean build wrote the views of both levels in
46 s: GDS, LEF, netlist, Liberty and SPEF at ss, tt and ff (each corner in a
session of its own) and SDC for the func and shift modes, under
``build/sector/handoff/`` and ``build/bodrum/handoff/``.

6 A second clean run, stopped
=============================

A second ``make signoff`` from a fresh clone, with an empty build folder
and an empty home, was started on 2026-12-24 at 01:47 UTC on commit
``71a6e93`` and stopped 17 minutes later in the sector's detailed route,
to take commit ``799599c`` (the top's constraints read on the stage's
parasitics, runs/bodrum_route.rst section 13). It was started again from
an empty build folder on ``799599c`` at 02:04.

==========================  ========  ==========================================
Stage                       Time      Result
==========================  ========  ==========================================
Sector, synthesis to        194 s
global routing
Sector, detailed routing    2,250 s   0 markers
Sector, finish, GDS, views  23 s
Sector, ``signoff run``     1,056 s   SIGNOFF OPEN, 28 passed, open: goals;
                            (longest  the same figures as before
                            check)
Top, synthesis to CTS       201 s     the same databases as a top built beside
                                      it from the same commit
Top, global routing         222 s     setup -0.066 ns at ss before repair
Top, detailed routing       3,716 s   one met1 short after 36 passes
Marker mending (as it was)  stopped   4,380 markers in the first pass, 795
                                      after ten on the top built beside it
==========================  ========  ==========================================

The make was stopped in ``route_markers`` and started again in the same
folder on ``799599c`` with the mending change of ``ac7d91f`` applied (the
same code; only its comment was corrected afterwards), which reran the
top's stages from ``route_markers`` on and the sector's sign-off:

==========================  ========  ==========================================
Stage                       Time      Result
==========================  ========  ==========================================
Marker mending              1,003 s   the short's two nets routed again: 1
                                      marker left
Extraction                  16 s
First repair round          35 s      routed: setup -1.822 ns at ss (TNS
                                      -4.258 ns), hold -0.002 ns at ff;
                                      repaired: -0.868 ns (TNS -1.736 ns),
                                      hold +0.051 ns at ff and +0.108 ns at tt
First reroute               stopped   2,608 markers in the first pass, 1 from
                                      the 27th; stopped in the 29th (47 min)
==========================  ========  ==========================================

The setup miss after routing came from the detour of ``net3661``
(runs/bodrum_route.rst, section 15), which the global routing stage has
since been changed to avoid (commit ``2861634``). The run was stopped there,
since its later figures would have been those of the old stage order, and
no top sign-off came of it. Release 1.0 therefore stays the run of
``6f85a05`` above.

7 The third clean run, on corrected sector views
================================================

``make signoff`` was run on a fresh clone of commit ``12f6181`` with an
empty build folder and an empty home, on the same machine, from 07:31 to
10:22 UTC on 2026-12-24 (10,264 s). The commit writes the sector's timing
views with its extracted parasitics read back (``0ebc5a6``,
runs/bodrum_route.rst section 17); every earlier top, release 1.0's of
``6f85a05`` included, was timed at the sector pins by views without the
sector's wires. A top built beside it in a work folder from the same
views came out byte-identical in every database.

==========================  ========  ==========================================
Stage                       Time      Result
==========================  ========  ==========================================
Sector, synthesis to        204 s     13,470 cells in the design check
global routing
Sector, detailed routing    2,198 s   0 markers; ``final.odb`` byte-identical
                                      to that of the clean run of ``6f85a05``
Sector, finish, GDS, views  29 s      views with the sector's wires
Sector, ``signoff run``     648 s     SIGNOFF OPEN, 28 passed, open: goals;
                            (longest  ``record`` passed (same figures)
                            check)
Top, synthesis to CTS       128 s     501 hold buffers at the tree stage
Top, global routing         164 s     -0.082 ns at ss after the diodes
                                      (placement estimates)
Top, detailed routing       2,520 s   one met1 short
Marker mending              176 s     0 markers
First repair round          33 s      routed -0.203 ns at ss; repaired
                                      +0.125 ns, hold +0.052 ns at ff
First reroute               1,001 s   one met5 spacing marker
Antenna diodes              2,163 s   93 nets over the rule, then 11, 2, 0;
                                      0 router markers
Port buffers                51 s      one buffer
Second repair round         219 s     +0.049 ns at ss, hold +0.080 ns at ff,
                                      +0.146 ns at tt; 0 markers
Antenna diodes, second      57 s      2 nets, then 0
Finish and GDS              19 s
Top, ``signoff run``        1,138 s   SIGNOFF FAIL (see below)
                            (longest
                            check)
Four-state                  26 s      pass
Scan shift                  36 s      24 chains, 0 mismatches
Flat timing                 about     PASS in func and shift at ss, tt and ff
                            80 s
==========================  ========  ==========================================

The top's verdict in the make was SIGNOFF FAIL on the pending list and the
record of the earlier top: setup now passes at every corner, so the setup
row stood over nothing, and ``record`` found setup slack, wire length and
excepted endpoints moved. The make ran its own checks after the verdict, as
the target now does, and failed at the end naming the top.

The pending list was then corrected (commits ``5548298`` and ``7156264``:
the setup and flat timing rows removed, the slew row given the new
figures), and the top was signed off again on the same build with
``signoff run signoff/bodrum.toml --record`` (1,293 s for the longest
check): SIGNOFF OPEN, 27 passed; open: electrical, levels and goals, each
under its pending row. ``record`` wrote the figures to ``runs/signoff.csv``.

===================================  ==========================  ==========================
Figure                               Clean run of ``6f85a05``    Clean run of ``12f6181``
===================================  ==========================  ==========================
Top, setup WNS at ss                 -0.268 ns (4 endpoints)     +0.046 ns
Top, hold WNS, worst corner          +0.082 ns (ff)              +0.019 ns (tt)
Port skew at ss, clk_core            0.457 ns                    0.342 ns
Pins over 1 ns of slew at ss         15 (worst 1.141 ns)         50 (worst 2.538 ns)
Power, workload at tt                64.14 mW                    63.99 mW
IR drop, VDD                         0.215%                      0.203%
Antenna nets                         0                           0
Top cell area                        154,046 um2                 152,299 um2
Flat timing                          FAIL: map_in hold budget    PASS in every mode and
                                     at ff; ``map_bcid`` -0.371  corner; every budget held
                                     ns at ss                    in all four contexts
===================================  ==========================  ==========================

Of the 50 slew pins, 35 are on one net that the global routing stage's
diode pass sent round a detour (runs/bodrum_route.rst, section 18). The
bus plan and the budgets were measured again on this build
(doc/bus_plan.rst, doc/budgets.rst).

8 Release bars and hand-off views on the third clean run
========================================================

On the build of section 7, with the pending list of ``7156264``:

======================================  ==================================================
Run                                     Verdict
======================================  ==================================================
``signoff run --release``, sector       SIGNOFF FAIL: 28 passed; failed: goals (die area);
                                        1,125 s for the longest check
``signoff run --release``, top          SIGNOFF FAIL: 28 passed; failed: electrical,
                                        levels, goals; 2,167 s for the longest check
``make handoff``                        both levels' views written in 52 s: GDS, LEF,
                                        netlist, SDC by mode, Liberty and SPEF at ss, tt
                                        and ff, each corner in a session of its own, with
                                        the parasitics read back before the view
======================================  ==================================================

A release run admits no open item, so each level fails on the items that
its ordinary run leaves open: the die area goal at both levels, the top's
slew pins, and the top's ``levels`` check, which is open while the sector
is.

9 Rebuild by content, shown on a kept build
===========================================

A fresh clone of ``40f6c98`` was given a copy of the build folder of the
clean run of ``12f6181`` (section 7). Between the two commits no stage's
source changed, only make files, a report script and records.

==============================================  ==================================================
Step                                            What make did
==============================================  ==================================================
``make -n sector-gds bodrum-gds sector-views``  nothing to be done for any of them, although
on the fresh clone                              every source file was newer than the databases
One comment line added to                       reran only the sector's detailed routing
``flow/sector/route.tcl``, then                 (2,370 s), finish, GDS and the three views;
``make sector-gds sector-views``                ``route.odb``, ``final.odb``, the Liberty views
                                                and the LEF came out byte-identical to the
                                                clean run's, the SPEF and GDS differ only in
                                                their dates
``make -n bodrum-gds`` after that               every top stage from synthesis, since the top
                                                compares the sector's views and GDS by date
==============================================  ==================================================

The last line is a weakness: a sector stage that reruns without changing
its views still rebuilds the whole top.

10 The fourth clean run, release 1.0
====================================

``make signoff`` was run on a fresh clone of commit ``93218d7`` with an
empty build folder and an empty home, on the same machine, from 22:02 UTC
on 2026-12-24 to 02:49 UTC on 2026-12-25 (17,225 s). Beside it ran a sector trial at 35%
(runs/sector_outline.rst, section 5), at 8 threads until 00:17, so the
routing stages took longer than in section 7. The commit adds the detour
repeater of the second repair round (``75c6478``, runs/bodrum_route.rst
section 21) to the flow of section 7 and removes the slew row from
signoff/pending.

The build repeats the clean run of ``12f6181`` wherever its inputs are the
same. The sector's ``final.odb`` and the top's ``route.odb``,
``route_markers.odb``, ``route_edit.odb`` and ``route_repair.odb`` came out
byte-identical to section 7's, and so did ``route_antenna.odb`` and
``route_ports.odb``. From the second repair round on, ``route_edit_2.odb``,
``route_repair_2.odb``, ``route_antenna_2.odb`` and ``final.odb`` came out
byte-identical to probe 3's (runs/bodrum_route.rst section 21), which was
run by hand on the clean run of ``12f6181``. The layout picture and the bus
plan measured on the probe's final database therefore stand for this build;
``make bus-plan`` was also run on it and gave the same table.

==========================  ========  ==========================================
Stage                       Time      Result
==========================  ========  ==========================================
Sector, synthesis to        316 s     14,282 cells synthesized
global routing
Sector, detailed routing    3,073 s   0 markers
Sector, finish, GDS, views  38 s      one session a corner
Sector, ``signoff run``     1,303 s   SIGNOFF OPEN, 28 passed, open: goals;
                            (longest  ``record`` passed
                            check)
Top, synthesis to CTS       197 s
Top, global routing         241 s
Top, detailed routing       4,480 s   one met1 short
Marker mending              294 s     0 markers
First repair round          43 s      with its extraction
First reroute               1,440 s
Antenna diodes              3,528 s   0 router markers
Port buffers                132 s
Second repair round         62 s      with its extraction; ``net4623`` split
                                      by ``detour_0``
Second reroute              591 s     0 markers
Antenna diodes, second      649 s
Finish and GDS              37 s
Top, ``signoff run``        1,797 s   SIGNOFF OPEN, 29 passed; open: levels,
                            (longest  goals; ``record`` passed
                            check)
Four-state                  58 s      pass
Scan shift                  about     24 chains, 0 mismatches
                            60 s
Flat timing                 about     PASS in func and shift at ss, tt and ff
                            80 s
==========================  ========  ==========================================

Both verdicts of the make are the ones that the pending list states: the
sector is open on its die area goal alone, and the top on its die area goal
and its ``levels`` check, which is open while the sector is. The make ran
its own checks after the verdicts and ended without an error.

===================================  ==========================  ==========================
Figure                               Clean run of ``12f6181``    Clean run of ``93218d7``
===================================  ==========================  ==========================
Top verdict in the make              SIGNOFF FAIL (stale         SIGNOFF OPEN, 29 passed
                                     pending rows and record)
Top, setup WNS at ss                 +0.046 ns                   +0.053 ns
Top, hold WNS, worst corner          +0.019 ns (tt)              +0.070 ns (ff)
Port skew at ss, clk_core            0.342 ns                    0.330 ns
Pins over 1 ns of slew at ss         50 (worst 2.538 ns)         0
Power, workload at tt                63.99 mW                    63.89 mW
IR drop, VDD                         0.203%                      0.203%
Antenna nets                         0                           0
Top cell area                        152,299 um2                 151,888 um2
Flat timing                          PASS, hold +0.019 ns worst  PASS, hold +0.070 ns worst
===================================  ==========================  ==========================

11 Release bars and hand-off views on the fourth clean run
==========================================================

On the build of section 10:

======================================  ==================================================
Run                                     Verdict
======================================  ==================================================
``signoff run --release``, sector       SIGNOFF FAIL: 28 passed; failed: goals (die area);
                                        1,199 s for the longest check
``signoff run --release``, top          SIGNOFF FAIL: 29 passed; failed: levels, goals;
                                        1,739 s for the longest check
``make handoff``                        both levels' views written in 61 s: GDS, LEF,
                                        netlist, SDC by mode, Liberty and SPEF at ss, tt
                                        and ff, each corner in a session of its own
======================================  ==================================================

A release run admits no open item, so the sector fails on its die area
goal, and the top on its die area goal and its ``levels`` check.

12 The fifth clean run, moved forward by pull
=============================================

``make signoff`` was started at 09:14 UTC on 2026-12-25 on a fresh clone
of commit ``9b38640`` (the sector at 35%, the top with the SRAM clock
buffers by their leaf nets) with an empty build folder and an empty home.
While it ran, a work-folder build of the same top found two faults, and
the run was stopped by hand twice, each time before the top was routed,
the clone moved forward by ``git pull``, and ``make signoff`` started again
in the same folder. Its sign-off then showed one clock pin over the limit,
so the clone was moved forward twice more, to the repair that mends it and
to the committed figures, and make was run again. Make reran a stage only
where the content of its inputs had changed.

=========  ============  =============================================================
Time       Commit        What make did
=========  ============  =============================================================
09:14      ``9b38640``   sector synthesis to views (detailed routing 4,969 s), the
                         sector's sign-off and the top to CTS, stopped in the top's
                         global routing
10:45      ``38b0eaa``   the top's global routing again, stopped after 5 minutes
10:50      ``3f8be1f``   the sector's three views (new script), its sign-off and
                         views check, the top from synthesis to GDS, its sign-off,
                         four-state, scan shift and flat timing; ended 12:22
12:23      ``6d0ed1c``   ``make bodrum-gds``: the three repair rounds (new repair
                         script), finish and GDS; ended 12:55
13:14      ``ffb92ec``   both sign-offs, the views check, the top's feed point
                         check, four-state, scan shift and flat timing, nothing
                         rebuilt; 2,567 s, ended 13:56 without an error
=========  ============  =============================================================

The sector's ``route.odb`` and ``final.odb`` came out byte-identical to
the work-folder build of ``c562a4f`` (runs/sector_outline.rst, section 6),
and its views, and the top's ``cts.odb``, ``route.odb`` and, at
``6d0ed1c``, ``final.odb``, to the work-folder build beside it. The
commit ``ffb92ec`` adds the top's figures that the work folder's sign-off
wrote with ``--record`` (runs/bodrum_route.rst, section 23).

The verdicts of the make at ``3f8be1f`` were these:

::

    SIGNOFF OPEN sector (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults
    views-check: PASS
    SIGNOFF FAIL bodrum (not signed off): 27 passed; failed: record; open: clocks, levels, goals; not applicable: frozen, rebuilt, faults
    FOUR-STATE PASS
    flat func ss_100C_1v60: verdict PASS  (and the five other modes and corners)

The sector's ``record`` check passed all 17 figures against
``runs/signoff.csv``, which held the work-folder build's figures, so this
is the first clean rebuild that the check has judged. The top's failed on
one figure, ``excepted_endpoints`` 1,018 against 1,006 recorded, since
this top differs from the recorded one. Its ``clocks`` check was open on
the listed pin (166.7 ps at tt on ``lookup_wide[5]``), and setup was met
at +0.096 ns at ss and hold at +0.085 ns. The scan shift passed on 24
chains.

The make at ``ffb92ec`` ended with both levels open on the listed items
alone:

::

    SIGNOFF OPEN sector (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults
    views-check: PASS
    power sources: VDD matches the routed grid, 58 feed points
    SIGNOFF OPEN bodrum (not signed off): 29 passed; open: levels, goals; not applicable: frozen, rebuilt, faults
    FOUR-STATE PASS
    scan shift: pass in 40 s
    flat func ss_100C_1v60: verdict PASS  (and the five other modes and corners)

Both ``record`` checks passed, the sector's on 17 figures and the top's
on 19, so the committed figures hold for a rebuild from a clean clone.

===================================  ==========================  ==========================
Figure                               Clean run of ``93218d7``    Clean run of ``6d0ed1c``
===================================  ==========================  ==========================
Sector                               30%, 329,731 um2            35%, 283,640 um2
Top die                              3,365,603 um2               3,144,948 um2
Top verdict in the make              SIGNOFF OPEN, 29 passed     SIGNOFF OPEN, 29 passed
Top, setup WNS at ss                 +0.053 ns                   +0.096 ns
Top, hold WNS, worst corner          +0.070 ns (ff)              +0.085 ns (ff)
Register clock slew at tt            pass                        100.4 ps at most
Port skew at ss, clk_core            0.330 ns                    0.323 ns
Pins over 1 ns of slew at ss         0                           0
Power, workload at tt                63.89 mW                    63.85 mW
IR drop                              0.203%                      0.186%
Flat timing                          PASS, hold +0.070 ns worst  PASS, hold +0.087 ns worst
===================================  ==========================  ==========================

``make bus-plan`` on the same build gave the routes of the bus plan
(doc/bus_plan.rst, section 3), and ``make flat-check`` the budgets by
sector (doc/budgets.rst, section 4). The top-port paths that flat timing
leaves to the top's sign-off read down to -0.024 ns of hold at ff against
the flat run's reference register, where the top's sign-off meets them at
+0.085 ns.


13 A clean run of ``fe004f6`` on a new machine, stopped
=======================================================

``make signoff`` was started at 23:12 UTC on 2026-12-25 on a fresh clone
of ``fe004f6``, with an empty build folder and an empty home, on a machine
that had replaced the one of section 12 (nothing of the earlier builds was
left). It was stopped by the end of the session during the top's sign-off,
so only the sector was judged.

=========================  =================================================================
Step                       Time
=========================  =================================================================
Sector, synthesis to       126, 120, 37, 15, 76 and 193 s; detailed routing 10,649 s, more
global route, then route   than twice the 4,969 s of section 12, most of it in the router's
                           late passes
Sector views               29, 28 and 26 s, one corner a session
Top, synthesis to          27, 137, 48, 9, 74 and 475 s (global routing beside the sector's
global route               sign-off); detailed routing 3,146 s
Top, first repair round    repair 59 s, patch 188 s, antenna stage 2,289 s
Top, second repair round   repair 70 s: setup +0.100 ns at ss, hold +0.085 ns at ff and
                           +0.154 ns at tt, the figures of section 12
Top, third round to GDS    repair 54 s, finish 35 s, GDS 17 s; sign-off started at 04:38
=========================  =================================================================

The sector's sign-off ended as in section 12, and its ``record`` check
passed all 17 figures against ``runs/signoff.csv`` (setup +0.146 ns at ss,
hold +0.097 ns at ff, 6.61 mW, 16,994 placed cells), so the committed
sector figures hold for a rebuild on another machine:

::

    SIGNOFF OPEN sector (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults
    views-check: PASS

The sector's sign-off timing records give the clock arrival at each of its
1,168 registers. Their mean after the edge at the sector's clock pin is
2.254 ns at ss, 1.239 ns at tt and 0.811 ns at ff (spread 2.149 to 2.467 ns
at ss), the same in both modes.

The top's sign-off was reached at 04:38 UTC on 2026-12-26 and wrote its
timing records before the stop; its verdict was not reached. The mean of
the ``sink`` rows of ``timing/func/CORNER/sta.tsv`` (the clock arrival at
each register after the edge at the clock pin) is given below; the
integration notes, section 3.3, quote it. The reference registers of the
port budgets in the effective SDC read 2.798 ns (``clk_core``) and 0.381 ns
(``hclk``) at tt, at the mean. In ``shift`` the ss and tt figures are the
same; ff was not written before the stop.

============  ========  ==========================  ==========================  ==========================
Clock         Sinks     ss_100C_1v60 mean (range)   tt_025C_1v80 mean (range)   ff_n40C_1v95 mean (range)
============  ========  ==========================  ==========================  ==========================
``clk_core``  1,872     4.997 (4.334 to 5.353) ns   2.798 (2.422 to 3.006) ns   1.849 (1.600 to 1.973) ns
``hclk``      84        0.677 (0.665 to 0.685) ns   0.382 (0.372 to 0.388) ns   0.254 (0.247 to 0.259) ns
============  ========  ==========================  ==========================  ==========================


14 The antenna change, from an empty build folder
=================================================

``make signoff`` was started at 19:55 UTC on 2026-12-26 in the work
folder, with an empty build folder, on ``3904166``. The flow change of
``9982e9d`` (no diffusion on the macro LEF copies' outputs, a buffer beside
every far-reaching macro output; runs/antenna_gds.rst) and the GDS antenna
check were committed while the sector was being built; the change touches
no sector stage, and the top's stages started at 22:05 on it. So this is
not a clean run of one commit: the sector is ``3904166``'s and the top is
``9982e9d``'s, in one build. The ``signoff`` target itself was read when
make started, so it did not run the GDS antenna checks; they were run by
hand on the same build.

=========================  =================================================================
Step                       Time
=========================  =================================================================
Sector, synthesis to       98, 2, 2, 2, 86, 22, 10, 41 and 108 s; detailed routing 7,248 s
global route, then route
Top, synthesis to          14, 1, 5, 2, 78, 29, 4, 36 and 217 s; detailed routing 1,866 s
global route
Top, first repair round    repair 41 s, patch 262 s, antenna stage 817 s, ports 73 s
Top, second and third      repair 41 and 38 s, patch 168 and 93 s, antenna stage 173 and 6 s
rounds
Top, to GDS                finish 27 s, GDS 12 s
GDS antenna check          sector 217 s, top 738 s (every stage passes at both levels)
=========================  =================================================================

::

    SIGNOFF OPEN sector (not signed off): 28 passed; open: goals; not applicable: frozen, macros, rebuilt, levels, faults
    views-check: PASS
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 1028, recorded as 1018 (within 0.02)
    SIGNOFF FAIL bodrum (not signed off): 28 passed; failed: record; open: levels, goals; not applicable: frozen, rebuilt, faults
    four_state: pass in 43 s (build/verify/four_state/run.log)
    scan shift: pass in 133 s
    flat func and shift at ss, tt and ff: verdict PASS

The sector's ``record`` passed all 17 figures, so the sector of
section 12 was rebuilt again. The top's figures against its record
(``runs/signoff.csv``, from the work-folder build of ``6d0ed1c``):

==========================  ==============  ==============
Figure                      Recorded        This build
==========================  ==============  ==============
Setup slack, ss             +0.096 ns       +0.093 ns
Hold slack, ff              +0.085 ns       +0.080 ns
Timed endpoints             9,457           9,462
Excepted endpoints          1,018           1,028
Cell area                   145,284 um2     146,544 um2
Power                       63.85 mW        63.88 mW
Wire length                 1,131,180 um    1,132,020 um
==========================  ==============  ==============

Every figure moved with the added buffers and diodes, and only the
excepted endpoints (those under the reset port's maximum delay or the
clock-crossing exceptions) moved by more than the record allows. Which
ten endpoints were added was not traced. Port skew was 0.250 ns, clock
slew at the registers 106.6 ps, IR drop 0.186%, and 14,094 cells were
placed (908 of them diodes, 133 output and 517 input buffers beside the
macro pins). The top's sign-off was then run again on the same build with
``--record`` (``--out build/signoff/bodrum-record``), which renewed the
top's rows of ``runs/signoff.csv`` with the figures above:

::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bodrum (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record
