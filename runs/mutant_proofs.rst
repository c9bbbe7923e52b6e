.. ===========================================================================
.. mutant_proofs.rst : proofs of the three mutant survivors
.. ===========================================================================

=================================
Proofs of the mutant survivors
=================================

Three mutants of the sign-off draw survive every bench run: sector #93 (the
reset of ``image_loaded`` in the aligner is lost), top #27 (``slice_valid``
of sector 3's aligner stuck at 1) and top #91 (the reset of the per-sector
flag copies in ``map_input`` is lost). A test at the sector's or the top's
ports was looked for first. The stimuli that come nearest to a kill are the
counterexamples of section 4, and each of them breaks a rule of the
interface specification (pairing in section 2.2, reset width and reset
order in section 8.1) or the mode rule of section 3 below, which the
specification does not state. No test was added, and the three survivors
are answered by proofs instead.

``make formal`` runs the proofs with Yosys 0.69 alone (read_slang, sat with
its default solver minisat), on the RTL of ``9b38640``. Logs, mutants and
VCD traces go to ``build/formal``. The target also runs as part of ``make
test``.

1 Method
========

Each mutant proof puts the original module and a mutant beside each other,
with all inputs shared. The mutant is written at run time by
``tests/formal/mutant.py`` from the RTL file, so it follows every RTL edit.
The script stops when the statement or signal that it mutates is not found
exactly once. Yosys shares every register that has the same inputs in both
copies, so only the mutant's reach stays doubled. Registers in that reach
start free in each copy. The clock gates are read through a model of the
kit's ``sdlclkp`` cell (``tests/formal/sdlclkp_model.sv``), and ``formalff
-declockgate`` turns the gated flops into enable flops on ``clk_core``. The
script then checks that no latch is left and that every flop is clocked by
``clk_core``, since sat takes each flop as clocked once a step.

Every script makes two sat runs, and an error in either stops it:

* a witness, a bounded run under the same assumptions that must reach a
  named goal (the mutant's outputs differ after a bunch, a bunch reaches a
  sector, or RUN is written), so that the assumptions are not contradictory
  and the mutant changes something;
* the proof, ``sat -tempinduct -prove-asserts -set-assumes -verify`` with a
  60 s solver time-out. An induction that does not close within the given
  length fails, as does a time-out.

No claim is made before the reset has settled. The rules and the
assertions apply from the second of two successive edges that sample the
reset low, and before that the inputs are free.

2 Results
=========

The table lists each proof from one run of ``make formal``. Cells counts
the netlist once Yosys has shared the two copies. Length is the induction
length at which the proof closed, against the largest allowed, and Witness
the step at which the witness reached its goal, against the steps of its
run. The base case at the closing length starts from every state of the
design's registers, so the result holds for all time.

==================  ==============  ==========  =======  ==========  =======
Proof               Answers         Cells       Length   Witness     Time
==================  ==============  ==========  =======  ==========  =======
image_loaded_reset  sector #93      32          2 of 6   7 of 10     0.10 s
slice_valid_stuck   top #27         102         3 of 8   9 of 12     1.16 s
map_flag_reset      top #91         159         4 of 12  24 of 24    0.47 s
flag_read           top #91         115         3 of 8   6 of 6      0.68 s
sector_feed         top #27, #93    199         5 of 12  15 of 16    0.29 s
run_reset           top #27, #91    58          1 of 4   15 of 16    0.10 s
==================  ==============  ==========  =======  ==========  =======

All six pass, and ``make formal`` took 2.9 s in all. The lengths follow
the design. The mutated ``image_loaded`` matters one edge after a reset
edge, so two steps close #93. An image load of a half 1 depends on the
half-0 load two edges before, so #27 needs three. The sector's reset copy
trails the synchronizer by one edge, so the proofs at the top need four
and five.

The verdicts by survivor are as follows.

==========  =========================================  ==================================
Mutant      Proofs                                     Verdict
==========  =========================================  ==================================
sector #93  image_loaded_reset, sector_feed            not observable under the contract
top #27     slice_valid_stuck, sector_feed, run_reset  not observable under the contract
top #91     map_flag_reset, flag_read, run_reset       not observable under the contract
==========  =========================================  ==================================

3 Assumptions
=============

The aligner proofs compare every output, each as the window evaluator reads
it. ``image_loaded`` counts only while ``rst_n`` is high, since it is read
only into ``band_group0``, whose reset comes first. The image counts only
while ``rst_n`` is high and ``image_loaded`` is 1 in this cycle or was 1,
with ``rst_n`` high, in the one before. Group 0 and group 1 of a bunch are
taken in those two cycles, and the evaluator's flags are reset.
``map_flag_reset`` compares a sector's valid flag while the sector's reset
is high and its half flag while the valid flag is also 1. ``flag_read``
then shows that the aligner's outputs, as read, do not depend on the flags
at any other time.

Each rule that a proof assumes is proved by another, except core_power_up
and core_width, which the interface specification states, and mode_change,
which it does not.

==============  ============================================  =======================
Rule            Meaning                                       Source
==============  ============================================  =======================
core_power_up   ``rst_core_n`` is low at the first edge       section 8.1
core_width      every core reset lasts 8 edges or more        section 8.1
mode_change     ``test_mode`` changes only with               assumed, not in the
                ``rst_core_n`` high now and at the last       specification
                four edges
run_reset       RUN is 0 after an edge of the distributed     proved by run_reset
                reset
reset_width     no sector reset lasts a single edge           proved by sector_feed
half_flag       ``map_in_half`` only with ``map_in_valid``    proved by sector_feed
half_pair       a valid half 1 directly follows a valid       proved by sector_feed
                half 0
reset_slice     no slice in the cycle after a sector reset    proved by sector_feed
                edge
==============  ============================================  =======================

image_loaded_reset assumes only reset_width. It holds for any map flags at
the sector's ports, including the half flag without a valid flag that the
sector's own bench drives.

``map_flag_reset`` takes the mutation in both flags of all four copies. A
narrower form of the mutant changes a subset of the same bits, and the
assertions check each sector's valid and half flags apart.

4 Runs on bad inputs
====================

Every proof was run once with one rule removed, or with an RTL change that
can be seen, in a scratch copy of the tree. In each case ``make formal``
printed FAIL for that proof and exited with an error. Yosys reported:

.. code-block:: text

    SAT temporal induction proof finished - model found for base case: FAIL!
    ERROR: Called with -verify and proof did fail!

The table gives the base case that held the counterexample and what its
trace does.

================================  ==========  ==============================================
Change                            Base case   Counterexample
================================  ==========  ==============================================
image_loaded_reset, no            5           half 1, then a sector reset of one edge, and
reset_width                                   ``image_loaded`` differs with ``rst_n`` high
slice_valid_stuck, no half_pair   6           two half 1 cycles back to back after the reset
slice_valid_stuck, no             4           a half 1 in the last reset cycle
reset_slice
slice_valid_stuck, no half_flag   6           a half flag with the valid flag low
slice_valid_stuck, no             7           a sector reset of one edge after a half 1
reset_width
map_flag_reset, no run_reset      9           test mode, RUN high through the reset
map_flag_reset, no core_width     5           a core reset shorter than 8 edges
map_flag_reset, no mode_change    11          ``test_mode`` changes in the cycles after
                                              the reset
map_flag_reset, no core_power_up  4           no reset at power-up
flag_read, no valid_read          5           valid flags that differ with ``rst_n`` high
flag_read, no half_read           6           half flags that differ under a valid flag
sector_feed, no run_reset         13          RUN high at the release, a slice in the
                                              cycle after the sector's last reset edge
sector_feed, no core_width        5           a core reset shorter than 8 edges
sector_feed, no mode_change       2           ``test_mode`` changes during the reset
sector_feed, no core_power_up     5           no reset at power-up
run_reset, RUN gate enable        2           RUN kept through a reset edge
without ``~rst_n``
================================  ==========  ==============================================

With run_reset removed, sector_feed first stopped at its largest length of
12 with no counterexample, which also fails. Raised to 20, it found the
counterexample above at 13.

5 Not covered
=============

* The read conditions of section 3 are taken from the RTL of
  ``window_evaluator`` and ``cluster_compactor``, not proved. The same holds
  for the wiring of ``bodrum`` between ``map_input``, the feedthroughs and
  the sectors.
* The mode rule is not in the interface specification. Without it both
  proofs at the top fail. Whether a mode change in the cycles after a core
  reset can show top #27 or #91 at a top port was not examined.
* The clock gate is the proofs' model of the cell, not the kit's own model,
  which read_slang leaves as a black box. A scratch Icarus run of both
  models side by side, with GATE and SCE changing away from the clock
  edges, found 0 mismatches in 1,399 checks. ``rst_core_n`` is sampled once
  a cycle, so a reset pulse shorter than a cycle is not modelled, which
  section 8.1 excludes.
* No bench run and no ``signoff run`` was made with these proofs. The
  sign-off draw still counts the three mutants as survivors.
