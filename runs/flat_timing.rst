.. ===========================================================================
.. flat_timing.rst : flat timing of both levels and the sector budgets
.. ===========================================================================

=====================================
Flat timing of both levels
=====================================

Sections 1 to 4 below the first record the first flat runs, on
global-route estimates of an earlier outline. Section 0 records the run on
both routed and extracted levels before the RTL changes, and section 5 a
run on the new RTL with the top at its global-route estimate.

0 Routed levels
===============

``make flat-timing`` at commit ``d9ee83f`` read the sign-off runs' netlists
and SPEF of both routed levels: the top of ``d00108b`` (sign-off run of
2026-12-22 21:45) and the sector of ``4b4be33``, whose SPEF was read once
for each of the four instances by path. Every loaded net was annotated (0
of 94,040 drivers without parasitics). The sector's SPEF divides names with
``|`` and keeps its flattened names (``evaluator/net2847``) whole, so the
script reads a run-time copy in which each ``/`` is escaped; before that
fix 73,140 drivers were left unannotated and every session failed. Each of
the four sessions (two modes, ss_100C_1v60 and ff_n40C_1v95) took about a
minute on one thread.

=======================  ==========  ===========  ===========  ============================
Mode, corner             Verdict     Setup WNS    Hold WNS     Failing
=======================  ==========  ===========  ===========  ============================
func, ss_100C_1v60       FAIL        -0.616 ns    +0.134 ns    19 setup endpoints; map_in
                                                               budget in all four sectors
func, ff_n40C_1v95       FAIL        +0.952 ns    -0.005 ns    1 hold endpoint; map_in hold
                                                               budget in sectors 0 and 3
shift, ss_100C_1v60      PASS        -0.071 ns    +0.134 ns    port path only (hresetn)
                                     (port)
shift, ff_n40C_1v95      FAIL        +0.952 ns    -0.005 ns    1 hold endpoint
=======================  ==========  ===========  ===========  ============================

The 19 setup endpoints at ss are 18 registers of sector 3's compactor fed
by the synchronous reset (``desc_data`` and ``desc_valid``, worst
-0.616 ns) and the SRAM 2 read into the register block that the top's own
sign-off also fails. Sector 3 passes its own sign-off, so the miss lies in
the reset's arrival from the top; its path has not been traced yet. The hold endpoint at ff is the scan
input of ``u_map_input.slice_data[99]``, as in the top's sign-off.

The sector budgets were measured in all four placed contexts. Against the
mean clock of the sector's registers (4.87 to 4.93 ns at ss), the sector
inputs ``map_in_half`` and ``map_in_valid`` arrive 5.09, 6.58, 8.02 and
6.52 ns late in sectors 0 to 3, against a budget of 4.5 ns: one register
drives the broadcast to all four sectors through 14 to 19 cells over 2.9
to 4.7 mm (bus plan, section 3). Every other group of every sector holds
its budget at ss (map_thru at least +0.56 ns, desc_out +0.34 ns, halo_out
+0.27 ns, halo_in +2.28 ns). At ff the ``map_in_data`` hold budget of
0.1 ns is missed in sectors 0 and 3, whose slices arrive 0.074 and
-0.024 ns after the registers' mean clock (1.77 and 1.79 ns).

The sectors' clock pins sit 2.80 to 2.86 ns into the top's tree at ss and
their own trees add 2.05 to 2.07 ns, against 4.34 ns for the top's 1,835
registers. These misses stand in the pending list (``flat_timing``).

1 to 4: flat timing on the global-routed levels
================================================

The top ``bodrum`` was timed flat with its four sectors as netlists, in sta,
one session for each mode and corner (``make flat-timing``). Neither level
was routed yet, so the inputs are provisional. ``make flat-estimate`` wrote
each level's netlist and global-route parasitics from the databases below,
in the layout that a sign-off run leaves, and the same target runs on the
sign-off runs' ``layout/final.v`` and ``parasitics/CORNER.spef`` once they
exist. The SRAMs count by the run-time Liberty copy with the SDC's 10%
derate, and every figure that rests on them is an estimate.

==========  ===============================  ================  =============================
Level       Database                         Written           Parasitics
==========  ===============================  ================  =============================
``bodrum``  ``build/bodrum/global_route``    2026-12-22 01:43  Global-route estimate by
                                                               corner, 88,044 drivers
``sector``  ``build/sector/global_route``    2026-12-22 01:09  Global-route estimate by
                                                               corner, read four times
==========  ===============================  ================  =============================

Both databases were built from commit ``e78703f``, the top with changes to
its flow files that were not yet committed. Sections 1 to 3 give the
figures of this top. Its global routes of 01:02 and 02:12 were timed the
same way, and section 4 sets the three side by side.

1 Setup and hold
================

The committed SDC of each mode was read with clocks propagated. Its port
budgets refer to the register nearest the mean clock arrival, and in a flat
netlist that mean takes in the sectors' registers (4.935 ns at the slow
corner, against 3.653 ns over the top's 1,835 registers), so port paths are
reported apart. The slack of every mode and corner is given below.

======  ============  =====  ==================  ==================  ==================  ==================
Mode    Corner        Check  Internal WNS (ns)   Internal TNS (ns)   Port WNS (ns)       Port TNS (ns)
======  ============  =====  ==================  ==================  ==================  ==================
func    ss_100C_1v60  setup  0.039               0.000               -0.896              -2.511
func    ss_100C_1v60  hold   -1.093              -74.347 (132)       -0.467              -8.327 (24)
func    ff_n40C_1v95  setup  3.616               0.000               0.893               0.000
func    ff_n40C_1v95  hold   -0.466              -40.085 (174)       -0.235              -5.293 (39)
shift   ss_100C_1v60  setup  8.163               0.000               -0.241              -0.241 (1)
shift   ss_100C_1v60  hold   -1.093              -74.347 (132)       -0.467              -8.327 (24)
shift   ff_n40C_1v95  setup  11.174              0.000               0.893               0.000
shift   ff_n40C_1v95  hold   -0.466              -40.085 (174)       -0.235              -5.293 (39)
======  ============  =====  ==================  ==================  ==================  ==================

The figure in parentheses is the number of failing endpoints. Setup inside
every sector has at least 2.392 ns at the slow corner in all four contexts.
The worst internal setup path runs from port 0 of SRAM 3 to
``u_register_block.response_data[1]`` (template read), and rests on the
typical-only SRAM view. The port figures are not the top's sign-off figures,
because the top's own run refers its ports to its own registers.

2 Sector boundary
=================

Each crossing was taken at the sector pin where it enters a sector, or where
it leaves for the top. The worst setup slack at the slow corner and hold
slack at the fast corner are given below, by sector (func mode).

===================  ==================================  ==================================
Crossing             Setup, ss (sectors 0, 1, 2, 3)      Hold, ff (sectors 0, 1, 2, 3)
===================  ==================================  ==================================
Map slice            9.038, 7.542, 7.365, 8.634          -0.369, -0.017, -0.080, -0.466
Map feedthrough      7.542, -, -, 7.365                  -0.017, -, -, -0.080
Halo inputs          8.448, 8.589, 8.456, 8.566          0.505, 0.521, 0.498, 0.514
Descriptors          4.800, 5.825, 6.225, 4.922          1.101, 0.718, 0.706, 1.097
Desc. feedthrough    -, 4.800, 4.922, -                  -, 1.101, 1.097, -
Reset                6.646, 6.994, 5.535, 5.564          0.351, 0.245, 0.715, 0.700
Scan                 6.710, 6.698, 6.215, 6.304          -0.098, -0.094, 0.115, 0.195
===================  ==================================  ==================================

A dash marks a feedthrough whose inputs are tied. The slice registers in
the map input strip are clocked 2.27 ns before the sector registers that
capture them at the slow corner, as the worst hold path shows.

.. code-block:: text

   Startpoint: u_map_input.slice_data[375]$_DFF_P_
   Endpoint: u_sector3/aligner.slice_data[87]$_DFF_P_
      0.107    0.001    3.340 ^ u_map_input.slice_data[375]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
      0.057    0.292    4.339 v u_sector3/input1765/X (sky130_fd_sc_hd__buf_4)
      0.102    0.465    2.332 ^ delaybuf_4_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
      0.488    0.669    3.735 ^ clkbuf_leaf_4_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
      0.099    0.003    5.611 ^ u_sector3/aligner.slice_data[87]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                       -1.093   slack (VIOLATED)

3 Partition budgets
===================

The budgets of the sector's port constraints were measured in each context
against the mean clock arrival at that sector's registers. An input is taken
at the first cell inside the sector and an output at the cell that drives
the pin, which the sector places beside its pins. A feedthrough is the delay from its input
cell to its output cell. The latest figures at the slow corner are given
below, with the margin to each budget.

==========  ======  =========  =========  =========  =========  =========
Group       Budget  Sector 0   Sector 1   Sector 2   Sector 3   Least
                                                                margin
==========  ======  =========  =========  =========  =========  =========
map_in      4.5     1.102      2.477      2.653      1.340      1.847
map_thru    2.5     1.951      tied       tied       1.744      0.549
desc_thru   2.5     tied       1.585      1.544      tied       0.915
desc_out    2.0     1.472      1.590      1.601      1.475      0.399
halo_out    1.5     1.275      1.287      1.290      1.294      0.206
halo_in     4.5     1.877      1.859      1.886      1.889      2.611
==========  ======  =========  =========  =========  =========  =========

The hold budgets of the same constraints (inputs arrive at least 0.1 ns and
outputs leave at least 0.0 ns after the edge) were measured with the
earliest figures at the fast corner, as given below.

==========  ======  =========  =========  =========  =========  =========
Group       Budget  Sector 0   Sector 1   Sector 2   Sector 3   Least
                                                                margin
==========  ======  =========  =========  =========  =========  =========
map_in      0.1     -0.435     -0.077     -0.156     -0.505     -0.605
desc_out    0.0     0.164      0.161      0.160      0.165      0.160
halo_out    0.0     0.133      0.143      0.133      0.142      0.133
halo_in     0.1     0.146      0.138      0.139      0.131      0.031
==========  ======  =========  =========  =========  =========  =========

Every setup budget holds in all four contexts, so one set serves them. The
``map_in`` hold budget fails in all four. The sector's clock pin is reached
at 3.60 ns at the slow corner, beside the top's registers (mean 3.65 ns),
and the sector's own tree adds 1.81 ns (0.65 ns at the fast corner), so the
sector registers are clocked about 1.8 ns after the strip that launches the
map. The top's tree must reach the sector clock pins earlier by the sector's
own tree delay. The three delay buffers on that branch (about 1.2 ns at the
slow corner) work the other way. If the tree stays as it is, the ``map_in``
hold budget must move from 0.1 ns to -0.51 ns, by 0.61 ns, and the sector
must hold its map inputs for that long.

4 Before and after
==================

The top was timed flat on three of its global-route databases. The later
one of 02:12 was placed against a sector view that carries the sector's own
tree (1.50 to 1.77 ns at the slow corner). The figures that moved are given
below.

==============================================  ============  ============  ============
Figure                                          Top 01:02     Top 01:43     Top 02:12
==============================================  ============  ============  ============
Sector clock pin, ss (ns)                       3.67          3.60          2.62
Sector register mean, ss (ns)                   5.48          5.41          4.43
Top register mean, ss (ns)                      3.82          3.65          4.70
Internal setup WNS, func, ss (ns)               0.055         0.039         -3.410
Internal hold WNS, func, ss (ns)                -0.616        -1.093        0.172
Internal hold WNS, func, ff (ns)                -0.269        -0.466        -0.015
Port setup WNS, func, ss (ns)                   -1.468        -0.896        -0.183
``halo_out`` least margin, ss (ns)              0.002         0.206         0.255
``map_in`` least margin, ss (ns)                1.731         1.847         -4.047
``map_in`` hold least margin, ff (ns)           -0.474        -0.605        0.232
==============================================  ============  ============  ============

With the earliest top, the 550 um halo links along the middle channel had no
repeater and loaded the sector's halo drivers, which left 2 ps of the
1.5 ns budget. The later tops buffer them twice.

With the sector's tree in its view, the top reaches the sector clock pins
1 ns earlier, the sector registers are clocked 0.27 ns before the top's,
and every hold budget holds. The same database misses the ``map_in`` setup
budget in all four contexts, by 0.79 to 4.05 ns, and setup at 10 endpoints
of the pixel counter in the strip, by up to 3.41 ns. Both come from the
top's own repair, which leaves a ``sky130_fd_sc_hd__buf_2`` (``place2655``)
driving 0.76 pF at a 5.8 ns slew on the slice nets, and the top's own run
reports the same miss (-3.785 ns). No partition budget needs to move for it.

5 Checks
========

The script stops with a non-zero exit when a file is missing, when a
netlist does not link, or when more than 0.1% of the drivers that load a
net have no parasitics. Drivers that carry a constant are left out, because
a tie cell next to its pin has no global route. Each case was run once on a
bad input, as given below.

==========================================  ==========================================================
Input                                       Result (exit 1)
==========================================  ==========================================================
Sector run folder that does not exist       ``FAILED: flat: build/flat/nowhere/layout/final.v is
                                            missing``
Sector netlist with its module renamed      ``FAILED: flat: link: Warning 198: ... module sector not
                                            found. Creating black box for u_sector0.``
Sector SPEF cut after half of its nets      ``parasitics: 33909 of 86432 drivers with loads
                                            unannotated (limit 86)``
==========================================  ==========================================================

``make flat-check`` gives the verdict: it passes when no endpoint fails
inside the design and every sector budget holds, in every mode and corner,
and leaves the port paths to the top's own sign-off. On these inputs it
fails, as given below.

.. code-block:: text

   flat func ss_100C_1v60: verdict FAIL, hold 132 endpoints
   flat func ff_n40C_1v95: verdict FAIL, hold 174 endpoints, u_sector0 map_in budget, u_sector1 map_in budget, u_sector2 map_in budget, u_sector3 map_in budget
   flat shift ss_100C_1v60: verdict FAIL, hold 132 endpoints
   flat shift ff_n40C_1v95: verdict FAIL, hold 174 endpoints

A net that crosses a sector pin is stitched from the top's network and the
sector's only when the top SPEF is read first. On a two-level test the
driver saw 0.302 pF in that order, as with one hand-merged SPEF, and 0.200
pF, the top's part alone, in the other order. The script reads the top
first, and again after the SDC so that the SDC's port loads are timed.

6 Run times
===========

``make flat-estimate`` took 14 s for both levels and both corners.
``make flat-timing`` took 50 to 56 s for its four sessions, run side by side with
one thread each, of which about 31 s each is reading. ``make bus-plan``
took 7 s.

7 Open items
============

* The inputs are global-route estimates. The same targets must run on the
  sign-off runs' netlists and extracted SPEF of both levels once they exist.
* On the top of 01:43 the ``map_in`` hold budget fails in every context,
  with 132 to 174 failing endpoints. The top of 02:12, placed against a
  sector view with the sector's tree, clears it and misses the ``map_in``
  setup budget instead through one overloaded buffer of its own repair.
* Port paths are judged by the top's own sign-off, not here.
* The SRAM timing rests on its typical-only view.

5 New RTL, top at global routing
================================

After the RTL changes named by section 0 (a map valid and half register
per sector, a reset distribution flop per sector, the template read data
registered beside the SRAMs), ``make flat-estimate`` wrote the top's netlist
and SPEF from its global-route database (commit cfbcfef, before detailed
routing and the repair after it) and the routed sector's from its final
database, and ``make flat-timing`` read them with ``FLAT_TOP_RUN`` and
``FLAT_SECTOR_RUN`` pointing there, at ss, tt and ff (commit e284acd). The
top's figures are therefore estimates. The typical corner was added to flat
timing for this run; the estimate script had silently written no typical
SPEF for the top and now fails when a corner's SPEF is missing.

=======================  ===========  ===========  ======================================
Mode, corner             Setup WNS    Hold WNS     Failing
=======================  ===========  ===========  ======================================
func, ss_100C_1v60       -0.439 ns    -0.055 ns    6 input-port setup endpoints, 1 hold
func, tt_025C_1v80       +0.617 ns    -0.105 ns    8 hold endpoints in u_sector0
func, ff_n40C_1v95       +0.921 ns    -0.075 ns    9 hold; map_in hold budget of sectors
                                                   0 and 3 (-0.109 and -0.055 ns)
shift, ss_100C_1v60      -0.162 ns    -0.055 ns    hresetn into the fabric synchronizer
shift, tt and ff         met          -0.105 ns    the same hold endpoints as func
=======================  ===========  ===========  ======================================

The two causes of section 0 are gone. Inside the sectors setup is +0.276 ns
at ss, and the reset that missed by 0.616 ns in sector 3 now arrives with
3.96 to 5.52 ns to spare. The map_in setup budget of 4.5 ns holds in all
four contexts (latest arrival 1.60 to 3.16 ns after the registers' mean, was
5.1 to 8.0 ns). The setup misses left lie on input-port paths into the
per-sector flag copies of sectors 2 and 3, which now stand by their sectors
at the far end of the pairing logic (``map_bcid[8]`` through about 20 cells),
and on ``hresetn``. The hold misses are early map slice arrivals at sectors
0 and 3 and their map_in hold budget at ff; the top's repair at global
routing had not yet been followed by the repair after routing, which loads
tt as well. No budget was changed.

6 Routed levels on the new RTL
==============================

``make flat-timing`` read the sign-off netlists and SPEF of the sector
built at ``cfbcfef`` (sign-off run at ``0f72c4f``) and of the top built at
``4d6c53c`` (sign-off run of 2026-12-23 17:49). Each of the six sessions
took 61 to 73 s on one thread. The verdict by mode and corner, the worst
paths and the budgets of each placed context are in the partition budgets
document, section 4; the summary is:

=======================  ==========  ==========================  ===========================
Mode, corner             Verdict     Setup WNS inside / ports    Hold WNS inside / ports
=======================  ==========  ==========================  ===========================
func ss_100C_1v60        PASS        +0.276 / -0.351 ns          +0.379 / +0.327 ns
func tt_025C_1v80        PASS        +3.818 / +0.749 ns          +0.130 / +0.107 ns
func ff_n40C_1v95        FAIL        +4.339 / +1.009 ns          +0.063 / +0.057 ns
shift ss_100C_1v60       PASS        +8.781 / +0.062 ns          +0.379 / +0.327 ns
shift tt_025C_1v80       PASS        +10.563 / +0.749 ns         +0.130 / +0.107 ns
shift ff_n40C_1v95       PASS        +11.267 / +1.009 ns         +0.063 / +0.057 ns
=======================  ==========  ==========================  ===========================

Against section 0 (d9ee83f), the reset of sector 3 and the map valid and
half budgets are met: the flags now leave their register 2.2 to 3.7 ns
after the edge against 4.5 ns, where they arrived 5.1 to 8.0 ns. The one
failure is the map_in hold budget at ff in sectors 0 and 3 (0.027 and
0.061 ns against 0.1 ns), where the paths themselves meet hold. The port
miss at ss is the top's ``map_bcid`` input into ``u_map_input.slice_half[2]``
(-0.351 ns), which crosses no sector port. On the top of ``a417a83``, before
the second repair round had its own hold margin, the same run failed hold
at tt (-0.046 ns, 4 endpoints) and ff (-0.053 ns, 5 endpoints) inside the
design; those are met here.
