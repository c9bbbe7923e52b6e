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
| Die | about twice as wide as tall | 2763.68 x 1292.68 um (2.14 : 1), 3.573 mm2, routed to GDS (the specified 50% sector outline gives 2467.44 x 1196.12 um, 2.951 mm2, by the same floorplan script) | `make bodrum-gds`, d00108b |
| clk_core 12.5 ns, sector placed | WNS no worse than -0.6 ns | +0.060 ns setup, TNS 0 | `make sector-report`, 3dd0213 |
| clk_core 12.5 ns, top placed | WNS no worse than -0.6 ns | -0.007 ns setup, TNS -0.007 ns (estimate: sector abstract) | `make bodrum-report`, 3dd0213 |
| Mutants, top | 85% of 30, 70% of 20 in control | 93.3%, 100% | `make ci-function` from a clean clone, 593713e |
| Mutants, sector | 85% of 30, 70% of 20 in control | 100%, 85% | `make ci-function` from a clean clone, 593713e |
| Bench run time | ten runs under 40 s together | 31.0 s at the final vectors; 43 s at 593713e under heavy CI load | `signoff --only bench`, afa4e73; `make ci-function`, 593713e |
| Sector, routed and extracted | setup and hold met at ss and ff | setup +0.133 ns at ss, hold +0.098 ns at ff; no slew or capacitance pin over its limit; 7.27 mW; IR drop 0.01% (share 1.0%) | `signoff run signoff/sector.toml --record`, 4b4be33 |
| Top, routed and extracted | setup and hold met at ss, tt and ff | setup -0.165 ns at ss (SRAM read, estimate), hold -0.020 ns at tt; shift-mode hresetn setup -0.071 ns; 7 slew pins over 1 ns; clock slew 204 ps at tt on 10 pins; port skew 0.509 ns; IR drop 0.20% (share 2.0%); 66.6 mW with the sectors and 3 mW per SRAM | `signoff run signoff/bodrum.toml --record`, d00108b |
| Flat timing, both levels extracted | every mode and corner met, sector budgets held | func ss: setup -0.616 ns at 19 endpoints (18 reset-fed registers in sector 3's compactor, one SRAM read), map_in budgets missed in all four sectors (map_in_half up to 8.0 ns against 4.5); ff: hold -0.005 ns at one endpoint; shift ss passes | `make flat-timing`, d9ee83f |
| Sign-off | SIGNOFF PASS at both levels | sector SIGNOFF PASS (27 checks); top SIGNOFF FAIL (26 checks pass; slack, clocks and electrical open with pending rows; coverage not built for lack of memory, passed alone) | `signoff run --record`, sector 4b4be33, top d00108b and cc7de8f; top coverage `signoff run --only coverage`, a11b240 |

## Status

Closed: the interface specification and the review table (R1 to R9 and
D1 to D5), the reference model with the exhaustive shape enumeration, the
full RTL at full size, the self-checking bench (ten runs, all passing),
mutants at both levels, the constraints of both modes at both levels, and
the flow from synthesis to GDS at both levels with the floorplan and
scan-plan checks. Coverage at both levels passes its 90% bars for lines and
branches and runs in CI (`make ci-function` from a clean clone, de35b42).
The four-state run (`make four-state`) passes (34 result words, no control
output unknown after reset; d9ee83f). The top's hand-off views (GDS, LEF,
Liberty and SPEF by corner, netlist, SDC by mode) are built by `make
handoff`, the sector's by `make sector-views`. The sector is signed off:
SIGNOFF PASS at 4b4be33, with 0 router markers, 0 antenna nets, setup
+0.133 ns and hold +0.098 ns. The scan shift simulation passes every chain
of the routed netlists, the sector's four alone and all 20 of the top with
the sector's netlist in place (`make scan-shift` on the sign-off netlists,
d9ee83f).

Open: the design is not signed off. The top is routed to GDS at the die of
2763.68 x 1292.68 um that the 30% sector outline gives (0 router markers, 0
antenna nets, DRC, LVS, IR drop and routing pass in sign-off), but its
sign-off runs at d00108b and cc7de8f leave slack, clocks and electrical
open, and in both the coverage check did not build (the compiler was killed
for lack of memory while other runs went side by side); run alone it
passed. Flat timing on both extracted levels (d9ee83f) fails setup
at 19 endpoints, 18 of them reset-fed registers in sector 3, and the map_in
budgets of all four sectors. The sector outline stays a listed miss: the specified 50% did not
route on met1 to met4. RTL freeze is taken at e8183bd, and the die outline
is declared in the specification, section 7. Each miss stands in
`signoff/pending` with its figure.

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

- The sector and top flows repeat code (corner set-up, detailed routing,
  removal of dead drivers) in `flow/sector` and `flow/bodrum`.
- The top's repair after routing reads the slow corner's own extraction,
  which saw +0.364 ns of setup where sign-off saw -0.165 ns, and it loads
  ss and ff only; its detailed route reroutes the whole top (about 48
  minutes). A second round on the sign-off parasitics stopped on
  global-route congestion.
- The map valid and half broadcast is one register for all four sectors and
  misses the sectors' map_in budget in flat timing; the fix needs an RTL
  change (a register per sector), which has not been made.
- A full top sign-off run with ten checks side by side ran out of memory in
  the coverage build; alone (two at a time) the check passed. `make signoff`
  runs eight side by side, which has not been tried at the top.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also uses
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3.11
with its standard library and GNU make, with the sky130A kit in `$PDK_ROOT`
(sky130_fd_sc_hd and the SRAM macro sky130_sram_1kbyte_1rw1r_8x1024_8).
