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

![Top level routed, clean-checkout build of commit 6f85a05](runs/bodrum_routed_6f85a05.png)

The documents are in [doc/](doc/index.rst): the
[interface specification](doc/interface.rst), the
[specification](doc/specification.rst) with floorplan and clocking, the
[design review](doc/design_review.rst), the [bus plan](doc/bus_plan.rst),
the [partition budgets](doc/budgets.rst) and the
[integration notes](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

Each measured figure names the run and the commit that made it. "Clean run"
is `make signoff` on a fresh clone of commit 6f85a05 with an empty build
folder (runs/clean_signoff.rst), the build of release 1.0. Routed timing is
sign-off's, with extracted parasitics, 5% OCV derates and the specified
uncertainty. Figures that rest on the SRAM's typical-only view are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one bunch every 2 core cycles | 2.000 cycles per bunch | top sign-off, clean run of 6f85a05 |
| Latency, second half-map to word 1 | constant, at most 16 cycles | 14, spread 0 over every sector and bunch | same run |
| Footprint | 3 x 3 planned, 2 x 3 to 3 x 4 accepted | 3 x 3 (nearest to 18,000 cells before the single evaluation) | `make sector-footprints`, 3dd0213 |
| Sector cells, synthesized | about 18,000 | 14,282 (3 x 3) after the single evaluation, was 17,284 | sector sign-off, clean run of 6f85a05 |
| Top cells | about 10,000 | 8,089 synthesized; 13,773 placed with buffers, tree and repair, 14,915 taps | top sign-off and `make bodrum-routed-report`, clean run of 6f85a05 |
| Sector outline | fixed at RTL freeze at 520.72 x 440.80 um | 624.68 x 527.84 um from 30% (miss: the frozen outline does not route on met1 to met4; a trial at 35% routed) | `make sector-route`, cfbcfef; runs/sector_outline.rst |
| Die | about twice as wide as tall, at most 2,952,000 um2 | 2675.36 x 1258.00 um (2.13 : 1), 3,365,603 um2 (miss, follows the sector outline) | top sign-off, clean run of 6f85a05 |
| Mutants, top | 85% of 30, 70% of 20 in control | 96.7%, 95% | top sign-off, clean run of 6f85a05 |
| Mutants, sector | 85% of 30, 70% of 20 in control | 100%, 95% | sector sign-off, clean run of 6f85a05 |
| Coverage, lines and branches | 90% | top 100%, 99.28%; sector 100%, 100% | sign-off of both levels, clean run of 6f85a05 |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.145 ns at ss, hold +0.098 ns; 6.56 mW; IR drop 0.007% | sector sign-off, clean run of 6f85a05 (same figures as the sector of cfbcfef) |
| Top, routed and extracted | setup and hold met at ss, tt and ff | hold met at every corner (+0.082 ns at ff); setup -0.268 ns at ss on the `map_bcid` input into the far sectors' half flag (4 endpoints), met elsewhere; 0 antenna nets; port skew 0.457 ns at ss (within 0.5); 15 pins over the 1 ns slew limit at ss (worst 1.141 ns); 64.14 mW; IR drop 0.215% (VDD), 0.181% (VSS) | top sign-off, clean run of 6f85a05 |
| Flat timing, both levels extracted | every mode and corner met, sector budgets held | func and shift at ss, tt and ff met inside the design (setup +0.276 ns, hold +0.055 ns worst); every setup budget held in all four contexts; map_in hold budget (0.1 ns) missed in sectors 0 and 3 at ff (0.035, 0.082 ns), paths met; the top's `map_bcid` input -0.371 ns at ss | `make flat-check` on the clean run of 6f85a05; runs/clean_signoff.rst |
| Scan shift, both routed netlists | every chain shifts | 20 chains of the top with the sector netlist, 4 of the sector: 0 mismatches | `make scan-shift` on the sign-off netlists, clean run of 6f85a05 |
| Four-state | no X or Z on control outputs after reset | pass | `make four-state`, clean run of 6f85a05 |
| Sign-off | SIGNOFF PASS at both levels | not signed off: sector SIGNOFF OPEN (only the die area goal); top SIGNOFF FAIL in the clean run on a stale pending row (port skew now passes) and one recorded figure; with the corrected list SIGNOFF OPEN (26 passed; open slack, electrical, levels, goals); `--release` FAIL at both levels | clean run of 6f85a05 |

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

The sector is built from the new netlist at 30% utilization and signs off
apart from its die area goal (SIGNOFF OPEN, only `goals` open). The outline
fixed at RTL freeze was tried five times and does not route on met1 to met4
(runs/sector_outline.rst).

The top's stages after detailed routing are scripted ECOs on the routed
database: mending of the router's markers, a first round of repair on each
corner's extracted parasitics, antenna diodes with every other cell locked,
a buffer at each input port that reached logic directly, a second round of
repair on parasitics extracted from the first round's result, and antenna
diodes again. Each was added for a failure that the top's sign-off showed
(runs/bodrum_route.rst, section 11). What the top still misses, each listed
in `signoff/pending` with its figure: setup on one input path, slew on 15
pins, and the die area, which follows the sector outline.

## Release 1.0

Release 1.0 is the design that `make signoff` built from a clean checkout
of commit 6f85a05 (runs/clean_signoff.rst). It is not signed off. The
sector's verdict is SIGNOFF OPEN, with only its die area goal open, and
`signoff run --release` on it gives SIGNOFF FAIL on that goal alone. The
top's verdict in that run was SIGNOFF FAIL, on a pending row under which
nothing failed any more (port skew, which now passes) and on one figure
that moved from the record (`excepted_endpoints`, 1,024 against 1,022).
With the pending list corrected, the top signed off on the same build gives
SIGNOFF OPEN (26 checks passed; open: slack, electrical, levels, goals),
and `signoff run --release` gives SIGNOFF FAIL on those four (27 passed).

Every item still open, with its figure and cause:

| Item | Figure | Cause |
|---|---|---|
| Setup at ss, `map_bcid` into `u_map_input.slice_half[2]` | -0.268 ns, 4 endpoints (flat timing -0.371 ns) | the pairing logic is placed east of the map pins after its registers' eastern loads; five floorplan and RTL trials on record (runs/bodrum_route.rst, section 10) |
| Slew at ss | 15 pins over 1 ns, worst 1.141 ns | 13 leaf buffer inputs on two branch nets whose drivers stand up to 1.2 mm away, and two repeater inputs that the second repair round reads before its own reroute (runs/bodrum_route.rst, section 12) |
| Die area, both levels | sector 329,731 um2 against 230,000; top 3,365,603 um2 against 2,952,000 | the frozen sector outline does not route on met1 to met4 (runs/sector_outline.rst) |
| map_in hold budget at ff, flat timing | 0.035 ns (sector 0) and 0.082 ns (sector 3) against 0.1 ns | the near sectors' flag registers stand beside the pins and the paths meet hold; a budget of 0.0 ns was tried: the sector signed off on it alone, but the top built on that sector stopped in global routing on congestion, and the change was taken back (runs/sector_route.rst, section 10) |

The commits after 6f85a05 change the flow's code, the pending list and the
`make signoff` target. The code changes were checked against the clean run
by rebuilding the changed stages: every sector database, view and netlist,
the top's databases through global routing, and the top's marker mending,
both repair rounds, port buffers and second antenna stage came out
byte-identical (runs/clean_signoff.rst, section 4). Later commits change
the design's build, each judged at an early stage and none yet signed off
in a full run:

- ac27871: leaf buffers of the register tree hung on their nearest branch
  driver (branch-net slew 0.691 ns at most after routing, against 1.022;
  runs/bodrum_route.rst, section 12).
- 799599c: the top's stages read the constraints again once their
  parasitics are in, so that the port budgets count from the register
  that sign-off picks. Before it the flow timed the `map_bcid` path at
  0.000 ns where sign-off read -0.268 ns (section 13).
- ac7d91f: marker mending routes the marker's nets again without moving
  cells (section 14).
- 2861634: the global routing stage repairs, routes the whole top again,
  then puts in the jumpers; the old order let a net detour by 1.3 mm in
  the map strip after the repair (section 15). With these changes the top
  routed to 0 markers and read setup +0.006 ns at ss and hold +0.051 ns at
  ff after the first repair round, timed as sign-off times it (section 16);
  its later stages and sign-off have not run.

- 0ebc5a6: the sector's timing views are written with the sector's
  extracted parasitics read back. Until then they were written from a
  timer without the sector's wires (`extract_parasitics` does not
  annotate the timer), so every top, release 1.0's included, was timed
  at the sector pins by views whose clock-to-output was up to 1.0 ns
  short at ss; the top's sign-off does not compare a block's Liberty with
  its layout, and flat timing, which reads both levels' SPEF, was not
  affected (runs/bodrum_route.rst, section 17).

A second clean run, on 799599c, was stopped after the top's first repair
round (runs/clean_signoff.rst, section 6); the next clean run will be the
first full sign-off of these changes.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's unit tests and the vector check, `signoff run
--only lock,design,bench,mutants,coverage` at both levels, the sector flow through
global placement with its gates, `signoff run --early` on the sector's and
the top's placed databases, and the floorplan checks of both levels.

Other targets:

| Target | Result |
|---|---|
| `make sector-place`, `make bodrum-place` | each level through detailed placement, a database after each stage in `build/` |
| `make sector-route`, `make bodrum-gds` | routed databases and GDS |
| `make sector-views`, `make handoff` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command at each level, the four-state run, flat timing and the scan shift simulation |
| `make bench`, `make model-test`, `make vectors` | bench runs, model tests, regenerated vectors |
| `make four-state`, `make scan-shift`, `make flat-timing`, `make bus-plan` | the project's own checks |

`make handoff` writes the views for chip integration, each Liberty view and
SPEF in a session of its own corner: `build/bodrum/handoff/` holds
`bodrum.gds`, `bodrum.lef`, `bodrum.v`, `bodrum_func.sdc`,
`bodrum_shift.sdc` and `bodrum_CORNER.lib` and `.spef` for ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95; `build/sector/handoff/` holds the same for
`sector`. On the clean-checkout build of 6f85a05 it wrote the views of both
levels in 46 s; from an empty build folder it first builds both levels. The integration notes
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

## Known weaknesses

- The sector and top flows still repeat some code (detailed routing and
  global routing set-up, which differ in their options by level). Corner
  set-up, the setup and hold repair on placement estimates and the removal
  of dead drivers are shared in `flow/common`, and marker mending and
  legalization of new cells among locked ones in `flow/bodrum/eco.tcl`.
- The sector's stages read the constraints before their parasitics, so
  the reference register of the port budgets is picked on latencies
  without wires; the top's stages read them again on their parasitics
  since 799599c. Read again on the sector's final database they left setup
  unchanged and moved hold by under 0.03 ns (runs/bodrum_route.rst,
  section 13).
- The repair at global routing can leave a net with a long detour where
  the map strip by the west edge is full (runs/bodrum_route.rst, section
  15); the stage now routes the whole top again after the repair, but its
  incremental route can still stop on congestion (GRT-0232), as it did on a
  top placed on other sector views (runs/sector_route.rst, section 10).
- The router's last marker can stand at a cell whose pins it reaches only
  across a rail; marker mending now routes the marker's nets again without
  moving cells, which left one short on the top of 799599c
  (runs/bodrum_route.rst, section 14).
- The frozen sector outline does not route; 35% routed in a trial with six
  electrical pins over their limits, and the top was not rebuilt on it.
- The pairing logic of the map input is placed between the map pins and the
  topology strip, because its registers follow their eastern loads; the
  `map_bcid` input into the far sectors' half flag misses setup by 0.268 ns
  in the clean run (runs/bodrum_route.rst, section 10).
- The tree builder hangs leaf buffers on branch drivers up to 1.2 mm away;
  13 leaf buffer inputs end over the 1 ns slew limit at ss in the clean run.
  Clock nets are split after routing only by their sinks' slew at tt.
- The second repair round splits the loads of nets over their limits as it
  reads them before its own reroute; two repeater inputs end over the 1 ns
  slew limit at ss.
- The port skew of clk_core passes in the clean run with 0.043 ns to spare
  (0.457 ns at ss against 0.5), and the kept build of 4d6c53c missed it by
  0.024 ns; the tree is not balanced for port registers.
- The kept build of 2a74a26 and the clean runs route the top differently on
  the same scripts (0 markers in 2,527 s and 2,750 s against one short
  after 36 passes), and why was not found. The clean run of 6f85a05
  repeated the sector of cfbcfef exactly.
- `make signoff` in the clean run stopped after the top's FAIL verdict, and
  its own checks were run by hand on that build; the target now runs them
  after any verdict, which has not yet been seen in a full run.
- Byte-identical rebuilds stand in for a clean run of the refactoring
  commits after 6f85a05; the changes to the build listed under Release 1.0
  have been judged only up to global routing or the first repair round.
- Neither level is signed off on the current commit: the last full
  sign-off is the clean run of 6f85a05.
- Mutant survivors without a test: the image_loaded reset
  (sector #93, visible only with a one-edge reset, which the contract
  excludes), `slice_valid` stuck at 1 in sector 3 and the reset of the map
  flag copies (top #27, #91, no port-visible effect found). Two region fill bits
  of sector 1 (top #18, #19) are caught by three directed bunches; other
  fill bits that a redraw may pick have no such bunch.
- Flat timing writes an escaped copy of the sector SPEF per session (about
  100 MB each).
- The 50% die figure of the specification came from the floorplan script
  run on a hand-edited copy of the sector LEF, and no make target rebuilds
  it.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3.11
with its standard library and GNU make, with the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and the SRAM macro sky130_sram_1kbyte_1rw1r_8x1024_8).
