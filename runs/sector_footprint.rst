.. ===========================================================================
.. sector_footprint.rst : sector cell counts by footprint
.. ===========================================================================

=========================================
Sector partition cell counts by footprint
=========================================

The sector was synthesized with OpenROAD-flow-scripts (hierarchical, slang
frontend) at each accepted footprint. The counts decide the outline, since
the partition is sized at 50% utilization of its cell area after scan
insertion. Only the 3 x 3 footprint is built further; the other two were
synthesized for the count alone.

1 Commands
==========

The 3 x 3 count comes from the synthesis that the flow uses, and the other
footprints override the top parameters of the same configuration.

==========  ================================================================
Footprint   Command
==========  ================================================================
3 x 3       ``make sector-synth`` (``build/sector/synth_stat.txt``)
2 x 3       ``make build/sector/footprint_2x3.txt`` (``FOOT_W 2 FOOT_Z 3``)
2 x 4       ``make build/sector/footprint_2x4.txt`` (``FOOT_W 2 FOOT_Z 4``)
==========  ================================================================

``make sector-footprints`` runs all three. The figures below were taken with
``SECTOR_RTL_DIR`` pointing at an export of the committed RTL, so that edits
in the working tree could not enter them.

2 Counts
========

The table gives the totals of the synthesized netlist (Yosys ``stat``, kit
cells only, before scan). Flops are all ``df*`` cells and clock gates the
two ``sdlclkp`` of the aligner.

=========  ===========  ======  =====  ======  ========  =================
RTL        Footprint    Cells   Flops  Gates   Area um2  Mapping
=========  ===========  ======  =====  ======  ========  =================
1b34cb9    3 x 3        13,642  1,147  2       100,375   stock
1b34cb9    3 x 3        16,256  1,153  2        95,444   delay script
1b34cb9    2 x 3        10,186    987  2        65,490   delay script
1b34cb9    2 x 4        12,995  1,105  2        80,096   delay script
8b0af7c    3 x 3        17,277  1,246  2       101,108   delay script
8b0af7c    2 x 3         9,839  1,080  2        63,639   delay script
8b0af7c    2 x 4        13,123  1,198  2        80,791   delay script
=========  ===========  ======  =====  ======  ========  =================

"Stock" is the kit's adder map with ABC's speed script; 79 of its flops were
enable flops (``edfxtp_1``). "Delay script" is the configuration in
``flow/sector/config.mk``: ABC's area script (which maps for delay), no adder
map, ``-noabc`` for the generic pass, and enable flops excluded. The reasons
are given in the placement record.

3 Findings
==========

The 3 x 3 sector holds about 17,300 cells, below the 18,000 planned and the
36,000 ceiling. Its cells average 5.9 um2 against the 11 um2 that the plan
assumed, so the outline at 50% utilization is about 520 x 441 um rather than
the planned 690 x 580 um (see the placement record). The 2 x 3 footprint
would save 43% of the cells, and 2 x 4 about 24%.
