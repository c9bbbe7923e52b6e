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

![Top level routed, built at commit 4d6c53c](runs/bodrum_routed_4d6c53c.png)

The documents are in [doc/](doc/index.rst): the
[interface specification](doc/interface.rst), the
[specification](doc/specification.rst) with floorplan and clocking, the
[design review](doc/design_review.rst), the [bus plan](doc/bus_plan.rst),
the [partition budgets](doc/budgets.rst) and the
[integration notes](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

Each measured figure names the run and the commit that made it. Routed
timing is sign-off's, with extracted parasitics, 5% OCV derates and the
specified uncertainty. Figures that rest on the SRAM's typical-only view
are estimates. "Top built at 4d6c53c" means the top's flow of that commit
on the routed top of 2a74a26, with the stages after routing redone
(runs/bodrum_route.rst, section 11).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one bunch every 2 core cycles | 2.000 cycles per bunch | `signoff run signoff/bodrum.toml --record`, top built at 4d6c53c |
| Latency, second half-map to word 1 | constant, at most 16 cycles | 14, spread 0 over every sector and bunch | same run |
| Footprint | 3 x 3 planned, 2 x 3 to 3 x 4 accepted | 3 x 3 (nearest to 18,000 cells before the single evaluation) | `make sector-footprints`, 3dd0213 |
| Sector cells, synthesized | about 18,000 | 14,282 (3 x 3) after the single evaluation, was 17,284 | `signoff run signoff/sector.toml --record`, 0f72c4f |
| Top cells | about 10,000 | 8,089 synthesized; 13,764 placed with buffers, tree and repair, 14,915 taps | top sign-off and `make bodrum-routed-report`, 4d6c53c |
| Sector outline | fixed at RTL freeze at 520.72 x 440.80 um | 624.68 x 527.84 um from 30% (miss: the frozen outline does not route on met1 to met4; a trial at 35% routed) | `make sector-route`, cfbcfef; runs/sector_outline.rst |
| Die | about twice as wide as tall, at most 2,952,000 um2 | 2675.36 x 1258.00 um (2.13 : 1), 3,365,603 um2 (miss, follows the sector outline) | top sign-off, 4d6c53c |
| Mutants, top | 85% of 30, 70% of 20 in control | 96.7%, 95% | `signoff run signoff/bodrum.toml --record`, 4d6c53c |
| Mutants, sector | 85% of 30, 70% of 20 in control | 100%, 95% | `signoff run signoff/sector.toml --record`, 0f72c4f |
| Coverage, lines and branches | 90% | top 100%, 99.28%; sector 100%, 100% | CI, 0f72c4f |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.145 ns at ss, hold +0.098 ns; 6.56 mW; IR drop 0.007% | `signoff run signoff/sector.toml --record`, 0f72c4f (sector built at cfbcfef) |
| Top, routed and extracted | setup and hold met at ss, tt and ff | hold met at every corner; setup -0.247 ns at ss on the `map_bcid` input into the far sectors' half flag (4 endpoints), met elsewhere; 0 antenna nets; 12 pins over the 1 ns slew limit at ss (worst 1.111 ns); 14 of 457 port registers over 0.5 ns of skew (worst 0.524 ns); 64.04 mW; IR drop 0.207% (VDD), 0.181% (VSS) | `signoff run signoff/bodrum.toml --record`, top built at 4d6c53c |
| Flat timing, both levels extracted | every mode and corner met, sector budgets held | func and shift at ss, tt and ff met inside the design (setup +0.276 ns, hold +0.063 ns worst); every setup budget held in all four contexts; map_in hold budget (0.1 ns) missed in sectors 0 and 3 at ff (0.027, 0.061 ns), paths met | `make flat-timing`, top built at 4d6c53c; runs/flat_timing.rst section 6 |
| Scan shift, both routed netlists | every chain shifts | 20 chains of the top with the sector netlist, 4 of the sector: 0 mismatches | `make scan-shift` on the sign-off netlists, 4d6c53c |
| Four-state | no X or Z on control outputs after reset | pass | `make four-state`, 4d6c53c |
| Sign-off | SIGNOFF PASS at both levels | not signed off: sector SIGNOFF OPEN (only the die area goal); top SIGNOFF OPEN (25 checks pass; slack, clocks, electrical, levels and goals open, each listed) | `signoff run --record`, 0f72c4f and 4d6c53c |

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
in `signoff/pending` with its figure: setup on one input path, slew on 12
pins, port skew on 14 registers, and the die area, which follows the
sector outline.

Release 1.0 is not declared. `signoff run signoff/sector.toml --release`
on the sector of cfbcfef gave SIGNOFF FAIL with 28 checks passed and only
`goals` failed (the open die area goal), and the top has open items, so it
was not run there. `make signoff` from a clean checkout was started at
commit a417a83: it built the sector and signed it off (SIGNOFF OPEN), routed
the top to 0 router markers in 2,750 s, and was then stopped during the
top's first repair round, after 1 hour 59 minutes, by a `pkill` meant for
another run. No clean-checkout run has completed on the current flow.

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
`sector`. On the kept build of 4d6c53c it wrote the top's views in 39 s;
from a clean checkout it first builds both levels. The integration notes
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

- The sector and top flows still repeat some code (detailed routing,
  removal of dead drivers, global routing set-up); `duplicates` lists it.
  Corner set-up and the setup and hold repair on placement estimates are
  shared in `flow/common`.
- The frozen sector outline does not route; 35% routed in a trial with six
  electrical pins over their limits, and the top was not rebuilt on it.
- The pairing logic of the map input is placed between the map pins and the
  topology strip, because its registers follow their eastern loads; the
  `map_bcid` input into the far sectors' half flag misses setup by 0.247 ns
  (runs/bodrum_route.rst, section 10).
- The top's clock tree is not balanced for its port registers (14 over
  0.5 ns of skew at ss), and clock nets are split after routing only by
  their sinks' slew at tt, so leaf buffer inputs reach 1.04 ns at ss.
- The second repair round splits the loads of nets over their limits as it
  reads them before its own reroute; 12 pins end over the 1 ns slew limit
  at ss.
- The stages after routing were redone on the routed top of 2a74a26 with
  the stamps of `route_markers.tcl`, `route_repair.tcl`, `route_eco.tcl`,
  `route.tcl` and `route_antenna.tcl` marked current by hand where a change
  left the behaviour of the stages already run unchanged (comments, new
  settings whose defaults are the old behaviour). A clean checkout reruns
  them all; no clean-checkout run has completed on the current flow.
- A clean-checkout run of a417a83 routed the top to 0 markers in 2,750 s,
  where the kept build of 2a74a26, on the same scripts, left one short after
  36 passes (5,516 s); the two routes are not identical, and why was not
  found.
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
