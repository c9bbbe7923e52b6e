.. ===========================================================================
.. views_check.rst : sector timing views against the routed layout
.. ===========================================================================

======================================
Sector views against the routed layout
======================================

The top is timed at the sector pins by the sector's hand-off views, the
abstract ``sector.lef`` and one Liberty model a corner, which the views
stage writes with ``write_timing_model`` from the routed database and its
extracted parasitics, one corner a session. ``make views-check`` compares
these views with the routed sector. It was run from a copy of main with the
check added, on the views of the work-folder build of ``c562a4f`` (the 35%
sector, 579.14 x 489.76 um, views written 2026-12-25 03:10). The three
layout sessions and the comparison took 30 s on two threads.

The check failed on these views. Pins, setup, hold and clock insertion
agreed, but every clock-to-output and feedthrough arc was later than the
layout by the driver's delay into the constraints' 10 fF port load, up to
42.0 ps at ss and 17.5 ps at ff. The views are now written without that
load, and the check passes on them (section 4).

1 What is compared
==================

The LEF pins are compared with the ports of the routed netlist
``sector.v`` and with the pins of each Liberty view. Every signal pin must
be in each of them with the same direction, every bus with the same range,
and neither may hold a pin that the LEF does not. The supply pins ``VDD``
and ``VSS`` must stand in each Liberty view without timing, and the
netlist holds none. The pins that a view marks as clocks must be the
sources of the constraints' clocks, here ``clk_core`` alone.

For the timing, each corner has a session of its own. It reads the routed
netlist, the functional constraints as the views stage reads them (no port
drivers, the built tree propagated) and that corner's SPEF from the views
folder. No net with loads was left without parasitics. The layout's
figures are set against the view's arcs port by port as listed below.

=============================  ================================================  ====================
View arc                       Layout figure                                     Corners and sides
=============================  ================================================  ====================
Clock-to-output                arrival at the port from the ``clk_core`` edge    ss latest, tt both,
                               at the clock pin, clock insertion included        ff earliest
Feedthrough (combinational)    delay from the input's arrival to the output      ss latest, tt both,
                                                                                 ff earliest
Setup and hold                 data delay from the port, less the capturing      every corner
                               clock's delay, plus the register's own check
Clock tree path, min and max   earliest and latest clock arrival at a register   every corner
=============================  ================================================  ====================

How ``write_timing_model`` forms its arcs was read off single arcs and
their paths at ss. The arc of ``desc_data[39]`` counts from the clock pin
with the sector's tree inside. Its path reaches
``compactor/desc_data[39]$_SDFF_PN0_/CLK`` at 1.663 ns and the port at
2.651 ns, which is the arc read at its own pin capacitance (2.6514 ns at
0.0038 pF). The views carry no OCV derates. A view written again with all
four derates at 1.0 is the same byte for byte, so the layout is timed with
the derates at 1.0, and each port's earliest and latest figures are then
equal. The setup arc is the latest data delay from the port at zero input
slew, less the earliest capturing clock delay, plus the setup time. The
hold arc is the latest capturing clock delay, less the earliest data delay,
plus the hold time. For ``map_in_valid`` at ss both ways give -1.00954 ns
of setup and 1.09418 ns of hold for a rising input.

An output arc is a table over the load on the pin. A top with the view,
timed in sta with 10 fF on the port, reads it at 0.0138 pF, the load plus
the view's pin capacitance::

    Cap       Slew      Delay       Time   Description
              0.00000    0.00000    0.00000 ^ u/clk_core (sector)
   0.01380    0.08687    2.68878    2.68878 ^ u/desc_data[39] (sector)

The check reads every output and feedthrough arc in the same way, at the
constraints' 10 fF plus the pin capacitance, against the layout timed under
the same 10 fF.

The fast view is also held to the slow one. Each clock-to-output arc at ff
must be under 80% of the same arc at ss. A fast view that took the slow
corner's delays, as happens when several corners are loaded in one
session, stands at 100%.

2 Tolerance
===========

The tolerance is 10 ps on every arc. Both sides come from one delay
calculator on one SPEF, so a sound arc differs from the layout only by
rounding (five decimals in ns) and by the linear reading of its load table.
Views written from the same database with no port load differ by 0.5 ps at
most (section 4). 10 ps is a third of the top's setup margin at ss
(+0.031 ns on the work-folder build), so an arc outside it can change the
top's result. No share of the figure is added, because 2% of a 2.8 ns
clock-to-output at ss would be 56 ps, more than that margin.

3 Results on the views
======================

Pins, setup, hold and clock insertion agree at every corner, the timing
figures within 0.01 ps. The fast view's clock-to-output is at most 36% of
the slow view's (``halo_lo_out[0]``, falling). The tables below give, for
each corner, the spread of the difference between view and layout over
the arcs of each kind and the arc of the largest one. A positive difference
means that the view is later than the layout.

ss_100C_1v60:

==================  =====  ==========  ===================  ==============================
Arc                 Arcs   Over 10 ps  View less layout     Largest
==================  =====  ==========  ===================  ==============================
Clock-to-output     130    130         +20.1 to +42.0 ps    ``scan_out[3]`` rising
Feedthrough         294    294         +25.3 to +41.7 ps    ``map_thru_out[38]`` rising
Setup               230    0           0.0 ps
Hold                230    0           0.0 ps
Clock insertion     4      0           0.0 ps
==================  =====  ==========  ===================  ==============================

tt_025C_1v80, earliest and latest alike:

==================  =====  ==========  ===================  ==============================
Arc                 Arcs   Over 10 ps  View less layout     Largest
==================  =====  ==========  ===================  ==============================
Clock-to-output     260    260         +12.4 to +24.5 ps    ``scan_out[3]`` rising
Feedthrough         588    588         +15.9 to +24.3 ps    ``map_thru_out[38]`` rising
Setup               230    0           0.0 ps
Hold                230    0           0.0 ps
Clock insertion     4      0           0.0 ps
==================  =====  ==========  ===================  ==============================

ff_n40C_1v95:

==================  =====  ==========  ===================  ==============================
Arc                 Arcs   Over 10 ps  View less layout     Largest
==================  =====  ==========  ===================  ==============================
Clock-to-output     130    118         +9.0 to +17.5 ps     ``scan_out[1]`` rising
Feedthrough         294    294         +11.5 to +17.4 ps    ``map_thru_out[38]`` rising
Setup               230    0           0.0 ps
Hold                230    0           0.0 ps
Clock insertion     4      0           0.0 ps
==================  =====  ==========  ===================  ==============================

The report holds these lines among others::

    ss_100C_1v60: worst difference, view less layout, by arc
      arc             arcs  over  worst ps   view ns layout ns  port
      output max       130   130     +42.0    2.8235    2.7815  scan_out[3] clk_core/rise rise
      through max      294   294     +41.7    1.4981    1.4564  map_thru_out[38] map_thru_in[38] rise
    ...
    views-check: FAIL, 1684 items

4 Cause
=======

The load of 10 fF that ``sector_ports.sdc`` puts on every output is counted
twice. The views stage writes the model with that load in place, and
``write_timing_model`` anchors each output table on the layout's arrival
under it, adding only the driver's delay for the load at which the table
is read. The top then adds its own load. At ss the view of
``desc_data[39]`` gives 2.6514 ns at its pin capacitance alone, which is
the layout's arrival under 10 fF. Written with the output loads at 0, its
table lies 37.5 ps earlier (2.59799 ns against 2.63545 ns at the first
load).

Views written in that way from a copy of the final database and the same
SPEF pass the check, with 0.5 ps at most on any arc:

======================  ===========================  ===============================
Corner                  Clock-to-output              Feedthrough
======================  ===========================  ===============================
ss_100C_1v60            -0.5 to +0.1 ps              -0.4 to 0.0 ps
tt_025C_1v80            -0.4 to 0.0 ps               -0.4 to 0.0 ps
ff_n40C_1v95            -0.3 to 0.0 ps               -0.3 to 0.0 ps
======================  ===========================  ===============================

At the top the sector's outputs and feedthroughs are therefore 20 to 42 ps
late at ss, which is pessimistic for setup, and 9 to 17.5 ps late at ff,
where the top's hold slack on every path from a sector output or through a
feedthrough comes out that much too large. Flat timing reads the SPEF and
not the views, so it does not see this.

The views stage now sets the output loads to 0 before it writes each view
(``flow/sector/views.tcl``), as the placed abstract and the top's hand-off
views do too. ``make sector-views`` with that change, on the same routed
sector in a trial folder, rewrote the three views in about a minute, and
``make views-check`` on them passed:

::

    ss_100C_1v60   output max   130  0  -0.5  2.7552  2.7557  desc_data[29] clk_core/rise rise
    ss_100C_1v60   through max  294  0  -0.4  1.4806  1.4811  desc_thru_out[34] desc_thru_in[34] rise
    ff_n40C_1v95   output min   130  0  -0.3  0.9669  0.9672  desc_data[29] clk_core/rise rise
    fast view: clock-to-output at ff at most 36% of ss (halo_lo_out[0] clk_core/rise fall), limit 80%
    views-check: PASS

The top's own hand-off views have no check of this kind.

5 Bad inputs
============

Each bad input was a copy of the views folder with one file changed, and
the check was run on it with ``VIEWS_CHECK_VIEWS``. The same changes were
also made to the views written without output load, which pass, so that
the failures seen there come from the change alone.

===================================  ===========  =============  =================================
Change                               Real views   Passing views  Failures naming the change
===================================  ===========  =============  =================================
``desc_valid[1]`` removed from       FAIL, 1687   FAIL, 5        the missing pin, its two arcs at
the ff view                                                      ff, its two fast-view arcs
``desc_data[7]`` clock-to-output     FAIL, 1684   FAIL, 2        both edges at ss, +548.8 and
scaled by 1.2 in the ss view                                     +571.2 ps on the real views
ss view copied over the ff view      FAIL, 2270   FAIL, 998      every ff arc kind, and all 130
                                                                 clock-to-output arcs at 100%
None                                 FAIL, 1684   PASS
===================================  ===========  =============  =================================

Some of the lines that the bad inputs gave::

    FAIL pins: sector_ff_n40C_1v95.lib lacks LEF pin desc_valid[1]
    FAIL ff_n40C_1v95: sector_ff_n40C_1v95.lib has no output arc for desc_valid[1] clk_core/rise rise
    FAIL ss_100C_1v60: output max desc_data[7] clk_core/rise rise: view 3.2089 ns, layout 2.6377 ns, +571.2 ps
    FAIL fast view: desc_data[0] clk_core/rise fall is 2.5737 ns at ff against 2.5737 ns at ss (100%, limit 80%)

A views folder without its tt SPEF stopped the check with ``views-check:
cannot run`` and the session's error, and make failed.

6 Not covered
=============

The check compares figures at the constraints' 10 fF only and does not read
the slew tables of the output arcs. The input arcs are scalars at zero
input slew, as the views are written, so the effect of the top's real
input slews on the sector's setup and hold is not covered. Only the
functional constraints are used, not the shift mode. Of the LEF only pin
names, directions and use are read, not shapes, layers, size or
obstructions. The LEF gives ``clk_core`` as ``USE SIGNAL``, and only the
Liberty's clock flag is checked. The Liberty views list ``VDD`` and ``VSS``
as plain inputs where the LEF has supply pins of direction ``INOUT``, and
their directions are not compared. View and layout are both timed by
OpenSTA, so a fault that the delay calculator gives both is not found.
Power, leakage and area are not compared, and the top's views are not
checked.
