.. ===========================================================================
.. budgets.rst : sector port budgets and their check in flat timing
.. ===========================================================================

=============================
Bodrum-CST partition budgets
=============================

The four sector instances are one hardened macro, so one set of port
budgets must hold in all four placed contexts. This document gives that set,
the clock edge that it counts from, how it follows from the top's paths, and
the figures of each context measured by flat timing across both routed
levels. The budgets are written in ``constraints/sector_ports.sdc`` (both
modes), ``constraints/sector_func.sdc`` and ``constraints/sector_shift.sdc``.

1 Clock edge
============

Every budget counts from the mean clock arrival of ``clk_core`` at the
sector's own registers (``at_mean_arrival clk_core`` in the sector SDC). An
input budget is the latest (``-max``) or earliest (``-min``) time after that
edge at which data may arrive at the sector pin. An output budget is the
latest time after that edge at which data leaves the sector pin; the SDC
writes it as an output delay of the period less the budget. The earliest
output is not bounded inside the sector (``-min 0.0``), and the top's hold
is checked against the launch at the sector register.

Counting from the mean arrival, and not from the clock pin, takes the
sector's own clock tree out of the budget. The top balances its tree to the
sector's insertion delay, so the top's registers and the sectors' registers
share one mean edge within the tree's skew, and the same budget serves each
placed copy.

2 Budgets
=========

The budgets of the functional mode (``func``, 12.5 ns) are given below.
Times are in ns after the clock edge of section 1.

====================================  ==========  ======  ======  ===========================================
Ports                                 Direction   Max     Min     Derivation
====================================  ==========  ======  ======  ===========================================
``map_in_data``, ``map_in_valid``,    Input       4.5     0.1     A far sector's slice leaves its register in
``map_in_half``                                                   the map input strip, runs about 700 um to
                                                                  the near sector and crosses its feedthrough;
                                                                  4.5 ns is the near sector's feedthrough
                                                                  output bound below
``rst_n``                             Input       4.5     0.1     From the sector's own reset distribution
                                                                  register in the top, placed by the sector
``map_thru_in``, ``desc_thru_in``     Input       2.0     0.1     The top's wire from the strip or the far
                                                                  sector to the near sector's edge
``map_thru_out``, ``desc_thru_out``   Output      4.5     --      2.0 ns in, 2.5 ns for the buffered wire
                                                                  across the sector (about 625 um)
``desc_valid``, ``desc_data``,        Output      2.0     --      Registers at the pins; the longest
``desc_overflow``                                                 descriptor path then spends up to 2.5 ns in
                                                                  a neighbour's feedthrough and about 2 ns in
                                                                  up to 1.7 mm of top wiring before the SRAM
``halo_lo_out``, ``halo_hi_out``      Output      1.5     --      The halo link's top wire, at most 720 um
                                                                  along the middle channel, gets 3.0 ns
``halo_lo_in``, ``halo_hi_in``        Input       4.5     0.1     1.5 ns out of the neighbour and 3.0 ns of
                                                                  top wire
``scan_in``                           Input       4.5     0.1     As the map inputs, from the chain's source
                                                                  in the top or the previous sector
``scan_out``                          Output      2.0     --      As the descriptors, to the next chain
                                                                  segment
====================================  ==========  ======  ======  ===========================================

In shift mode (``shift``, 20 MHz, 50 ns, ``scan_enable`` and ``test_mode``
held at 1) the same file applies to the functional ports, and the scan
ports get 10.0 ns in (``-min`` 0.1 ns) and 10.0 ns out. The sector's
setup uncertainty is 0.4 ns and its hold uncertainty 0.05 ns in both modes,
with 5% early and late derates on cells and nets.

3 Changes after the first set
=============================

The budgets above are the first set, written with the sector constraints
at commit ``60896cb`` and unchanged since. The first flat timing across both
routed levels (commit ``d9ee83f``) found the map valid and half flags 5.1 to
8.0 ns after the edge against the 4.5 ns budget, and sector 3's reset 0.616 ns
late. Those were the top's paths, not the budget: one register drove all four
sectors through 14 to 19 cells over up to 4.7 mm. The RTL was changed instead
of the budget, with one valid and half register and one reset distribution
register for each sector, placed by the sector that it feeds (the
specification, section 2, gives the flag copies of ``map_input`` and the
distribution flops of ``reset_sync``).

A second change was tried and taken back: the earliest time of the map
inputs from 0.1 ns to 0.0 ns. Flat timing of the clean-checkout build of
``6f85a05`` found ``map_in_half`` of sector 0 and ``map_in_data`` of sector
3 at 0.035 and 0.082 ns after the mean edge at ff: the top's flag and slice
registers for the near sectors stand beside their pins, and their paths met
hold in flat timing. Built on its own with the earliest time at the edge,
the sector took 319 hold buffers after the tree against 277 and signed off
on every check but the die area goal (setup +0.172 ns at ss, hold
+0.094 ns at ff, against +0.145 and +0.098 ns). The top built on that
sector's views, with nothing else changed, was placed differently and
stopped in the global routing stage: the incremental route after the
repair found the congestion too high (GRT-0232), and setup at ss had read
-0.425 ns (TNS -8.290 ns) before the repair, on the same ``map_bcid`` path,
against -0.066 ns on the old views (runs/sector_route.rst, section 10). The
budget of 0.1 ns stands. On the top built on sector views that carry the
sector's wires (commit ``12f6181``) it holds in all four contexts
(section 4), so the miss no longer stands.

4 Check in the four placed contexts
===================================

``make flat-timing`` reads both levels' sign-off netlists and extracted
parasitics, links the four sector copies into the top and times the whole
design in one session for each mode and corner. For each sector it takes the
mean clock arrival at that copy's registers, the latest data arrival at each
input port's first cell (at ss) or the earliest (at ff), and each output's
latest departure, and reports each group against its budget
(``scripts/flat_budgets.tcl``). A missing register, an unlinked netlist or
an unannotated net fails the run.

The figures below are from ``make flat-check`` in the clean run of commit
``6d0ed1c`` (runs/clean_signoff.rst, section 12), with the
netlist and SPEF that each level's sign-off run wrote. The sector there is
built at 35% utilization and the top on those partitions. Each cell gives
the latest arrival or departure at ss_100C_1v60 (``max``) or the earliest
at ff_n40C_1v95 (``min``), in ns after that sector's mean clock arrival,
and in brackets the margin against the bound. A dash marks a feedthrough
that the sector's place leaves tied.

===========  ========  =================  =================  =================  =================
Group        Bound     Sector 0           Sector 1           Sector 2           Sector 3
===========  ========  =================  =================  =================  =================
map_in       max 4.5   2.871 (+1.629)     4.292 (+0.208)     4.284 (+0.216)     2.961 (+1.539)
map_in       min 0.1   0.292 (+0.192)     0.770 (+0.670)     0.842 (+0.742)     0.325 (+0.225)
map_thru     max 2.5   1.881 (+0.619)     --                 --                 1.876 (+0.624)
desc_thru    max 2.5   --                 2.029 (+0.471)     1.966 (+0.534)     --
desc_out     max 2.0   1.385 (+0.615)     1.374 (+0.626)     1.369 (+0.631)     1.383 (+0.617)
desc_out     min 0.0   0.183 (+0.183)     0.175 (+0.175)     0.174 (+0.174)     0.182 (+0.182)
halo_out     max 1.5   1.170 (+0.330)     1.152 (+0.348)     1.166 (+0.334)     1.164 (+0.336)
halo_out     min 0.0   0.156 (+0.156)     0.154 (+0.154)     0.155 (+0.155)     0.157 (+0.157)
halo_in      max 4.5   2.149 (+2.351)     2.016 (+2.484)     2.050 (+2.450)     2.089 (+2.411)
halo_in      min 0.1   0.162 (+0.062)     0.140 (+0.040)     0.170 (+0.070)     0.152 (+0.052)
===========  ========  =================  =================  =================  =================

Every budget, setup and hold, holds in all four contexts with the one set
of budgets of section 2. The least margins are the halo inputs' hold
(0.040 ns, sector 1), the far sectors' map inputs at ss (0.208 ns, sector
1) and the halo outputs' setup (0.330 ns, sector 0). The far sectors' map
inputs arrive 4.292 and 4.284 ns after the edge at ss; on the release 1.0
build, with 30% partitions, they arrived 4.298 and 4.276 ns after it.

The verdict of flat timing by mode and corner on the same run is given
below; "inside" counts every endpoint of the design, "ports" those timed
from the top's own input ports.

======  ============  ===================  ===================  ===========================
Mode    Corner        Setup, inside/ports  Hold, inside/ports   Verdict
======  ============  ===================  ===================  ===========================
func    ss_100C_1v60  +0.249 / +0.101 ns   +0.390 / +0.160 ns   PASS
func    tt_025C_1v80  +4.181 / +0.765 ns   +0.154 / -0.023 ns   PASS
func    ff_n40C_1v95  +4.601 / +1.023 ns   +0.087 / -0.024 ns   PASS
shift   ss_100C_1v60  +8.572 / +0.101 ns   +0.390 / +0.160 ns   PASS
shift   tt_025C_1v80  +10.463 / +0.765 ns  +0.154 / -0.023 ns   PASS
shift   ff_n40C_1v95  +11.212 / +1.023 ns  +0.087 / -0.024 ns   PASS
======  ============  ===================  ===================  ===========================

No path inside the design fails; the worst hold is +0.087 ns at ff. Flat
timing leaves the paths from the top's own ports to the top's sign-off,
which refers their input delays to the top's registers. Flat timing refers
them to the one register whose clock arrives nearest the mean over all
registers, a sector register (``u_sector1/aligner.image[123]`` at ff, the
mean there being 1.675 ns against 1.849 ns over the top's registers), and
with that reference 65 map inputs into the slice registers and
``scan_in[17]`` into the fabric reset synchronizer read up to
0.024 ns short of hold at ff (one at tt, 0.023 ns). The top's sign-off meets the same paths (hold +0.085 ns
at ff). On the release 1.0 build these paths read +0.081 ns in flat
timing.
