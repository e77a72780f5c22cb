# Zapateado-ZCE

Zapateado-ZCE is the zone copy engine of a ZNS NVMe SSD controller. It executes NVMe Simple Copy commands and host zone appends into zoned namespaces: it reserves a contiguous destination range for each command in a 256-zone table, reads copy data from the flash back end over four out-of-order credit links, stages every 4 KB block in 16 SRAM banks, and drains finished blocks on two AXI4-Stream ports in write-pointer order, checking each block's CRC-16 guard and rewriting its reference tag. It is one flat ASAP7 block, `zce` (top module `zce_top`), with a 943 ps core clock (constrained at 941.6 ps), about 50,000 cells and 20 SRAM macros.

The interface is specified in [doc/interface.rst](doc/interface.rst), the design in [doc/specification.rst](doc/specification.rst), and integration in [doc/integration.rst](doc/integration.rst).

![Placed design](runs/place.png)

The picture shows the placed design of run 7 (commit 4fbefb4, runs/r06_channels_drc.rst), made by `scripts/place_picture.py`: the 16 staging banks along the north edge, mirrored in pairs around 9.456 um pin channels that also hold cells, the two zone tables and the two extent queue halves in the middle, and standard-cell density in grey.

## Status

The design is not signed off. The full-size RTL (16 staging banks, 20 SRAM macros) passes every run of the top-level testbench, the mutation check and the coverage check under `signoff`. Run 7 (RTL of commit 4fbefb4) was the first routed GDS and the first whole `signoff run` in both modes at the slow, typical and fast corners, which ended SIGNOFF FAIL (runs/r07_route_signoff.rst).

Run 9 is `ZCE_DROUTE_END_ITER=0 make signoff` from a clean checkout of commit 40c9324, which spreads placement to a density of 0.50 with one site of padding per side. It stopped in the repair stage after global route (GRT-0116), which was fixed twice (commits 3aacbea and cd4bc69) and resumed in the same checkout to the GDS. Its first detailed routing iteration took 32.9 minutes and left 50,168 violations against run 7's 51,142, so spreading did not cure the router's M2 end-of-line and short violations (runs/r08_spread_shift_proof.rst). The whole `signoff run` on run 9, in both modes at the slow, typical and fast corners, took 69 minutes at 12 jobs and gave SIGNOFF FAIL, with 20 checks passing. Setup misses by 199.9 ps at SS on a net that fans out to all 16 banks, hold misses at every corner (FF -47.1 ps) and in shift mode, and LVS (2,056 shorts), DRC, the router's checker, electrical and clocks fail. The RTL proof fails on run 9's older synthesis. The scan shift simulation, the floorplan check, the reset X-check, the SLVT share and the hand-off check pass on the same database. Each miss stands in `signoff/pending` with its figure.

Since run 7 the tree stage clocks the shift-mode lite registers together with the core tree (1,264 ps against a core mean of 469 ps before, 457 ps against 477 ps after, on placement parasitics), and synthesis keeps RTL register names, so that the proof of the netlist against the RTL pairs all 23,584 registers (`rtl` and `equiv` pass on run 11's placed database). The repair stage's closing full global route undoes part of its setup repair (-397.2 ps after it in run 9).

RTL freeze is declared at commit 19015b3. That commit gives the register access from `lite_clk` two core cycles, which the run 7 global route called for (-320.6 ps on those paths in one cycle). From now on an RTL change needs a reason from a report, a review finding or a failing test. The frozen RTL gives the outline by the 52% rule: 13,786.8 um2 of standard cells at synthesis (run 8) and 24,598.5 um2 of macros over 0.52 make 73,818 um2, and at 1.6:1 with each side a multiple of 2.16 um the core is 343.44 x 213.84 um (52.3%, 1.606:1) and the die, with 4.32 um margins, 352.08 x 222.48 um, long edge south. The derivation is in the specification (Floorplan).

The design is flat, so there is no timing across a hierarchy to check.

Open items:

| item | state |
|---|---|
| Cell count | 94,568 at synthesis of the frozen RTL (ba1afb7, run 11) against an estimate of about 50,000 (limit 100,000); the routed run 9 holds 123,311 standard cells, about 18,000 of them hold buffers of the tree and repair stages, see runs/r08_spread_shift_proof.rst |
| Detailed route | run 9 stopped after the first iteration by choice (32.9 min at 14 threads, 50,168 violations, mostly M2 end-of-line keep-out and M2 and M3 shorts, as in run 7); no whole route has been run, see runs/r08_spread_shift_proof.rst |
| Setup | run 9 is at -397.2 ps on global-route parasitics after the repair stage, whose closing full global route moves the broadcast nets from the ingress crossbar to the bank hold registers again; before that route the setup repair had reached -101.4 ps. Run 7's sign-off was -226.2 ps at SS |
| Hold | no stage repairs hold at the fast corner: run 7 missed at every corner (FF -44.9 ps, 4,217 endpoints), and a two-corner trial of the repair stage (run 10) did not get past its first report in 80 minutes, so it was stopped and not committed. The shift-mode misses of run 7 (-750.2 ps) came from the late lite registers, which the tree stage now clocks with the core tree |
| Slew and load | 2,010 pins over the slew limit at SS in run 7, which had no repair on routed parasitics; the repair stage repairs them after global route (run 9: 455 slew and 11 load violations, 840 buffers) |
| LVS, DRC | 1,546 shorts and 22 failing DRC rules in run 7, from the unfinished detailed route; run 9's route is as unfinished |
| Hand-off | `make handoff` and its self-test pass on the routed run 9; its views rest on an unfinished route |

## Targets and measured results

Figures from placement have ideal clocks and placement parasitics. Those that rest on the SRAM macros' typical-only views are estimates.

| target | specification | measured | commit and run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) at SS | WNS +4.25 ps, TNS 0 at 941.6 ps after placement with port buffers (estimate) | ba1afb7, run 11, runs/r08_spread_shift_proof.rst |
| Core clock, routed and extracted | 943 ps at SS, setup and hold | setup -199.9 ps at SS (867 endpoints, TNS -61.41 ns) and -42.3 ps at TT, hold -47.1 ps at FF in func mode and -826.7 ps in shift mode, whole sign-off run after one routing iteration (estimates) | 40c9324 with cd4bc69's repair stage, run 9, runs/r08_spread_shift_proof.rst |
| Core clock after the tree | 943 ps at SS, setup and hold | setup -11.4 ps (14 endpoints, TNS -87.1 ps) and hold +5.2 ps after the tree; setup -286.6 ps and hold -20.2 ps on global-route parasitics (estimates) | ba1afb7, run 11, runs/r08_spread_shift_proof.rst |
| Setup / hold uncertainty | 28 ps / 8 ps | in the constraints, plus 50 ps between the clocks | 6f916ce |
| Port budgets | as doc/integration.rst | constraints pass `signoff --early` (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3) | 4fbefb4, early run on the run 7 placement |
| Outline | 1.6:1, long edge south, 52% starting utilization | core 343.44 x 213.84 um (1.606:1), 52.3%, die 352.08 x 222.48 um, from the frozen RTL | 19015b3, run 8 floorplan |
| Bank pin channels | at least 4 um | 9.456 um each, 0.27 um left east of the row | b581aec, run 6, runs/r06_channels_drc.rst |
| Signal layers | M2 to M7, power to M9 | M2 to M7 in global route, 0 overflow, 30% of resources used | 6f916ce, runs/r03_placement.rst |
| SLVT share | at most 25% of cells | 2.21% of the routed run 9 (2,725 of 123,311 standard cells, `scripts/check_slvt.py` on final.def) | 40c9324 and cd4bc69, run 9, runs/r08_spread_shift_proof.rst |
| Static IR drop | within 3% per rail | ir passes in the whole sign-off runs of run 7 and run 9, fed over the 16 M9 pin shapes of each net, at 169.15 mW in run 9 (estimates: the macros' power is the locked figure) | 40c9324, run 9, runs/r08_spread_shift_proof.rst |
| Drain read latency | at most 8 cycles, equal for every bank | 6 cycles from every bank | 6f916ce, bench latency run |
| Drain throughput | 257 cycles per block per port | 257.00 on the workload run, and in every phase of two_links | 6f916ce, bench workload and two_links runs |
| Back-to-back same-zone reservations | consecutive cycles | same_zone run passes | 6f916ce, bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.1% of branches | 6f916ce, signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 | 6f916ce, signoff mutants |
| Cells | about 50,000 (limit 100,000) | 94,568 synthesized and 98,190 placed with 1,264 port buffers (run 11, ba1afb7); 123,311 standard cells in the routed run 9 (40c9324), with about 18,000 hold buffers | runs/r08_spread_shift_proof.rst |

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
| `make final` | clock trees, global route, the repair stage, detailed routing, filler, extraction, power and the GDS into `build/zce/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/zce.toml -j 12`, the floorplan check, the scan shift simulation, the reset X-check, the three figure checks and their self-test, and the hand-off, with one summary of their verdicts; `ZCE_DROUTE_END_ITER=0 make signoff` stops detailed routing after its first iteration |
| `make scan-sim`, `make reset-xcheck` | the scan shift simulation on a database and the four-state reset simulation on the synthesized netlist |
| `make slvt`, `make port-clocks`, `make bank-slack` | the SLVT share of `final.def`, the clock arrivals and skew at the port registers, and the worst setup and hold slack per staging bank on `final.odb` with `final.spef`, reports in `build/zce/reports/` (`FIGURES_OPTIONS=--placement-parasitics` times a development database, and its figures are not sign-off figures) |
| `make figures-self-test` | each of those three checks on its bad input in `tests/cases/`, where it must fail |
| `make handoff` | the hand-off views of `build/zce/final.odb` into `build/zce/handoff/`, checked against the database; `make handoff-selftest` runs the check once on a broken copy |

The stages run at 8 threads and detailed routing at 14, which `ZCE_THREADS` and `ZCE_ROUTE_THREADS` override for runs side by side. A stage repeats exactly only at the same count. `ZCE_DROUTE_END_ITER` ends detailed routing after the given iteration (0 for the first only). A route cannot be continued from `8_route.odb`: tried on run 9's routed database, the router began again at iteration 0 and stopped 12 minutes in with DRT-1231 (a pin without an access point), so that option was removed. `build/` holds every result and is never committed. Every stage depends on `flow/config.tcl`, so a change there rebuilds from synthesis.
