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

![Top level placed, commit 3dd0213](runs/bodrum_place_3dd0213.png)

The documents are in [doc/](doc/index.rst): the
[interface specification](doc/interface.rst), the
[specification](doc/specification.rst) with floorplan and clocking, the
[design review](doc/design_review.rst), the [bus plan](doc/bus_plan.rst) and
the [integration notes](doc/integration.rst). Run records are in
[runs/](runs/).

## Targets and results

Each measured figure names the run and the commit that made it. Routed
timing is sign-off's, with extracted parasitics, 5% OCV derates and the
specified uncertainty. Figures that rest on the SRAM's typical-only view
are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one bunch every 2 core cycles | 2.000 cycles per bunch | `signoff run --only lock,design,bench,mutants,coverage` at both levels, 590c1db |
| Latency, second half-map to word 1 | constant, at most 16 cycles | 14, spread 0 over every sector and bunch | same run, 590c1db |
| Footprint | 3 x 3 planned, 2 x 3 to 3 x 4 accepted | 3 x 3 (nearest to 18,000 cells before the single evaluation) | `make sector-footprints`, 3dd0213 |
| Sector cells, synthesized | about 18,000 | 14,282 (3 x 3) after the single evaluation, was 17,284; 11,560 (2 x 4); 8,609 (2 x 3) | `make sector-place`, `make sector-footprints`, f8ce0ad |
| Top cells | about 10,000 | 8,097 synthesized | `make bodrum-synth`, cfbcfef |
| Sector outline | from 50% utilization after scan, fixed at RTL freeze at 520.72 x 440.80 um | 624.68 x 527.84 um from 30% (miss: the frozen outline does not route on met1 to met4; a trial at 35%, 579.14 x 489.76 um, routed) | `make sector-route`, cfbcfef; runs/sector_outline.rst |
| Die | about twice as wide as tall, at most 2,952,000 um2 | 2675.36 x 1258.00 um (2.13 : 1), 3.366 mm2 (miss, follows the sector outline) | `make bodrum-floorplan`, cfbcfef |
| Mutants, top | 85% of 30, 70% of 20 in control | 96.7%, 95% | CI's `signoff run --only lock,design,bench,mutants,coverage`, 0f72c4f |
| Mutants, sector | 85% of 30, 70% of 20 in control | 100%, 95% | `signoff run signoff/sector.toml --record`, 0f72c4f |
| Coverage, lines and branches | 90% | top 100%, 97.8%; sector 100%, 100% | same run, 590c1db |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.145 ns at ss, hold +0.098 ns at ff; no slew or capacitance pin over its limit; 6.56 mW; IR drop 0.007% | `signoff run signoff/sector.toml --record`, cfbcfef |
| Top, routed and extracted | setup and hold met at ss, tt and ff | routed on the committed flow (2a74a26): 0 router markers after route_markers and the ECO; the repair's own figures on extracted parasitics +0.017 ns setup at ss, hold +0.336/+0.103/+0.050 ns at ss/tt/ff; 98 nets over the antenna rule (diodes after routing taken out); sign-off not yet run on this top | `make bodrum-gds`, 2a74a26; runs/bodrum_route.rst sections 9 and 10 |
| Flat timing, both levels extracted | every mode and corner met, sector budgets held | new RTL, top at its global-route estimate: map_in setup budgets and the sector 3 reset met; func ss setup -0.439 ns at 6 input-port endpoints; hold -0.105 ns at tt; map_in hold budget of sectors 0 and 3 missed at ff (estimate). Routed levels before the RTL changes: setup -0.616 ns | `make flat-estimate flat-timing`, e284acd; `make flat-timing`, d9ee83f |
| Sign-off | SIGNOFF PASS at both levels | sector SIGNOFF OPEN (27 checks pass, die area goal open); top not run on the new RTL | `signoff run --record`, cfbcfef |

## Status

RTL freeze stands at e8183bd, and four changes were made after it, each
named by its report: the window evaluator fills each region once (sector
route record, 50% outline), the map valid and half flags are registered
once per sector and each sector has its own reset distribution flop (flat
timing, d9ee83f), and the template read data is registered beside each SRAM
(top sign-off, d00108b). The latency stays 14 cycles. The changed pipeline
was reviewed (findings E1 to E3 in the design review), and the bench,
mutants and coverage pass at both levels on the new RTL, as does the
four-state run (`make four-state`).

The sector is built from the new netlist at 30% utilization and signs off
apart from its die area goal (SIGNOFF OPEN, only `goals` open, cfbcfef).
The outline fixed at RTL freeze was tried five times and does not route on
met1 to met4 (runs/sector_outline.rst). The top's repair after routing is
now an ECO on the routed database: it reads each corner's parasitics,
repairs at ss, tt and ff, splits clock nets over the slew limit and routes
only the nets it changed. The router's earlier refusals (DRT-1010) were
traced to extraction rewriting the routed wires in the same session.

Open: the design is not signed off. The top with the new RTL is routed to
GDS on the committed flow (0 router markers, 98 nets over the antenna rule),
but its sign-off, routed flat timing, scan shift and bus plan have not run on
it. Each miss stands in `signoff/pending` with its figure.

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

- The sector and top flows still repeat code (corner set-up, detailed
  routing, removal of dead drivers) in `flow/sector` and `flow/bodrum`.
- The frozen sector outline does not route; 35% routed in a trial with six
  electrical pins over their limits, and the top was not rebuilt on it.
- The fix of the `hresetn` path (registers beside a port on the port's own
  net, aeefa76) is shown at placement only; the top being routed at this
  commit was placed before it.
- Input-port paths into the per-sector map flag copies of sectors 2 and 3
  are long (flat estimate -0.439 ns at ss), since the copies stand by their
  sectors at the far end of the pairing logic.
- Antenna repair after detailed routing is taken out of the top's flow,
  because its diodes tore up the guarded nets (reroutes from 8,583 and
  10,223 markers); 98 nets break the rule on the routed top until repair at
  global routing covers them.
- The pairing logic of the map input is placed between the map pins and the
  topology strip, because its registers follow their eastern loads; the
  input paths into the far sector flags are long (runs/bodrum_route.rst,
  section 10).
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
