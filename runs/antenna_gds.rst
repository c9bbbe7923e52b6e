.. ===========================================================================
.. antenna_gds.rst : antenna ratios on the GDS, macros included
.. ===========================================================================

=======================================
Antenna ratios on the GDS with macros
=======================================

Sign-off's antenna check is check_antennas on the routed database, and it
sees a macro only through its LEF. At the top the SRAMs and the sectors
are macros, so the metal and the gates inside them, and the layer on which
a driver inside joins its pin, are not seen there. The GDS of the clean run
of 3904166 was reported over the antenna rule on four top nets from sector
outputs into top gates, on met3:

=================  ====================================================  =====
Net                Gate                                                  Ratio
=================  ====================================================  =====
``desc_data[27]``  ``wire3886/A``                                        655
``desc_data[7]``   ``_09372_/B``                                         600
``desc_data[33]``  ``u_shape_classifier.delayed_size[7]$_DFF_P_/D``      493
``desc_data[8]``   ``_09368_/B``                                         486
=================  ====================================================  =====

against a limit of 400, while check_antennas passed every net. That run's
build was on another machine and is gone, so these figures were not
measured here.

1 Cause
=======

The top is routed against run-time copies of the SRAM's and the sector's
LEF (``flow/bodrum/antenna_lef.sh``). Before 9982e9d they gave every input
a gate area of 0.06 um2 and every output the diffusion area of a
sky130_fd_sc_hd__buf_1 (0.3406 um2). A LEF diffusion area holds on every
layer, so check_antennas let each top wire from a macro output reach the
ratio that a driver allows, about 2,740 on met3. But a driver inside the
macro protects the top's wire only from the layer that joins it to the
pin. The sector's pins are on met2 and met3 and it routes up to met4, so
a driver can join its pin on met4, and the met3 wire from the pin to a top
gate is then etched with no diffusion on it.

Inside the routed sector of this run such a join is seen on an ordinary
net: check_antennas counts the driver of ``net3061`` only from met4
(section 4).

2 Change to the flow
====================

- The LEF copies state no diffusion area on any output. An input keeps its
  gate area of 0.06 um2, below every sky130_fd_sc_hd input's, and a pin
  that states its own figures keeps them.
- Every sector or SRAM output whose net reaches beyond 60 um gets a
  sky130_fd_sc_hd__buf_4 beside its pin, 4 um outside the macro, as every
  such input already had (``flow/bodrum/repair.tcl``). The long wire then
  starts from that buffer's diffusion, which joins it on li1.
- Shorter nets, among them the links between neighbouring sectors across
  their 30 um channel, are left to the flow's antenna repair.

3 The project's GDS check
=========================

``scripts/antenna_gds.drc`` is a KLayout deck that reads the whole GDS,
macros and standard cells included. It judges each metal and cut layer
with the nets as they stand when that layer is etched: connectivity runs
from the gates and the diffusion through licon and li1 up to that layer
and no higher, so a driver or a diode counts only from the layer that
joins it. The limits are the technology LEF's: for li1 and met1 to met5
the side area (perimeter of the merged shapes times the layer's
THICKNESS) over the joined gate area, against ANTENNADIFFSIDEAREARATIO at
the joined diffusion area; for the cut layers the cut area, against
ANTENNADIFFAREARATIO. Poly under a resistor marker (66/13, 66/15) is a
device and does not join its two ends, as in the kit's LVS.
``scripts/antenna_gds.py`` runs it, checks that every one of the eleven
stages printed its count and that the report holds exactly those gates,
and writes ``report.tsv``; ``scripts/antenna_gds_names.tcl`` names the
instance that holds each gate.

``make antenna-gds-test``, part of ``make test``, draws two layouts with
``tests/cases/antenna_cases.py``. The check fails the bad one with exactly
the two gates that the generator's header works out (met1 ratio 1114.4
against 400: a 100 um wire with no diode, and the same wire with a diode
joined only through met2) and passes the good one, whose diode joins on
li1.

4 Figures
=========

Before the sector was routed, the top was built to global routing twice in
scratch folders on the placed sector's abstract, once on 3904166's flow and
once with the change. The first stopped in the incremental route after
repair on congestion (GRT-0232); the second was stopped by hand at the
same step. Both read -2.8 ns of setup at ss before repair, on views without
the sector's wires, so neither was taken as a measure of the change; the
second placed 509 input and 135 output buffers beside the macro pins
(runs/runs.csv).

All figures come from ``make signoff`` in the work folder from an empty
build folder, started 2026-12-26 19:55 UTC on 3904166 and continued on the
commits of this change, which do not touch the sector's flow; its top
stages ran on the changed flow.

The kit's SRAM GDS alone: every stage passes, 93 s.

The routed sector (``build/sector/final.gds``, ``make sector-antenna-gds``):
every stage passes, 217 s. The first version of the deck, which took poly
resistors as wires, failed one gate on met4 at a ratio of 101,028 against
11,600: the D input of ``compactor/desc_overflow[6]$_SDFF_PN0_``, driven by
the tie cell ``compactor/_5685_`` (conb_1), whose poly it joined to the
supply and its 6,065 um2 of diffusion.

The deck's ratios against check_antennas, on two nets of the routed sector
(``check_antennas -net NAME -verbose`` on ``final.odb``,
``scripts/antenna_gds_probe.py`` on ``final.gds`` at the load's input pin):

======================================  ======  ======  ======  ======  ==============
Net, load pin                           met1    met2    met3    met4    Driver joined
======================================  ======  ======  ======  ======  ==============
``evaluator/net711``, ``_12920_/D``     123.84  9.32    692.69  --      met3 (both)
``net3061``, ``_109_/A``                3.95    5.47    239.42  52.82   met4 (both)
======================================  ======  ======  ======  ======  ==============

Every figure agrees to the two decimals that check_antennas prints, and
both count the driver's diffusion from the same layer.

The top on the changed flow (same build; ``bodrum_routed_9982e9d.png``):

- Repair before the tree put 517 input and 133 output buffers beside the
  sector and SRAM pins.
- Global routing found 543 nets over the rule; jumpers on 358 nets, then
  302 diodes over four passes, left 0, with setup at -0.034 ns at ss on
  placement estimates.
- After detailed routing check_antennas found 388 nets over the rule (93
  and 105 in the two earlier clean runs, runs/clean_signoff.rst); the
  antenna stage's diodes and routes took them to 9, 3 and 0 in 815 s, and
  the second and third repair rounds' antenna stages ended at 0. The final
  database holds 908 diodes.
- ``make bodrum-antenna-gds`` on ``build/bodrum/final.gds``, with the
  sectors' and SRAMs' GDS merged in: every stage passes, 738 s. Of the
  four nets listed at the head of this record, ``desc_data[27]``, ``[7]``
  and ``[8]`` now start from a buffer beside the pin of
  ``u_sector1/desc_thru_out``; ``desc_data[33]`` runs 48 um from its pin
  to its register, inside the 60 um reach, and has no buffer. All four
  pass.
- Sign-off: antenna, drc and lvs pass; setup +0.093 ns at ss, hold
  +0.080 ns at ff, port skew 0.250 ns, 63.88 mW, IR drop 0.186%. Its only
  failure was ``record``, whose figures came from the build before the
  change (excepted endpoints 1,028 against the recorded 1,018); see
  runs/clean_signoff.rst section 14.

