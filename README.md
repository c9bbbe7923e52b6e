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

Each measured figure names the run and the commit that made it. Placed
timing is at ss_100C_1v60 with 5% OCV derates, the specified uncertainty,
scan flops and clock gates, ideal clocks and placement parasitics. Figures
that rest on the SRAM's typical-only view are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one bunch every 2 core cycles | 2.000 cycles per bunch | bench `workload`, `signoff --only design,bench`, 3dd0213 |
| Latency, second half-map to word 1 | constant, at most 16 cycles | 14, spread 0 over every sector and bunch | bench, all runs, 3dd0213 |
| Footprint | 3 x 3 planned, 2 x 3 to 3 x 4 accepted | 3 x 3 (nearest to 18,000 cells) | `make sector-footprints`, 3dd0213 |
| Sector cells, synthesized | about 18,000 | 17,284 (3 x 3); 13,207 (2 x 4); 9,508 (2 x 3) | `make sector-footprints`, 3dd0213 |
| Sector cells, placed | about 18,000 | 18,082 (21,042 instances with 2,960 taps) | `make sector-place`, 3dd0213 |
| Top cells | about 10,000 | 7,979 synthesized, 10,334 placed | `make bodrum-place`, 3dd0213 |
| All cells, placed | about 82,000 | 82,662 | 4 x sector + top, 3dd0213 |
| Sector outline | from 50% utilization after scan | 668.84 x 565.92 um from 30% (miss: 50% gives 520.72 x 440.80 um, which does not route on met1 to met4) | `make sector-route`, 75f34f2 |
| Die | about twice as wide as tall | 2763.68 x 1292.68 um (2.14 : 1), placed, not routed | `make bodrum-place`, de35b42 |
| clk_core 12.5 ns, sector placed | WNS no worse than -0.6 ns | +0.060 ns setup, TNS 0 | `make sector-report`, 3dd0213 |
| clk_core 12.5 ns, top placed | WNS no worse than -0.6 ns | -0.007 ns setup, TNS -0.007 ns (estimate: sector abstract) | `make bodrum-report`, 3dd0213 |
| Mutants, top | 85% of 30, 70% of 20 in control | 93.3%, 100% | `make ci-function` from a clean clone, 593713e |
| Mutants, sector | 85% of 30, 70% of 20 in control | 100%, 85% | `make ci-function` from a clean clone, 593713e |
| Bench run time | ten runs under 40 s together | 31.0 s at the final vectors; 43 s at 593713e under heavy CI load | `signoff --only bench`, afa4e73; `make ci-function`, 593713e |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.133 ns at ss, hold +0.098 ns at ff; no slew or capacitance pin over its limit; 7.27 mW | `signoff run signoff/sector.toml --record`, 4b4be33 |
| Sign-off | SIGNOFF PASS at both levels | sector SIGNOFF PASS (27 checks); top not yet run at the new outline | `signoff run`, 4b4be33 |

## Status

Closed: the interface specification and the review table (R1 to R9 and
D1 to D5), the reference model with the exhaustive shape enumeration, the
full RTL at full size, the self-checking bench (ten runs, all passing),
mutants at both levels, the constraints of both modes at both levels, and
the flow through detailed placement at both levels with the floorplan and
scan-plan checks. Coverage at both levels passes its 90% bars for lines and
branches and runs in CI (`make ci-function` from a clean clone, de35b42).
The sector is routed clean to GDS (0 router markers, 0 antenna nets, DRC and
LVS pass in sign-off). The four-state run (`make four-state`) passes.

Open: the design is not signed off. The sector is routed clean on met1 to
met4 at an outline from 30% utilization (668.84 x 565.92 um): 0 router
markers after 9 passes and 0 antenna nets (commit de35b42). At the specified
50% it did not route in three attempts, so the outline target is a listed
miss. Its sign-off run at 673b84f leaves output setup at -0.083 ns on one
feedthrough, 16 slew and 3 capacitance pins open; no repair after routing is
in the flow yet. The top is placed at the new sector size but not routed
(first global route: 281 overflows). Flat timing has run on global-route
estimates of the earlier outline only, the scan shift simulation has not
been rerun on the routed sector, and the bus plan still describes the
earlier outline. RTL freeze is taken at e8183bd and coverage runs in CI; the
die outline is not yet fixed, since the top is not routed. Each miss stands
in `signoff/pending` with its figure.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model's unit tests and the vector check, `signoff run
--only lock,design,bench,mutants` at both levels, the sector flow through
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

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3.11
with its standard library and GNU make, with the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and the SRAM macro sky130_sram_1kbyte_1rw1r_8x1024_8).
