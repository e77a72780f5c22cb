Spread placement, shift-mode lite clock and the RTL proof
=========================================================

Run 9 is ``make signoff`` from a clean checkout of commit 40c9324, which spreads placement to a density of 0.50 with one site of padding on each side of every cell. Run 10 takes run 9's placement through the new clock tree stage and the two-corner repair. Run 11 is ``make signoff`` from a clean checkout of commit ba1afb7, which adds the synthesis that keeps RTL register names. The stages ran at 8 threads (run 9), 6 threads (runs 10 and 11 up to global route) and 4 threads (run 10's repair), and detailed routing at 14. Timing is at the slow corner, in ps, with propagated clocks after the tree.

Spread placement
----------------

Run 7 placed the logic at 0.60 and left about a third of the free core nearly empty, and its first detailed routing iteration ended with 51,142 violations spread evenly over the packed logic, most of them end-of-line and short violations on M2 and M3 (runs/route_drc.png). Run 9 places at 0.50 with one site of padding on each side of every cell, in global placement and in every legalization after it:

=================================  ===================  ===================
Stage                              run 8 (0.60)         run 9 (0.50)
=================================  ===================  ===================
Cells after placement              96,934               99,450
Placement WNS / TNS                -0.47 / -0.47        +1.73 / 0
Tree: setup WNS / TNS              -44.3 / -438.5       -82.8 / -4,562.9
Tree: hold buffers                 11,481               16,994
Global route WNS / TNS             -491.6 / -98,752.8   -246.2 / -121,209.6
Global route wire length (um)      not recorded         1,998,808
=================================  ===================  ===================

Placement took 21 minutes and global route 19.5 minutes with no overflow, at 50.7% of M2 and 54.7% of M3.

Repair after global route
-------------------------

``make signoff`` stopped in the repair stage of run 9. The incremental route after setup repair ended with GRT-0116, since an incremental route has too few rounds to clear the overflow that the repairs leave in the spread placement. The summary then listed every later check as failed, since no final database existed. The repair windows now allow congestion, and a full global route ends the stage (commit 3aacbea). Resumed from the global route database, the stage then stopped with EST-0005 after setup repair, because the parasitics of a route with overflow cannot be estimated again. The three repairs now share one incremental window (commit cd4bc69). Resumed once more, the stage ran ``repair_design`` in 2.0 minutes (840 buffers), setup repair in 9.3 minutes (805 endpoints) and hold repair in 5.0 minutes (1,171 buffers), and the full global route took 19.3 minutes with no overflow. Timing on the rerouted parasitics is worse than before the repairs::

    worst slack max -397.2
    tns max -82180.3
    worst slack min -4.0
    tns min -6.1

The worst path runs from ``u_ingress_xbar.gen_writer[1].data[77]`` to the hold registers of banks 12 and 13, through a ``BUFx3`` that takes 853 ps on the rerouted net. The repairs were made on the incremental route, and the full route that follows moved such long nets again. The repair stage therefore needs a second look at timing after its full route, which has not been written yet.

Shift-mode clock of the lite registers
--------------------------------------

In shift mode ``zce_clock_mux`` clocks the ``lite_clk`` registers from ``clk``. The tree builder had hung the mux's test leg on a core tree buffer, so the lite registers got the core tree's latency and then the lite delay chain on top. Run 7's sign-off found them at 1.15 ns against a core mean of 0.45 ns, which failed the port skew check and gave the shift-mode hold misses of -750.2 ps. The tree stage now drives the test leg from its own buffer beside the ``clk`` port (commit 60b304a). Mean clock arrival at the slow corner on placement parasitics, measured on the tree databases:

=====================  ==========  =============  ==========  =============
Tree                   func core   func lite      shift core  shift lite
=====================  ==========  =============  ==========  =============
run 9 (before)         469.7       529.5          468.9       1,264.0
run 10 (after)         477.8       480.6          476.7       457.3
=====================  ==========  =============  ==========  =============

Run 10 then ran global route (-283.2 ps, hold -9.8 ps) and a trial of the repair stage with both the slow and the fast Liberty loaded, so that hold would be repaired at the fast corner too, where run 7's sign-off found -44.9 ps. Setup repair took 9.5 minutes, but hold repair found 14,356 failing endpoints at -59.2 ps, mostly scan inputs, and had not reported past its first line after 80 minutes, so the trial was stopped and the two-corner repair was not committed. Hold at the fast corner is therefore still repaired by no stage.

The lite delay chain also adds 80% of its predicted buffers a round now, since the full count had overshot the core mean by 41 ps (run 9: 529.5 against 469.7). These figures come from a development script run on the tree databases, and the sign-off clocks check has not run on a routed database with this tree.

RTL proof
---------

Run 7's sign-off found 4,084 of 23,398 registers and 118 macro inputs that the proof of the final netlist against the RTL could not pair. The same check on run 9's power-grid database, before any layout step that changes logic, gave the same figures, so the cause was synthesis. Yosys widened the zone table's arrays into wide words (``u_slot_table.zone``, ``state``, ``event_slot``, ``event_fields``), folded flops into the read ports of three queues, and recoded ``u_zone_serializer.abort_status`` one-hot. Everything downstream of those registers could then not be proved. Arrays are now mapped word by word before ``synth``, which runs without FSM extraction (commit ba1afb7):

=========================  ==================  ==================
Synthesis                  before              after
=========================  ==================  ==================
Cells                      94,552              94,568
Area (um2)                 37,865.7            37,872.2
Registers proved           19,315 of 23,399    23,584 of 23,584
Macro inputs proved        2,404 of 2,522      2,522 of 2,522
rtl check time             48 min              2 to 2.5 min
=========================  ==================  ==================

``signoff run --only rtl,equiv`` passes both checks on run 11's placed database, with the scan chains stitched::

    PASS  equiv        6 of 6 items passed, 61 s
    PASS  rtl          6 of 6 items passed, 146 s

Run 11 (new synthesis) ended placement at +4.25 ps with 98,190 cells, and the tree at -11.4 ps (14 endpoints, TNS -87.1 ps) with hold at +5.2 ps after 371 failing endpoints were repaired, against 1,029 in run 9. Global route gave -286.6 ps (TNS -53,029.7 ps) and hold -20.2 ps.

Detailed route of run 9
-----------------------

The first detailed routing iteration of run 9 (``ZCE_DROUTE_END_ITER=0``, 14 threads, nothing else routing) took 32.9 minutes and left 50,168 violations by the router's count, 39,942 markers in its report, against 51,142 for run 7. The spread placement therefore did not cure them, and their kinds are nearly the same:

====================  ========  ========
Router violations     run 7     run 9
====================  ========  ========
M2 eolKeepOut         12,252    12,441
M2 short              4,786     6,998
M3 short              4,086     2,946
All                   51,142    50,168
====================  ========  ========

The marker map (``runs/route_drc_run9.png``) shows them over the whole logic area, which now fills the core, with vertical lines of markers at regular steps that have not been matched to the power straps or the tap columns yet. Whether later iterations clear them was not tried in this run. The second iteration of run 7 ran side by side with other stages and took 13 minutes a tenth, which says little about the router alone. The next step is a whole route in parts with ``ZCE_DROUTE_CONTINUE``, with nothing else running.

Whole sign-off of run 9
-----------------------

``signoff run signoff/zce.toml -j 12`` ran on run 9's ``final.odb`` and ``final.gds`` in the checkout it was built in, with the same command that ``make signoff`` gives, once the GDS existed and while the flow's own extraction was still running. The checkout lay outside the project's usual place, so ``lock`` had no copy of the locked files to compare there and reported N/A. The project's scripts that ``make signoff`` runs after the sign-off command then ran on the same database:

===========================  ================================  ================================
Check                        run 7                             run 9
===========================  ================================  ================================
setup, func, SS              -226.2 ps, 1,004 endpoints        -199.9 ps, 867 endpoints
setup, func, TT              passed                            -42.3 ps, 3 endpoints
output setup, func, SS       -9.3 ps                           passed
hold, func, SS / TT / FF     -12.9 / -21.8 / -44.9 ps          -12.6 / -24.5 / -47.1 ps
hold, shift, SS              -750.2 ps                         -826.7 ps
slew pins over, SS           2,010                             575
clock slew, TT               99.7 ps, 56 pins                  132.4 ps, 38 pins
port skew, func, SS          passed                            56.6 ps on 1 register (47.1 ps)
LVS shorts                   1,546                             2,056
DRC rules failing            22                                20
scan shift simulation        all 16 chains                     all 16 chains
hand-off check               not run                           every view passed
bank slack                   bank 14 -131.9 ps                 bank 13 -199.9 ps
===========================  ================================  ================================

Run 9 still has the old synthesis and the old tree stage, so its shift-mode misses and the RTL proof misses are those that commits 60b304a and ba1afb7 address. The shift-mode hold misses come from the lite registers, which this tree clocks at 1.22 ns in shift mode.

Hold at the fast corner
-----------------------

Run 9 misses hold at FF by 47.1 ps on 4,101 endpoints. On run 11's tree with placement parasitics, the FF misses are 3,676 scan inputs (worst -31.9 ps), 966 SRAM inputs (-38.6 ps) and 393 data inputs (-26.8 ps). A hold repair at the fast corner alone, on run 9's repaired database, found 14,109 endpoints within its 10 ps margin and had not reported past its first line after 25 minutes, so it was stopped. Run 12 tried a macro clock lead of 100 ps instead of 50 on the placement of run 11. SRAM input misses fell to 443, but the tree's gated subtrees came out 20 ps later than the register tree and the misses rose to 8,398 in all, so the setting was not kept.

``runs/signoff.csv`` was renewed from run 9 with ``signoff run --record --only size,placement,parasitics,power,slack,clocks,exceptions,constrained``, which also passed the new ``signoff/pending`` rows for slack and clocks (both open, not failed). The wire length comes from the routing check, which was not run again, so the file still holds run 7's figure (1,545,280 um against run 9's 1,715,500 um), and the next whole run's record check will flag it.
