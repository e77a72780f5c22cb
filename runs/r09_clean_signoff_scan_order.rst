Whole sign-off from a clean checkout, scan order by clock group
===============================================================

Run 13 is ``ZCE_DROUTE_END_ITER=0 make signoff`` from a clean checkout of commit 0ea03e9, next to the locked files, at the default thread counts (8 for the stages, 14 for detailed routing, 12 sign-off jobs). It ran through in one go in 3 hours 46 minutes and printed one summary. The development runs beside it ran at 4 or 6 threads on copies of its databases and of run 11's. Timing is at the slow corner, in ps, unless a corner is named.

Run 13, stage by stage
----------------------

- Synthesis to power grid ended at 09:24, placement at 09:47 (the same figures as run 11).
- The tree ended at 10:03 with setup -11.5 ps (14 endpoints) and hold +5.2 ps.
- Global route took 63.5 min and ended at 11:09 with -189.7 ps (TNS -114,377.9 ps), hold -6.7 ps and no overflow.
- The repair stage ended at 11:34. Its setup repair reached -1.0 ps (2 endpoints), and after the closing global route (14.3 min) the stage read -167.9 ps (TNS -59,101.2 ps), hold -22.4 ps.
- Detailed route, first iteration only, ended at 12:00 after 25.6 min with 49,793 router violations.
- Finish, extraction and GDS ended at 12:03, and sign-off and the project's scripts at 13:06.

Global route took 63.5 minutes against 16.7 in run 11 on the same tree database. The router turned the non-default rule off for completion-queue clock nets in 14 rounds against 2 in run 11, so global route does not repeat exactly between runs even at a fixed thread count. The repair stage's setup repair reached -1.0 ps, and its closing full global route, which clears the overflow that the repairs leave, moved the long nets again (-167.9 ps).

``signoff run signoff/zce.toml -j 12`` gave SIGNOFF FAIL with 22 checks passing (``lock`` among them). The failing checks were slack (setup -124.3 ps at SS on 677 endpoints, and hold -26.3 / -38.9 / -44.6 ps at SS / TT / FF, the worst a bank hold register into the scan input of the next bank's register), electrical (299 slew pins at SS), clocks (slew at TT, 104.7 ps on 22 pins) and record (figures moved from run 9). Routing, DRC (21 of 24 rule groups) and LVS (1,676 shorts) were open on pending rows, all from the unfinished route. The shift-mode hold misses of run 9 (-826.7 ps) and both port skew misses are gone, with the tree stage of commit 60b304a. Of the project's scripts, floorplan, scan shift, reset X-check, SLVT, port clocks, figures self-test, hand-off and hand-off self-test pass, and bank slack fails (10 problems, down to -26.3 ps of hold). Every miss stands in ``signoff/pending``. The layout picture of run 13's GDS is ``runs/final_run13.png``.

The router's markers
--------------------

In run 9's marker report (34,596 markers), the x positions taken modulo the strap pitch (21.45 um) are even at about 750 a half micron, with two peaks 3.5 um apart, at the VDD and VSS straps of M7, where the rails climb to M7 in via stacks. The peaks hold about 2,650 markers above the even level, 7.7% of the report, and most of the markers that name a supply net are M3 shorts there (1,731). These are the vertical lines of ``runs/route_drc_run9.png``. The bulk of the markers, M2 end-of-line keep-out and M2 and M3 shorts, lie evenly over the logic. Whether later iterations clear them is still untried. A continued route from the ``8_route.odb`` of run 9 began again at iteration 0 and stopped after 12 minutes with DRT-1231, so that option was removed (commit dfdb448). A whole route needs a run of its own.

Closing global route of the repair stage
----------------------------------------

Two trials re-ran the repair stage on run 11's global route at 4 threads, with the closing route weighting timing-critical nets (``-critical_nets_percentage``). Run 11 itself (8 threads, no weighting) ended at -229.9 ps (TNS -136,505 ps), hold -23.7 ps:

- With 10% of nets, setup repair reached -54.8 ps, and the closing route ended at -205.6 ps (TNS -86,298.4 ps), hold -4.4 ps.
- With 30% of nets, setup repair reached -54.8 ps, and the closing route ended at -172.4 ps (TNS -50,300.0 ps), hold -19.6 ps. The closing route took 60.2 minutes.

Both stay far from the slack before the route, and the second took four times as long, so neither was committed.

Scan order by clock group, SRAM clock pin buffers
-------------------------------------------------

On run 13's tree, 15,154 of the 23,544 chain links joined flops of different clock gates, whose subtrees differ in arrival by up to 90 ps at SS and by more at FF, where the wires of the gated subtrees do not speed up with the cells. Those links took about 13,400 of the tree stage's hold buffers (all BUFx2, counted on the database), and at FF 3,677 scan inputs still missed hold (development script on placement parasitics, FF Liberty, functional SDC). The bank SRAMs' clock pins sit at the top of the banks, 87 um from their buffers below the banks, and that wire, which ends on the pin's 25 fF, took 70.8 ps at FF in run 9's sign-off report, so the SRAMs were clocked late at FF and 966 SRAM inputs missed hold there.

Commit c82f077 stitches the chains cluster by cluster (each gate's flops together, ungated flops by 40 um tiles, six bands of clusters) and gives each bank SRAM a second buffer in the channel beside its clock pin. Run 14 is run 13's power grid database taken through placement and the tree stage with that commit at 6 threads:

===========================================  ====================  ====================
Measure                                      run 13                run 14
===========================================  ====================  ====================
chain links changing clock group             15,154                162
scan wire between flops (um)                 43,400                102,600
placement WNS / TNS                          +4.25 / 0             +1.46 / 0
global route wire length at placement (um)   1,741,794             1,799,123
tree: hold buffers                           13,499                3,491
tree: setup WNS / TNS                        -11.5 / -87.9         +1.1 / 0
tree: hold WNS                               +5.2                  +4.5
FF hold, failing endpoints                   5,035                 1,306
FF hold, worst                               -38.6                 -24.1
FF: scan inputs / SRAM inputs / data         3,677 / 966 / 393     94 / 200 / 1,011
===========================================  ====================  ====================

The FF figures come from a development script on the tree databases with placement parasitics, not from sign-off. The FF column of run 13 was measured on run 11's tree database, which run 13 repeated with the same size and the same tree figures. A tree run with the SRAM pin buffers alone, on run 13's placement, had 171 SRAM input misses at FF. The CI steps pass on run 14's placement: the floorplan check, the scan shift of all 16 chains (its self-test fails as it must) and ``signoff --early``. Run 14 was not taken past the tree, so no routed figure rests on this commit yet.
