# Zapateado-ZCE

Zapateado-ZCE is the zone copy engine of a ZNS NVMe SSD controller. It executes NVMe Simple Copy commands and host zone appends into zoned namespaces. For each command it reserves a contiguous destination range in a 256-zone table and reads the copy data from the flash back end over four out-of-order credit links. Every 4 KB block is staged in 16 SRAM banks, and finished blocks drain on two AXI4-Stream ports in write-pointer order. On the way out the CRC-16 guard of each block is checked and its reference tag is rewritten. The engine is one flat ASAP7 block, `zce` (top module `zce_top`), with a 943 ps core clock (constrained at 941.6 ps), about 50,000 cells and 20 SRAM macros.

The interface is specified in [*Zapateado-ZCE interface*](doc/interface.rst), the design in [*Zapateado-ZCE specification*](doc/specification.rst) and the integration in [*Zapateado-ZCE integration notes*](doc/integration.rst). [*Runs*](runs/README.md) lists the runs of the flow and their records.

![Routed layout of run 21](runs/final_layout.png)

The picture shows the routed GDS of run 21 (commit 39f4f5b from a clean checkout), drawn by `make layout-picture`. The 16 staging bank SRAMs (B0 to B15) are placed along the north edge, and the zone tables and the extent queue halves in the middle. The routed logic shows as a pale tint.

## Status

The design is not signed off, and release 1.0 has not been made. The latest sign-off is run 21's, the clean-checkout run that was to be the release run. Run 22, a new build that carries the two-mode post-route repair, has not reached the GDS (see below).

Run 21 builds commit 39f4f5b from synthesis on an empty build folder, at the pinned thread counts, and takes the leaf buffers of the tree stage (commit cfb96b9) through routing for the first time. Its post-route repair ended with 0 router violations, and the touch-up left setup at +2.9 ps on the flow's own timing. Its sign-off (`signoff run --record`, commit 4d7043e) ended SIGNOFF FAIL: 26 groups pass, and slack and electrical fail on four slack items and one slew pin. The clock slew at TT now passes at 57.2 ps. The run is recorded in [*Release run from a clean checkout*](runs/r15_release_run.rst), and its figures are in `runs/signoff.csv`.

| check | run 20 | run 21 |
|---|---|---|
| post-route detailed route | 0 violations after 27 iterations, 133.9 min at 12 threads (run 19) | 0 violations after 51 iterations, 102.1 min at 14 threads |
| routing, LVS | 0 violations, 0 shorts, 0 open nets; LVS clean | 0 violations, 0 shorts, 0 of 113,777 nets open; LVS clean |
| DRC | none beyond the stock rules (deck on 166 of 828 windows) | the deck passes (258 rules, 3 of 3 items) |
| setup at SS, `func` | +2.7 ps | -15.4 ps on 10 endpoints, from the input port `desc_tvalid` |
| hold at SS / TT / FF, `func` | +14.8 / +10.8 / +4.5 ps | +14.9 / +12.1 / +3.6 ps |
| hold at SS / TT / FF, `shift` | +10.2 / +8.1 / +4.5 ps | -12.1 / -3.3 / -1.3 ps, from `s_axil_wdata` |
| slew | none over the limit at any corner | 339.4 ps against 320 ps on one pin at SS (`_101974_/Y`) |
| clock slew at TT | 118.5 ps against 60 ps on 12 pins | 57.2 ps, 0 of 23,564 pins over |
| static IR drop (estimates) | 2.11% on VDD, 2.81% on VSS | 2.22% on VDD, 2.88% on VSS |

Since run 21 the flow has changed in four places, recorded in [*Both modes in the post-route repair*](runs/r16_two_mode_repair.rst):

- the post-route repair times `func` and `shift` at SS and FF in one session, and reads each mode's constraints after the extracted parasitics (371e45a, 589a7d9);
- the finish stage's timing report reads the constraints after the parasitics (402616b);
- the global route and the repair stage get 50 congestion iterations, and M6 is derated by 0.10 in place of 0.15 (eb71124, d9c94a0);
- the repair stage's final rounds run in a session of their own (d9c94a0).

Run 22 built from synthesis on a new machine and did not repeat run 21 from the global route on: with the same placement and tree figures, its global route overflowed on M6. Its repair stage then stalled in one session, and it was rebuilt from the tree with the settings of d9c94a0. None of these changes has been through sign-off yet.

The project's scripts pass on run 21. They cover the floorplan check, the scan shift simulation (16 chains), the reset X-check, the SLVT share (1.92%), the port clocks, the per-bank slack, the drain latency (6 cycles from every bank on the RTL and the scan netlist), the hand-off and the self-tests, the touch-up's among them. The full-size RTL (16 staging banks, 20 SRAM macros) passes every run of the top-level testbench, the mutation check and the coverage check under `signoff`. Each miss is listed in `signoff/pending` with its figure.

RTL freeze is declared at commit 19015b3. That commit gives the register access from `lite_clk` two core cycles, which the global route of run 7 called for (-320.6 ps on those paths in one cycle). From now on an RTL change needs a reason from a report, a review finding or a failing test.

The frozen RTL sets the outline by the 52% rule. It synthesizes to 13,786.8 um2 of standard cells (run 8), and with 24,598.5 um2 of macros over 0.52 this makes 73,818 um2. At 1.6:1, with each side a multiple of 2.16 um, the core is 343.44 x 213.84 um (52.3%, 1.606:1). With 4.32 um margins the die is 352.08 x 222.48 um, with the long edge south. The derivation is in *Zapateado-ZCE specification*, section Floorplan.

The design is flat, so there is no timing across a hierarchy to check.

## Open items

| item | state |
|---|---|
| Setup at SS on input ports | -15.4 ps on 10 endpoints from `desc_tvalid` in run 21's sign-off, where the flow read +2.9 ps. The post-route repair and the touch-up read the constraints before the parasitics, so `at_mean_arrival` gave them another reference register for the input ports than the sign-off's. Both now read the parasitics first. On run 21's repaired database the touch-up then read -17.1 ps, and 6 swaps took it to +2.9 ps, with hold at FF unchanged at +2.9 ps. Neither change has run through sign-off. |
| Hold in `shift` | -12.1 / -3.3 / -1.3 ps at SS / TT / FF from `s_axil_wdata` to `u_regs.access_write_data` in run 21. In `shift` the lite registers take `core_clk` through the lite delay buffers, and a leaf buffer copy of the tree stage adds 28.7 ps to their capture clock. The post-route repair now repairs hold in `shift` beside `func`. On run 22's routed database it read -10.0 / -34.3 ps of hold in `shift` at SS / FF before its repairs and +10.0 ps in every scene after them. The detailed route after those repairs did not end within the session, so nothing of it has been through sign-off. The touch-up times `func` only, so a swap could take hold in `shift` down without its report showing it. |
| Slew | 339.4 ps against 320 ps at `_101974_/Y` (an INVx1 into bank 8's SRAM) in run 21. The post-route repair meets slew before it routes again. The touch-up now swaps the driver of such a pin to SLVT. On run 21's repaired database it swapped `_101974_` and left no pin over the limit on its own timing. This has not yet run through sign-off. |
| Clock gate clock pins | A study script outside the repository reads clock-gate clock pins over 60 ps at TT in runs 20 and 21, up to 153.2 ps at `gen_drain[1].u_drain.u_input_gate`. The sign-off's clock-slew figure counts register clock pins only (23,564), so these pins are in no check. The leaf buffer copies of the tree stage group flops only. |
| Setup margin | Routing every net again after the repair cost 16.2 ps on one path in run 19. The touch-up took run 21 from +1.1 to +2.9 ps with one swap on the flow's timing. |
| Cell count | Synthesis gives 94,548 cells against an estimate of about 50,000, and the sign-off counts 84,958 logic cells (buffers and ties aside) against the specification's limit of 100,000. Run 21 has 111,933 standard cells. |
| Run time | Run 21 took 214.4 minutes from synthesis to the GDS at the pinned thread counts. Its sign-off command took 85.2 minutes, so a whole `make signoff` comes to about 5.0 hours. The post-route repair still routes every net again (102.1 minutes). CI took 19.6 minutes in CI test 21, 18.0 minutes in CI test 22 and 27.8 minutes in CI test 23 (beside the repair stage). |
| Run-to-run variation | Run 22 repeated run 21's placement (+1.74 ps) and tree (-6.6 ps, 3,076 hold buffers, TNS -22.3 against -22.8 ps) on a new machine at the same thread counts, but its global route overflowed where run 21's had none. The repair stage's full route still needs about 30 congestion iterations at the new M6 setting, and the repair stage ended at -53.8 ps against run 21's -25.4 ps. |
| Release | Release 1.0 has not been made. The release run (`ZCE_SIGNOFF_RELEASE=1 make signoff`) compares the figures with `runs/signoff.csv`, so it follows a recorded run with no miss open. |

## Targets and measured results

Figures from placement have ideal clocks and placement parasitics. Those that rest on the typical-only views of the SRAM macros are estimates. The figures of run 16 are recorded in *First whole detailed route and its sign-off*, those of run 17 in *Post-route repair on run 16's routes*, and those of runs 19 and 20 in *Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up*, and those of run 21 in *Release run from a clean checkout*.

| target | specification | measured | commit and run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) at SS | WNS +1.74 ps, TNS 0 at 941.6 ps after placement with port buffers (estimate) | 097ce2b, run 16 |
| Core clock, routed and extracted | 943 ps at SS, setup and hold | Run 21: setup -15.4 ps at SS on 10 endpoints from `desc_tvalid`. Hold +14.9 / +12.1 / +3.6 ps at SS / TT / FF in `func`, and -12.1 / -3.3 / -1.3 ps in `shift` from `s_axil_wdata`. Run 20: setup +2.7 ps, hold +4.5 ps at FF in both modes. These are estimates, since paths through the SRAMs use their typical views. | 4d7043e sign-off of run 21 (39f4f5b build); 21bfa84 tree, run 20 |
| Core clock after the tree | 943 ps at SS, setup and hold | Setup -5.0 ps and hold +8.1 ps after the tree, with 3,165 hold buffers (estimates). Then -270.2 ps on global-route parasitics and -23.6 ps after the repair stage. | 097ce2b, run 16 |
| Setup / hold uncertainty | 28 ps / 8 ps | in the constraints, plus 50 ps between the clocks | 6f916ce |
| Port budgets | as in *Zapateado-ZCE integration notes*, section Timing budgets | constraints pass `signoff --early` (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3) | 4fbefb4, early run on the run 7 placement |
| Outline | 1.6:1, long edge south, 52% starting utilization | core 343.44 x 213.84 um (1.606:1), 52.3%, die 352.08 x 222.48 um, from the frozen RTL | 19015b3, run 8 floorplan |
| Bank pin channels | at least 4 um | 9.456 um each, 0.27 um left east of the row | b581aec, run 6 |
| Signal layers | M2 to M7, power to M9 | Signals on M2 to M7 in the whole route (0 nets above M7, 73,312 um of 1,710,182 um on M7). M7 also carries supply straps under the M9 straps. | 097ce2b, run 16 |
| Routing, DRC, LVS | clean, and no DRC class beyond those of a stock ASAP7 block | Run 21: 0 router violations, 0 shorts, 0 of 113,777 nets open, DRC deck passes (258 rules), LVS clean. Run 16: no DRC error outside the 17 rules that stock blocks break (deck on 166 of 828 windows). | 39f4f5b, run 21; 097ce2b, run 16 |
| Slew and clock slew | 320 ps, and 60 ps on clock pins at TT | Slew: one pin over at SS, `_101974_/Y` at 339.4 ps, none at TT and FF. Clock slew 57.2 ps at TT, 0 of 23,564 register clock pins over (run 20: 118.5 ps on 12 pins). | 39f4f5b, run 21 |
| SLVT share | at most 25% of cells | 1.92% of run 21 (2,147 of 111,933 standard cells, `scripts/check_slvt.py` on final.def) | 39f4f5b, run 21 |
| Static IR drop | within 3% per rail | 2.22% on VDD and 2.88% on VSS, fed over the 16 M9 pin shapes of each net, at 168.4 mW on the workload run. These are estimates, because the macro power is the locked figure. | 39f4f5b, run 21 |
| Drain read latency | at most 8 cycles, equal for every bank | 6 cycles from every bank on the RTL and on the scan netlist of run 21 (`make drain-latency`, 256 timed reads per bank), and on the testbench | 39f4f5b, run 21, *Zapateado-ZCE integration notes* |
| Drain throughput | 257 cycles per block per port | 257.00 on the workload run, and in every phase of two_links | 6f916ce, testbench workload and two_links runs |
| Back-to-back same-zone reservations | consecutive cycles | same_zone run passes | 6f916ce, testbench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | 097ce2b, run 16 sign-off |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 20 of 20 | 097ce2b, run 16 sign-off |
| Cells | about 50,000 (the specification's limit is 100,000) | 94,548 synthesized, 84,958 logic cells in the sign-off's count, and 111,933 standard cells in run 21, which took 3,076 hold buffers at the tree stage and 3,152 in the post-route repair | 39f4f5b, run 21 |

## Tools

You need the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS signs the design off). You also need Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | The test command. It runs the model tests, then `signoff run --only lock,design,bench,mutants,coverage` with the flow through global placement and scan stitching (`make gplace`) beside it. It then runs `scripts/check_floorplan.py` on that database, and side by side the scan shift simulation, the reset X-check (each also once on a bad input) and `signoff run --early`. In CI test 16 (commit c89fa07) it took 23.6 minutes at 6 threads, 20.6 of them in synthesis and global placement, beside the flow of run 16 at 8 threads. |
| `make model-test` | Runs the unit tests of the reference model. |
| `make bench` | Runs the top-level testbench in Verilator, every run. |
| `make model` | Runs the Murphi protocol and pipeline models (outside CI). |
| `make gplace`, `make place` | Run synthesis, floorplan, scan flop swap, power grid and global placement with scan stitching and port buffers (`5_1_gplace.odb`), then timing repair, legalization and a congestion route (`5_place.odb`), into `build/zce/`. |
| `make final` | Runs the clock trees, global route, the repair stage, a first detailed route for extraction (its first iteration only), the post-route repair, the threshold-voltage touch-up, filler, extraction and the GDS into `build/zce/`. |
| `make eco` | Runs the post-route repair on `8_route.odb` into `8_eco.odb`. It extracts the routes and times `func` and `shift` at SS and FF in one session, with each mode's constraints read after the parasitics, so that the input ports count from a reference register near the mean clock arrival as in sign-off. It buffers the slow loads of every signal net with a pin over 288 ps on the extracted parasitics (`flow/split_nets.tcl`). It then repairs slew, load and setup (12 ps margin) at SS and hold (10 ps margin) at SS and FF in both modes, legalizes the changed cells, takes the wires off every signal net and routes the whole design again from its guides. `make final` reads its result. |
| `make swap` | Reads `8_eco.odb` with the parasitics extracted from its routes (`8_eco.spef`), before the constraints, so that the input ports count from the same reference register as in sign-off. While setup at SS is under 5 ps, it swaps the combinational cell with the longest stage on the worst path to its SLVT flavour (`flow/vtswap.tcl`). It then swaps the driver of each pin over the slew limit at SS to its SLVT flavour. The flavours share footprint and pins, so no wire moves. It stops if anything else changes or a net loses its wires, and writes `8_swap.odb`, which `make final` reads. `make swap-selftest` runs the stage three times on `8_eco.odb` with a fault that one of its checks must catch (another drive strength instead of a flavour, a deleted instance, a net without wires). Each run must stop with that check's message and write no database. |
| `make signoff` | Builds every stage to GDS, then starts `signoff run signoff/zce.toml -j 12` and, beside it, runs the floorplan check, the scan shift simulation, the reset X-check, the three figure checks and their self-test, the touch-up's self-test, the drain latency check and the hand-off with their self-tests. It prints one summary of their verdicts. `ZCE_SIGNOFF_RECORD=1` writes the run's figures to `runs/signoff.csv`. `ZCE_SIGNOFF_RELEASE=1` applies the release bars and compares the figures with that file, so it goes in a later run than the record (the sign-off command refuses both in one run). Run 21 took 214.4 minutes from synthesis to the GDS, with the post-route repair, and its sign-off command 85.2 minutes, about 5 hours in all. `ZCE_DROUTE_END_ITER=0` stops the detailed route of the post-route repair after its first iteration, for development only. |
| `make scan-sim`, `make reset-xcheck` | Run the scan shift simulation on a database and the four-state reset simulation on the synthesized netlist. |
| `make slvt`, `make port-clocks`, `make bank-slack` | Report the SLVT share of `final.def`, the clock arrivals and skew at the port registers, and the worst setup (SS) and hold (SS and FF, one session per corner) slack of the request and return paths of each staging bank on `final.odb` with `final.spef`. The reports go to `build/zce/reports/`. `FIGURES_OPTIONS=--placement-parasitics` times a development database, and its figures are not sign-off figures. |
| `make drain-latency` | Measures the drain read latency from every bank on the RTL and on the scan netlist of `final.odb` (`LATENCY_DB` names another database) and prints one line per bank. `make drain-latency-self-test` runs it on a late bank and on a recorded uneven log, where it must fail. |
| `make figures-self-test` | Runs each of the three figure checks (`slvt`, `port-clocks`, `bank-slack`) on its bad input in `tests/cases/`, where it must fail. |
| `make handoff` | Writes the hand-off views of `build/zce/final.odb` into `build/zce/handoff/` (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC of both modes and the scan ports, pin order, scan chain list and IR report) and checks them against the database. `make handoff-selftest` runs the check once on a broken copy. `make pin-order` writes `doc/pin_order.csv` from the database. |
| `make workload-activity` | Simulates the testbench's `workload` test on the hand-off netlist with `test_mode` and `scan_en` held at 0 and writes its VCD to `build/zce/activity/`, which the hand-off's IR report reads. |
| `make layout-picture` | Draws the small picture of the routed GDS in `runs/final_layout.png`. |

The stages run at 8 threads and detailed routing at 14. You can override these counts with `ZCE_THREADS` and `ZCE_ROUTE_THREADS` for runs side by side, but a stage repeats exactly only at the same count. `ZCE_DROUTE_END_ITER` ends the detailed route of the post-route repair after the given iteration (0 for the first only). The router does not go on from the wires of a routed database. Given the routes of run 9, or those of run 16 with only the repaired nets taken off, it began again at iteration 0 and either stopped with DRT-1231 (a pin without an access point) or went from 0 to over 2.1 million violations within a tenth of the die. The post-route repair therefore takes every wire off and routes again from the guides. `build/` holds every result and is never committed. Every stage depends on `flow/config.tcl`, so a change there rebuilds from synthesis.
