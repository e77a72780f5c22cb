# Zapateado-ZCE

Zapateado-ZCE is the zone copy engine of a ZNS NVMe SSD controller. It executes NVMe Simple Copy commands and host zone appends into zoned namespaces: it reserves a contiguous destination range for each command in a 256-zone table, reads copy data from the flash back end over four out-of-order credit links, stages every 4 KB block in 16 SRAM banks, and drains finished blocks on two AXI4-Stream ports in write-pointer order, checking each block's CRC-16 guard and rewriting its reference tag. It is one flat ASAP7 block, `zce` (top module `zce_top`), with a 943 ps core clock (constrained at 941.6 ps), about 50,000 cells and 20 SRAM macros.

The interface is specified in [doc/interface.rst](doc/interface.rst), the design in [doc/specification.rst](doc/specification.rst), and integration in [doc/integration.rst](doc/integration.rst).

![Placed design](runs/place.png)

The picture shows the placed design of run 7 (commit 4fbefb4, runs/r06_channels_drc.rst), made by `scripts/place_picture.py`: the 16 staging banks along the north edge, mirrored in pairs around 9.456 um pin channels that also hold cells, the two zone tables and the two extent queue halves in the middle, and standard-cell density in grey.

## Status

The design is not signed off. The full-size RTL (16 staging banks, 20 SRAM macros) passes every run of the top-level testbench, the mutation check and the coverage check under `signoff`. Run 7 (RTL of commit 4fbefb4) was the first routed GDS and the first whole `signoff run` in both modes at the slow, typical and fast corners, which ended SIGNOFF FAIL (runs/r07_route_signoff.rst).

Run 13 is `ZCE_DROUTE_END_ITER=0 make signoff` from a clean checkout of commit 0ea03e9, beside the locked files. It ran through in one go in 3 hours 46 minutes, to the GDS (`runs/final_run13.png`), the whole `signoff run` in both modes at the slow, typical and fast corners, and the project's scripts, with one summary (runs/r09_clean_signoff_scan_order.rst). Detailed routing stopped after its first iteration by that setting (25.6 minutes, 49,793 router violations). The sign-off gave SIGNOFF FAIL with 22 checks passing: setup misses by 124.3 ps at SS (677 endpoints), hold by 26.3, 38.9 and 44.6 ps at SS, TT and FF, 299 pins break the slew limit, 22 clock pins the clock slew limit at TT, and the record's figures moved; routing, DRC (21 rule groups) and LVS (1,676 shorts) are open from the unfinished route. The floorplan check, the scan shift simulation, the reset X-check, the SLVT share, the port clocks and the hand-off pass on the same database; bank slack fails. Each miss stands in `signoff/pending` with its figure.

Since run 13, placement stitches the scan chains by clock group and the tree stage buffers each bank SRAM's clock pin in its channel (commit c82f077). On run 14, taken to the tree only, the tree's hold buffers fell from 13,499 to 3,491 and the fast-corner hold misses from 5,035 endpoints to 1,306 (placement parasitics, estimates); no routed run rests on that commit yet.

Since run 7 the tree stage clocks the shift-mode lite registers together with the core tree (1,264 ps against a core mean of 469 ps before, 457 ps against 477 ps after, on placement parasitics), and synthesis keeps RTL register names, so that the proof of the netlist against the RTL pairs all 23,584 registers (`rtl` and `equiv` pass in run 13's sign-off). The repair stage's closing full global route undoes its setup repair (run 13: -1.0 ps after setup repair, -167.9 ps after that route).

RTL freeze is declared at commit 19015b3. That commit gives the register access from `lite_clk` two core cycles, which the run 7 global route called for (-320.6 ps on those paths in one cycle). From now on an RTL change needs a reason from a report, a review finding or a failing test. The frozen RTL gives the outline by the 52% rule: 13,786.8 um2 of standard cells at synthesis (run 8) and 24,598.5 um2 of macros over 0.52 make 73,818 um2, and at 1.6:1 with each side a multiple of 2.16 um the core is 343.44 x 213.84 um (52.3%, 1.606:1) and the die, with 4.32 um margins, 352.08 x 222.48 um, long edge south. The derivation is in the specification (Floorplan).

The design is flat, so there is no timing across a hierarchy to check.

Open items:

| item | state |
|---|---|
| Cell count | 94,548 at synthesis in run 13 (0ea03e9) against an estimate of about 50,000 (limit 100,000); run 13's tree stage added 13,499 hold buffers, most of them on scan links between clock subtrees, which the scan order of c82f077 cut to 3,491 on run 14 (runs/r09_clean_signoff_scan_order.rst) |
| Detailed route | run 13 stopped after the first iteration by choice (25.6 min at 14 threads, 49,793 violations, mostly M2 end-of-line keep-out and M2 and M3 shorts spread evenly, plus lines at the M7 strap via stacks); no whole route has been run, and a route cannot be continued from `8_route.odb` |
| Setup | run 13 signs off at -124.3 ps at SS; its repair stage reached -1.0 ps before the closing full global route moved long nets again (-167.9 ps); weighting critical nets in that route gave -205.6 and -172.4 ps in two trials, not committed |
| Hold | no stage repairs hold at the fast corner: run 13 misses at SS, TT and FF (-44.6 ps, 3,895 endpoints), mostly bank hold registers into scan inputs; run 14's scan order and SRAM clock buffers cut the FF misses at the tree from 5,035 to 1,306 (placement parasitics); the shift-mode misses of runs 7 and 9 are gone |
| Slew and load | 299 pins over the slew limit at SS in run 13 (worst 3.41 ns), after repair on global-route parasitics and one routing iteration; no capacitance misses |
| LVS, DRC | 1,676 shorts and 21 failing DRC rule groups in run 13, from the unfinished detailed route |
| Hand-off | `make handoff` and its self-test pass on the routed run 13; its views rest on an unfinished route |

## Targets and measured results

Figures from placement have ideal clocks and placement parasitics. Those that rest on the SRAM macros' typical-only views are estimates.

| target | specification | measured | commit and run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) at SS | WNS +4.25 ps, TNS 0 at 941.6 ps after placement with port buffers (estimate) | ba1afb7, run 11, runs/r08_spread_shift_proof.rst |
| Core clock, routed and extracted | 943 ps at SS, setup and hold | setup -124.3 ps at SS (677 endpoints, TNS -27.18 ns), hold -26.3 / -38.9 / -44.6 ps at SS / TT / FF in both modes, whole sign-off run after one routing iteration (estimates) | 0ea03e9, run 13, runs/r09_clean_signoff_scan_order.rst |
| Core clock after the tree | 943 ps at SS, setup and hold | setup +1.1 ps and hold +4.5 ps after the tree, with 3,491 hold buffers (estimates); run 13 (0ea03e9): -11.5 ps after the tree and -189.7 ps on global-route parasitics | c82f077, run 14, runs/r09_clean_signoff_scan_order.rst |
| Setup / hold uncertainty | 28 ps / 8 ps | in the constraints, plus 50 ps between the clocks | 6f916ce |
| Port budgets | as doc/integration.rst | constraints pass `signoff --early` (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3) | 4fbefb4, early run on the run 7 placement |
| Outline | 1.6:1, long edge south, 52% starting utilization | core 343.44 x 213.84 um (1.606:1), 52.3%, die 352.08 x 222.48 um, from the frozen RTL | 19015b3, run 8 floorplan |
| Bank pin channels | at least 4 um | 9.456 um each, 0.27 um left east of the row | b581aec, run 6, runs/r06_channels_drc.rst |
| Signal layers | M2 to M7, power to M9 | M2 to M7 in global route, 0 overflow, 30% of resources used | 6f916ce, runs/r03_placement.rst |
| SLVT share | at most 25% of cells | 1.26% of the routed run 13 (1,485 of 118,175 standard cells, `scripts/check_slvt.py` on final.def) | 0ea03e9, run 13, runs/r09_clean_signoff_scan_order.rst |
| Static IR drop | within 3% per rail | ir passes in the whole sign-off runs of runs 7, 9 and 13, fed over the 16 M9 pin shapes of each net, at 168.06 mW in run 13 (estimates: the macros' power is the locked figure) | 0ea03e9, run 13, runs/r09_clean_signoff_scan_order.rst |
| Drain read latency | at most 8 cycles, equal for every bank | 6 cycles from every bank | 6f916ce, bench latency run |
| Drain throughput | 257 cycles per block per port | 257.00 on the workload run, and in every phase of two_links | 6f916ce, bench workload and two_links runs |
| Back-to-back same-zone reservations | consecutive cycles | same_zone run passes | 6f916ce, bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.1% of branches | 6f916ce, signoff coverage |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 19 of 20 | 6f916ce, signoff mutants |
| Cells | about 50,000 (limit 100,000) | 94,548 synthesized in run 13 (0ea03e9); 118,175 standard cells in the routed run 13, about 13,500 of them hold buffers of the tree stage, which the scan order of c82f077 cut to 3,491 at the tree on run 14 | runs/r09_clean_signoff_scan_order.rst |

## Tools

The project needs the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS signs the design off), and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants,coverage`, and beside it the flow through global placement and scan stitching (`make gplace`); then `scripts/check_floorplan.py` on that database, and side by side the scan shift simulation and the reset X-check (each also once on a bad input) and `signoff run --early`; it took 23.6 minutes at 6 threads in CI test 16 (commit c89fa07), beside run 16's flow at 8 threads, 20.6 of them in synthesis and global placement |
| `make model-test` | the reference model's unit tests |
| `make bench` | every run of the top-level testbench in Verilator |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `make gplace`, `make place` | synthesis, floorplan, scan flop swap, power grid and global placement with scan stitching and port buffers (`5_1_gplace.odb`), then timing repair, legalization and a congestion route (`5_place.odb`), into `build/zce/` |
| `make final` | clock trees, global route, the repair stage, detailed routing, filler, extraction, power and the GDS into `build/zce/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/zce.toml -j 12`, the floorplan check, the scan shift simulation, the reset X-check, the three figure checks and their self-test, and the hand-off, with one summary of their verdicts; `ZCE_DROUTE_END_ITER=0 make signoff` stops detailed routing after its first iteration, and took 3 hours 46 minutes from a clean checkout in run 13 |
| `make scan-sim`, `make reset-xcheck` | the scan shift simulation on a database and the four-state reset simulation on the synthesized netlist |
| `make slvt`, `make port-clocks`, `make bank-slack` | the SLVT share of `final.def`, the clock arrivals and skew at the port registers, and the worst setup (SS) and hold (SS and FF, one session per corner) slack of each staging bank's request and return paths on `final.odb` with `final.spef`, reports in `build/zce/reports/` (`FIGURES_OPTIONS=--placement-parasitics` times a development database, and its figures are not sign-off figures) |
| `make drain-latency` | the drain read latency from every bank on the RTL and on the scan netlist of `final.odb` (`LATENCY_DB` names another database), one line per bank; `make drain-latency-self-test` runs it on a late bank and on a recorded uneven log, where it must fail |
| `make figures-self-test` | each of those three checks on its bad input in `tests/cases/`, where it must fail |
| `make handoff` | the hand-off views of `build/zce/final.odb` into `build/zce/handoff/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes and the scan ports, pin order, scan chain list and IR report), checked against the database; `make handoff-selftest` runs the check once on a broken copy; `make pin-order` writes `doc/pin_order.csv` from the database |

The stages run at 8 threads and detailed routing at 14, which `ZCE_THREADS` and `ZCE_ROUTE_THREADS` override for runs side by side. A stage repeats exactly only at the same count. `ZCE_DROUTE_END_ITER` ends detailed routing after the given iteration (0 for the first only). A route cannot be continued from `8_route.odb`: tried on run 9's routed database, the router began again at iteration 0 and stopped 12 minutes in with DRT-1231 (a pin without an access point), so that option was removed. `build/` holds every result and is never committed. Every stage depends on `flow/config.tcl`, so a change there rebuilds from synthesis.
