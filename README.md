# Bodrum-CST

Bodrum-CST is a cluster-shape trigger processor for one barrel layer of a
monolithic pixel tracker, implemented in sky130hd at 80 MHz. For every 25 ns
bunch crossing it reads a 64 (phi) by 12 (z) fast-OR map as two half-maps,
finds clusters in four phi sectors, classifies the first four clusters of
each sector by a shape-template lookup in four 1024 x 8 SRAMs, applies noise
and looper vetoes and multiplicity rules, and sends two 32-bit result words
per bunch at a constant latency of 14 core cycles. The design is one hardened
`sector` partition placed four times and the `bodrum` top, which holds the
map input, the classifier SRAMs, the topology unit and an AHB-Lite slave on
its own fabric clock.

![Top level routed, clean-checkout build of commit 93218d7](runs/bodrum_routed_93218d7.png)

The documents are in [doc/](doc/index.rst): the
[interface specification](doc/interface.rst), the
[specification](doc/specification.rst) with floorplan and clocking, the
[design review](doc/design_review.rst), the [bus plan](doc/bus_plan.rst),
the [partition budgets](doc/budgets.rst) and the
[integration notes](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

Each measured figure names the run and the commit that made it. "Clean run"
is `make signoff` on a fresh clone of commit 93218d7 with an empty build
folder and an empty home (runs/clean_signoff.rst, section 10), the build of
release 1.0. Routed timing is
sign-off's, with extracted parasitics, 5% OCV derates and the specified
uncertainty. Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one bunch every 2 core cycles | 2.000 cycles per bunch | top sign-off, clean run of 93218d7 |
| Latency, second half-map to word 1 | constant, at most 16 cycles | 14, spread 0 over every sector and bunch | same run |
| Footprint | 3 x 3 planned, 2 x 3 to 3 x 4 accepted | 3 x 3 (nearest to 18,000 cells before the single evaluation) | `make sector-footprints`, 3dd0213 |
| Sector cells, synthesized | about 18,000 | 14,282 (3 x 3) after the single evaluation, was 17,284 | sector sign-off, clean run of 93218d7 |
| Top cells | about 10,000 | 8,089 synthesized; 13,644 placed with buffers, tree, repair and diodes, 14,915 taps | top sign-off and `make bodrum-routed-report` on the same final database |
| Sector outline | fixed at RTL freeze at 520.72 x 440.80 um | 624.68 x 527.84 um from 30% (miss: the frozen outline does not route on met1 to met4; a trial at 35% with repair margins of 50% routed and signed off apart from its die area, 579.14 x 489.76 um) | `make sector-route`, cfbcfef; the 35% trial on a850234 with a copy of the settings; runs/sector_outline.rst |
| Die | about twice as wide as tall, at most 2,952,000 um2 | 2675.36 x 1258.00 um (2.13 : 1), 3,365,603 um2 (miss, follows the sector outline) | top sign-off, clean run of 93218d7 |
| Mutants, top | 85% of 30, 70% of 20 in control | 96.7%, 95% | top sign-off, clean run of 93218d7 |
| Mutants, sector | 85% of 30, 70% of 20 in control | 100%, 95% | sector sign-off, clean run of 93218d7 |
| Coverage, lines and branches | 90% | top 100%, 99.28%; sector 100%, 100% | sign-off of both levels, clean run of 93218d7 |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.145 ns at ss, hold +0.098 ns; 6.56 mW; IR drop 0.007% | sector sign-off, clean run of 93218d7 (the same final database as the sectors of 6f85a05 and 12f6181) |
| Top, routed and extracted | setup and hold met at ss, tt and ff | setup met at every corner (+0.053 ns at ss), hold met at every corner (+0.070 ns at ff, +0.134 ns at tt); 0 antenna nets by check_antennas on the macro LEF copies of that build (see the open items below); port skew 0.330 ns at ss (within 0.5); no pin over the 1 ns slew limit; 63.89 mW; IR drop 0.203% | top sign-off, clean run of 93218d7 |
| Flat timing, both levels extracted | every mode and corner met, sector budgets held | PASS in func and shift at ss, tt and ff (setup +0.276 ns inside, +0.090 ns from the ports; hold +0.070 ns worst, at ff); every budget held in all four contexts, the halo inputs' hold by 0.028 ns at least | `make flat-check` in the clean run of 93218d7; doc/budgets.rst |
| Scan shift, both routed netlists | every chain shifts | 20 chains of the top with the sector netlist, 4 of the sector: 0 mismatches | `make scan-shift` in the clean run of 93218d7 |
| Four-state | no X or Z on control outputs after reset | pass | `make four-state` in the clean run of 93218d7 |
| Sign-off | SIGNOFF PASS at both levels | not signed off: sector SIGNOFF OPEN (28 passed; only the die area goal open); top SIGNOFF OPEN (29 passed; open: levels, goals), the verdict of the make itself | clean run of 93218d7; runs/clean_signoff.rst section 10 |

## Main after release 1.0

Main builds the sector at 35% utilization and the top on the smaller
partitions, and the top's flow has changed with it: the SRAM rows stand at
least 70 um apart, global placement runs without routability mode, the
incremental route after each repair may end with congestion, and a third
repair round follows the second (runs/bodrum_route.rst, section 22). Since
then each SRAM clock buffer stands by the leaf net that feeds it, setup
repair after routing no longer rebuffers, the sector's views are written
without output loads, and the third round moves a leaf clock buffer to its
loads where they stand together far from it (section 23).

The figures below come from `make signoff` on a clone of main with an
empty build folder and an empty home, moved forward by `git pull` four
times while the work went on, last to commit 6d0ed1c for the top's repair
rounds and to ffb92ec, which adds the recorded figures, for the sign-off
(runs/clean_signoff.rst, section 12). Make reran a stage only where the
content of its inputs had changed.

![Top level routed on the 35% partitions, clean run of 6d0ed1c](runs/bodrum_routed_6d0ed1c.png)

| Target | Specification | Measured, clean run of 6d0ed1c |
|---|---|---|
| Sector outline | fixed at RTL freeze at 520.72 x 440.80 um | 579.14 x 489.76 um, 283,640 um2, from 35% (miss: the frozen outline does not route on met1 to met4, and 40% overflowed global routing) |
| Die | about twice as wide as tall, at most 2,952,000 um2 | 2585.20 x 1216.52 um (2.13 : 1), 3,144,948 um2 (miss, follows the sector outline) |
| Top cells | about 10,000 | 8,089 synthesized; 13,783 placed |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.146 ns at ss, hold +0.097 ns; 6.61 mW; IR drop 0.008%; SIGNOFF OPEN, 28 passed, only the die area goal open; `record` passed |
| Top, routed and extracted | setup and hold met at ss, tt and ff | setup +0.096 ns at ss, hold +0.085 ns at ff and +0.154 ns at tt; port skew 0.323 ns; register clock slew at most 100.4 ps at tt; no pin over the 1 ns slew limit; 63.85 mW; IR drop 0.186%; SIGNOFF OPEN, 29 passed, open `levels` and `goals`; `record` passed |
| Flat timing | every mode and corner met, sector budgets held | PASS in func and shift at ss, tt and ff (setup +0.249 ns inside at ss, hold +0.087 ns worst inside, at ff); every budget held in all four contexts, the halo inputs' hold by 0.040 ns at least; port paths, which flat timing leaves to the top's sign-off, down to -0.024 ns of hold at ff on the flat run's reference |
| Scan shift, four-state | every chain shifts; no X or Z after reset | 24 chains, 0 mismatches; pass |
| Hand-off | views of both levels | `make handoff` on the same build wrote GDS, LEF, netlist, SDC by mode, Liberty and SPEF at ss, tt and ff for both levels, the top's views now without output loads |
| Sector views | not judged by sign-off | `make views-check`: pins, setup, hold, insertion, clock-to-output and feedthrough arcs within 0.5 ps of the routed sector at ss, tt and ff |

Since 9982e9d the macro LEF copies that the top is routed with state no
diffusion on any output, and every SRAM or sector output whose net reaches
beyond 60 um has a buffer beside its pin (runs/antenna_gds.rst). A
`make signoff` from an empty build folder in the work folder, with the
sector on 3904166 and the top on 9982e9d (runs/clean_signoff.rst, section
14), gave the sector's figures above again (`record` 17 of 17, views-check
PASS) and the top below; the GDS antenna check, which counts the metal and
gates inside the macros, passes at both levels. The top's verdict was
SIGNOFF FAIL on `record` alone, whose figures came from the build before
the change; run again with `--record` on the same build it was SIGNOFF
OPEN, `levels` and `goals` open, and `runs/signoff.csv` holds its figures.

![Top level routed with the antenna change, build of 9982e9d](runs/bodrum_routed_9982e9d.png)

| Target | Specification | Measured, build of 9982e9d |
|---|---|---|
| Top, routed and extracted | setup and hold met at ss, tt and ff | setup +0.093 ns at ss, hold +0.080 ns at ff and +0.153 ns at tt; port skew 0.250 ns; register clock slew 106.6 ps; 63.88 mW; IR drop 0.186%; antenna, DRC and LVS pass; 14,094 cells placed, 908 of them diodes |
| Antennas in the GDS, macros included | the technology LEF's ratios | every stage passes: sector 217 s, top 738 s (`make sector-antenna-gds`, `make bodrum-antenna-gds`) |
| Flat timing, scan shift, four-state | as above | PASS in func and shift at ss, tt and ff; 24 chains, 0 mismatches; pass |

## Status

RTL freeze stands at e8183bd, and four changes were made after it, each
named by its report: the window evaluator fills each region once (sector
route record, 50% outline), the map valid and half flags are registered
once per sector and each sector has its own reset distribution flop (flat
timing, d9ee83f), and the template read data is registered beside each SRAM
(top sign-off, d00108b). The latency stays 14 cycles. The changed pipeline
was reviewed (findings E1 to E3 in the design review), and the bench,
mutants and coverage pass at both levels on the new RTL, as does the
four-state run.

The sector is built from the new netlist at 35% utilization with repair
margins of 50%, the highest utilization that routed, and signs off apart
from its die area goal (SIGNOFF OPEN, only `goals` open). Release 1.0 built
it at 30%. The outline fixed at RTL freeze was tried five times and does
not route on met1 to met4 (runs/sector_outline.rst). Since 0ebc5a6 its
timing views are written with its extracted parasitics; before that they
left out the sector's wires (runs/bodrum_route.rst, section 17).

The top's stages after detailed routing are scripted ECOs on the routed
database: mending of the router's markers, a first round of repair on each
corner's extracted parasitics, antenna diodes with every other cell locked,
a buffer at each input port that reached logic directly, a second round of
repair on parasitics extracted from the first round's result, antenna
diodes again, and on main a third round with its diodes. Each was added for a failure that the top's sign-off showed
(runs/bodrum_route.rst, section 11). The second round also takes up the
nets that global routing sent round long detours (sections 20 and 21).
In release 1.0 setup, hold at ss, tt and ff, port skew, slew,
capacitance, antennas, DRC, LVS and flat timing pass, and the top misses
only its die area, which follows the sector outline, and its `levels`
check, which is open while the sector is. Main, built on smaller
partitions, stands open on the same items (Main after release 1.0, above).

## Release 1.0

Release 1.0 is the design that `make signoff` built from a clean checkout
of commit 93218d7 (runs/clean_signoff.rst, section 10). It is not signed
off. The sector's verdict is SIGNOFF OPEN, with only its die area goal
open, and the top's is SIGNOFF OPEN, with its die area goal open and its
`levels` check, which reads the sector's verdict. `signoff run --release`
on the same build fails at both levels on those items
(runs/clean_signoff.rst, section 11). Four-state,
scan shift and flat timing pass.

Two earlier clean runs had been named release 1.0 and are kept as
records. The top of 12f6181 (runs/clean_signoff.rst, sections 7 and 8)
left 50 pins over the slew limit, 35 of them on one net that the global
routing stage's diode pass had sent round a detour. The top of 6f85a05
(sections 1 to 5) was timed at the sector pins by sector views without the
sector's wires, and it missed setup by 0.268 ns and the map input hold
budget in flat timing.

Every item still open, with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Die area, both levels | sector 329,731 um2 against 230,000; top 3,365,603 um2 against 2,952,000 | the frozen sector outline does not route on met1 to met4; the sector at 35% (283,640 um2) routed and signed off in a trial, and the top has not been rebuilt on it (runs/sector_outline.rst) |
| Levels, top | open | the top's `levels` check reads the sector's verdict, which is open on its die area |
| Antennas in the GDS | not measured on release 1.0's GDS | the LEF copies of the SRAM and the sector that the top was routed with gave every output the diffusion of a buf_1, which holds on every layer, while a driver inside a macro protects the top's wire only from the layer that joins it to the pin; the GDS of the clean run of 3904166, routed with the same copies, was reported over the rule on four sector outputs into top gates on met3 (up to 655 against 400) while check_antennas passed them |

The commits after 93218d7 change the build of both levels (Main after
release 1.0, above).

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's unit tests and the vector check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the sector flow through
global placement with its gates, `signoff run --early` on the sector's and
the top's placed databases, the floorplan checks of both levels, the
Yosys proofs of the mutant survivors (`make formal`) and the GDS antenna
check on the two small layouts of `tests/cases/antenna_cases.py`, one of
which it must fail (`make antenna-gds-test`).

Other targets:

| Target | Result |
|---|---|
| `make sector-place`, `make bodrum-place` | each level through detailed placement, a database after each stage in `build/` |
| `make sector-route`, `make bodrum-gds` | routed databases and GDS |
| `make sector-views`, `make handoff` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, the sector's views check, the four-state run, flat timing and the scan shift simulation |
| `make bench`, `make model-test`, `make vectors` | bench runs, model tests, regenerated vectors |
| `make four-state`, `make scan-shift`, `make flat-timing`, `make bus-plan`, `make views-check` | the project's own checks |
| `make formal` | the proofs of `tests/formal`, logs and traces in `build/formal` (runs/mutant_proofs.rst) |
| `make sector-antenna-gds`, `make bodrum-antenna-gds` | antenna ratios on a routed level's GDS, the metal and gates inside its macros included, each layer judged with what is joined to it when it is etched (`scripts/antenna_gds.drc`); report in `build/antenna_gds/` |

`make handoff` writes the views for chip integration, each Liberty view and
SPEF in a session of its own corner: `build/bodrum/handoff/` holds
`bodrum.gds`, `bodrum.lef`, `bodrum.v`, `bodrum_func.sdc`,
`bodrum_shift.sdc` and `bodrum_CORNER.lib` and `.spef` for ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95; `build/sector/handoff/` holds the same for
`sector`. On the clean-checkout build of 93218d7 it wrote the views of both
levels in 61 s; from an empty build folder it first builds both levels. The integration notes
list what each view is for.

`build/` may be a link to a folder elsewhere; every result is rebuilt from the
committed files.

A stage is rebuilt when the content of one of its sources changes, not its
date. Each source a rule reads has a stamp under `build/.stamps` holding its
SHA-256, and the stamp is rewritten only when that checksum changes, so a
fresh checkout beside a kept `build/` or a touched file reruns nothing.
Databases and netlists passed between stages are still compared by date, so
a stage that reruns also reruns the stages after it. A missing source stops
make with its name. `make -n` refreshes the stamps as well, which means an
edit seen by `make -n` and then undone still reruns its stages once.
Shown once on a kept build (runs/clean_signoff.rst, section 9): a fresh
checkout reran nothing, and one comment line in the sector's routing script
reran only routing, finish, GDS and views. The top reads the sector's views
and GDS by date, so it then reruns from synthesis even when they came out
the same.

## Known weaknesses

- The sector and top flows still repeat some code (detailed routing and
  global routing set-up, which differ in their options by level). Corner
  set-up, the setup and hold repair on placement estimates and the removal
  of dead drivers are shared in `flow/common`, and marker mending and
  legalization of new cells among locked ones in `flow/bodrum/eco.tcl`.
- Until 0ebc5a6 the timing views of both levels were written without
  their wires: `extract_parasitics` fills the database and not the timer
  (runs/bodrum_route.rst, section 17). Sign-off does not judge a level's
  Liberty view against its layout. `make views-check`, a step of
  `signoff-sector`, compares the sector's LEF and Liberty views with the
  routed sector timed again on its own SPEF at each corner. On the views
  of the work-folder build of c562a4f it failed: every clock-to-output and
  feedthrough arc was up to 42.0 ps late at ss and 17.5 ps at ff, because
  the views were written with the constraints' 10 fF output load in place
  and the top adds its own. The views are now written without output
  loads, and the check passes within 0.5 ps (runs/views_check.rst). The
  top's hand-off views are compared with nothing but flat timing.
- The global routing stage's diode pass routes the nets it changes again
  around the rest and can send a net round a long detour where the map
  strip by the west edge is full: `net1624` in the clean run, 35 pins over
  the slew limit (runs/bodrum_route.rst, section 18). Routing the whole top
  again after it was tried and moved the detours elsewhere. Leaving every
  diode to the antenna stage after routing was built through sign-off and
  was worse: 151 nets to mend, 26 diodes on one scan net, 30 slew pins,
  hold misses at every corner (section 19). `make bodrum-detour-report`
  lists the detoured nets of any stage's database. The second repair round
  now routes again the detoured nets whose loads are over 0.9 ns at ss,
  after taking off their diodes, and gives a two-pin detoured net without
  diodes a repeater halfway along its guides (sections 20 and 21). The
  detour itself stays. In the release 1.0 build `net1624` and `net4158` came back within reach, but
  the repeater link `net4623` still runs round SRAM 1, now in two halves,
  and 14 detoured nets under 0.9 ns are left as routed; on main's build
  the final database has 14 nets over 300 um beyond their pins. The midpoint walk
  assumes that the router writes a two-pin net's guides in path order; it
  checks that each guide holds the point that the one before led to and
  leaves the net otherwise.
- The sector's stages read the constraints before their parasitics, so
  the reference register of the port budgets is picked on latencies
  without wires; the top's stages read them again on their parasitics
  since 799599c. Read again on the sector's final database they left setup
  unchanged and moved hold by under 0.03 ns (runs/bodrum_route.rst,
  section 13).
- The incremental route after the repair at global routing can stop on
  congestion (GRT-0232), as it did on a top placed on other sector views
  (runs/sector_route.rst, section 10). The repair rounds after routing
  allow their incremental route to end congested since one clock split at
  the north-east corner of SRAM 2 stopped it there, and the detailed route
  that follows settles it; in that corner it can still send a rerouted net
  round a detour (runs/bodrum_route.rst, section 22).
- The clock tree builder can cluster a lone register far from its leaf
  buffer, as it did with `lookup_wide[5]` in the channel between SRAMs 2
  and 3 (400 um). The repair rounds mend such a leaf by splitting it and,
  in the third round, by moving its buffer to its loads; the tree step
  itself does not guard against it (runs/bodrum_route.rst, section 23).
  On the top of c562a4f the second round's split also left the clock net
  above it, `clknet_4_9__leaf_clk_core_regs`, routed 524 um beyond its
  pins with 5 diodes; this was not measured again.
- The top's global placement runs without routability mode since
  f9eeeac. Its congestion estimate saw most tiles over capacity where
  global routing used 15 to 17% of the tracks, and on the 35% partitions
  it cost 1.7 ns of setup; nothing else guards the placement's routability
  before global routing.
- The router can leave a marker at a cell whose pins it reaches only
  across a rail; marker mending routes the marker's nets again without
  moving cells, which cleared the one short of the clean run of 12f6181 in
  176 s and left one on the top of 799599c (runs/bodrum_route.rst, section
  14). The first reroute has no mending of its own: its one marker in the
  clean run was cleared by the antenna stage's routing.
- The frozen sector outline does not route. The flow builds the sector at
  35%, which routed and signs off apart from its die area. At 40% global
  routing overflowed (31, mostly on met3), and 36 to 39% were not tried
  (runs/sector_outline.rst, section 7).
- The clean run of main was not one uninterrupted `make signoff`: it was
  stopped twice before the top was routed and moved forward by `git pull`,
  and make went on from what was still valid (runs/clean_signoff.rst,
  section 12). Its sector's and top's databases are byte-identical to
  those of the work-folder builds beside it. `runs/signoff.csv` holds the
  top figures of the work folder's sign-off, written with `--record`, and
  the clean run's `record` check judged them.
- The `map_bcid` input into the far sectors' half flag meets setup in the
  clean run of 12f6181 after both repair rounds, with the port paths at
  +0.090 ns in flat timing; it missed by 0.268 ns on the earlier views
  (runs/bodrum_route.rst, section 10).
- Clock nets are split after routing only by their sinks' slew at tt. A
  sector clock pin alone on its leaf is left as built in the second round,
  since splitting it hung new wires on the branch above (1.052 ns of slew
  at ss on the top of 12f6181); the first round still splits such nets.
- The kept build of 2a74a26 and the clean runs route the top differently on
  the same scripts, and why was not found. The top built in a work folder
  beside the clean run of 12f6181 came out byte-identical to it.
- Mutant survivors without a test: the image_loaded reset
  (sector #93), `slice_valid` stuck at 1 in sector 3 (top #27) and the
  reset of the map flag copies (top #91). Yosys proofs (`make formal`,
  runs/mutant_proofs.rst) show that none of them changes the aligner's or
  the map input's outputs as their readers take them, under the pairing
  (interface specification, section 2.2) and the reset width and order
  (section 8.1) that the top itself is proved to keep. They also assume
  that `test_mode` changes only with the core out of reset, which the
  specification does not state. The readers' conditions come from the
  RTL of the window evaluator and the compactor and are not proved, and
  the sign-off draw still counts the three as survivors. Two region fill
  bits of sector 1 (top #18, #19) are caught by three directed bunches;
  other fill bits that a redraw may pick have no such bunch.
- Sign-off's antenna check sees each macro only through its LEF copy,
  which states a gate area of 0.06 um2 on every SRAM and sector input and
  no diffusion on any output; a macro pin whose net reaches beyond 60 um
  has a buffer of its own beside it. `make bodrum-antenna-gds` and
  `make sector-antenna-gds`, both part of `make signoff`, judge the whole
  GDS with the macros' metal and gates, by a deck of the project's own
  (`scripts/antenna_gds.drc`). That deck takes poly resistors as devices,
  so a tie cell's output is judged without the supply's diffusion, and
  measures side area as the perimeter of a layer's merged shapes times the
  layer's thickness. On two nets of the routed sector its ratios equalled
  check_antennas' at every layer, but no more nets were compared
  (runs/antenna_gds.rst).
- Flat timing writes an escaped copy of the sector SPEF per session (about
  100 MB each).
- The 50% die figure of the specification came from the floorplan script
  run on a hand-edited copy of the sector LEF, and no make target rebuilds
  it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout and its Python module
(`$PYTHON_EXE`), Magic, Netgen, Python 3.11 with its standard library and
GNU make, with the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and the SRAM macro sky130_sram_1kbyte_1rw1r_8x1024_8).
