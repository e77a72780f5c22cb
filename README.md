# Zapateado-ZCE

Zapateado-ZCE is the zone copy engine of a ZNS NVMe SSD controller. It executes NVMe Simple Copy commands and host zone appends into zoned namespaces: it reserves a contiguous destination range for each command in a 256-zone table, reads copy data from the flash back end over four out-of-order credit links, stages every 4 KB block in 16 SRAM banks, and drains finished blocks on two AXI4-Stream ports in write-pointer order, checking each block's CRC-16 guard and rewriting its reference tag. It is one flat ASAP7 block, `zce` (top module `zce_top`), with a 943 ps core clock (constrained at 941.6 ps), about 50,000 cells and 20 SRAM macros.

The interface is specified in [doc/interface.rst](doc/interface.rst), the design in [doc/specification.rst](doc/specification.rst), and integration in [doc/integration.rst](doc/integration.rst).

![Placed design](runs/place.png)

The picture shows the placed design of runs/r03_placement.rst, made by `scripts/place_picture.py`: the 16 staging banks along the north edge in pairs around their pin channels, the two zone tables and the two extent queue halves in the middle, and standard-cell density in grey.

## Status

The design is not signed off. The full-size RTL (16 staging banks, 20 SRAM macros) passes every run of the top-level testbench, the mutation check and the coverage check under `signoff`, and the flow takes it through placement at 941.6 ps with 0.27 ps of negative slack at the slow corner. The clock tree stage leaves setup at -58.1 ps and 584 hold endpoints, and global routing, with no overflow, shows setup at -492.7 ps on long nets between the bank scheduler, the ingress crossbar and the bank row (runs/r05_clock_tree_route.rst). A whole `signoff run` has not been completed, so extracted timing, IR drop, DRC and LVS are not measured.

RTL freeze is not declared. The setup misses on the bank write path after global routing may call for a change in the RTL, which the routed and extracted timing must decide first.

The design is flat, so there is no timing across a hierarchy to check.

Open items:

| item | state |
|---|---|
| Cell count | 94,393 at synthesis against an estimate of about 50,000 (limit 100,000), see runs/r01_synthesis.rst |
| Hold after the tree | 584 endpoints fail after one repair call; a second call in a separate session closed them, see runs/r05_clock_tree_route.rst |
| Setup after global route | -492.7 ps, 890 endpoints, on the bank write path; the placer fills the empty pocket east of the bank row with bank registers up to 275 um from their banks; a floorplan that spreads the row's spare 44 um over the pin channels passes the floorplan check and `signoff --early` but does not yet legalize (runs/r05_clock_tree_route.rst) |
| Detailed route, GDS, whole sign-off | detailed routing of the run 5 database was stopped in its first iteration (55,253 violations at 80%, 48 minutes); no routed GDS and no whole `signoff run` exist yet |
| Own scripts | SLVT share, port register arrivals and per-bank slack are written and fail on their bad inputs, but have not run on a routed, extracted design |
| Hand-off | `make handoff` is written and was tried on the clock tree database only |

## Targets and measured results

Figures from placement have ideal clocks and placement parasitics. Those that rest on the SRAM macros' typical-only views are estimates.

| target | specification | measured | commit and run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) at SS | WNS -0.27 ps, TNS -0.27 ps at 941.6 ps after placement (estimate) | 6f916ce, runs/r03_placement.rst |
| Core clock after the tree | 943 ps at SS, setup and hold | setup -58.1 ps and hold -62.4 ps (584 endpoints) after the tree, setup -492.7 ps and hold -76.0 ps on global route parasitics (estimates) | 21bada1, runs/r05_clock_tree_route.rst |
| Setup / hold uncertainty | 28 ps / 8 ps | in the constraints, plus 50 ps between the clocks | 6f916ce |
| Port budgets | as doc/integration.rst | constraints pass `signoff --early` (sdc, constrained, exceptions) | 93d0bae, early run on the power-grid database |
| Outline | 1.6:1, long edge south, 52% starting utilization | core 343.44 x 213.84 um (1.606:1), 52.3% | 6f916ce, runs/r03_placement.rst |
| Signal layers | M2 to M7, power to M9 | M2 to M7 in global route, 0 overflow, 30% of resources used | 6f916ce, runs/r03_placement.rst |
| SLVT share | at most 25% of cells | 0.2% after placement, 1.17% after the clock tree (`scripts/check_slvt.py` on the tree database of runs/r04_clock_tree.rst) | 6f916ce, runs/r03_placement.rst; a1217a5 |
| Static IR drop | within 3% per rail | not measured | |
| Drain read latency | at most 8 cycles, equal for every bank | 6 cycles from every bank | 6f916ce, bench latency run |
| Drain throughput | 257 cycles per block per port | 257.00 on the workload run, and in every phase of two_links | 6f916ce, bench workload and two_links runs |
| Back-to-back same-zone reservations | consecutive cycles | same_zone run passes | 6f916ce, bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.1% of branches | 6f916ce, signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 | 6f916ce, signoff mutants |
| Cells | about 50,000 (limit 100,000) | 94,393 synthesized, 96,331 placed | 6f916ce, runs/r03_placement.rst |

## Tools

The project needs the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS signs the design off), and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement and global route, `scripts/check_floorplan.py`, the scan shift simulation and the reset X-check (each also once on a bad input), and `signoff run --early` on the placed database; it takes about 80 minutes, most of it in placement |
| `make model-test` | the reference model's unit tests |
| `make bench` | every run of the top-level testbench in Verilator |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `make place` | synthesis, floorplan, scan flop swap, power grid, placement and global route into `build/zce/` |
| `make final` | clock trees, global and detailed routing, filler, extraction, power and the GDS into `build/zce/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/zce.toml`, the floorplan check, the scan shift simulation, the reset X-check, the three figure checks and their self-test, and the hand-off, with one summary of their verdicts |
| `make scan-sim`, `make reset-xcheck` | the scan shift simulation on a database and the four-state reset simulation on the synthesized netlist |
| `make slvt`, `make port-clocks`, `make bank-slack` | the SLVT share of `final.def`, the clock arrivals and skew at the port registers, and the worst setup and hold slack per staging bank on `final.odb` with `final.spef`, reports in `build/zce/reports/` (`FIGURES_OPTIONS=--placement-parasitics` times a development database, and its figures are not sign-off figures) |
| `make figures-self-test` | each of those three checks on its bad input in `tests/cases/`, where it must fail |
| `make handoff` | the hand-off views of `build/zce/final.odb` into `build/zce/handoff/`, checked against the database; `make handoff-selftest` runs the check once on a broken copy |

`build/` holds every result and is never committed.
