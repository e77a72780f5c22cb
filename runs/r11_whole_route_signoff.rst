First whole detailed route and its sign-off
===========================================

Run 16 builds commit 097ce2b from synthesis on a clean build folder, at 8 threads for the stages and 14 for detailed routing, with the CI test of commit c89fa07 beside it during placement (the flow files of the two commits differ only in the tie cells of placement). It is the first run of the current flow from synthesis and the first to route every iteration. Timing is at the slow corner, in ps, unless a corner is named.

Stage by stage
--------------

=====================================  ======  ========  ============  ==========  ===========================
Stage                                  ended   WNS (ps)  TNS (ps)      hold (ps)   note
=====================================  ======  ========  ============  ==========  ===========================
synthesis to power grid                18:07
global placement                       18:27                                       1,236 s beside the CI test
placement                              18:31   +1.74     0.0                       72 TIELO and 6 TIEHI cells
clock tree                             18:46   -5.0      -26.9         +8.1        3,165 hold buffers
global route (10.9 min)                18:59   -270.2    -24,469.2     -1.6        no overflow, one rule round
repair stage, first window                     -18.3                   +10.0       759 and 87 buffers, 114 hold
repair stage, closing full route               -102.8
repair stage, final round (24.1 min)   19:45   -23.6     -256.7        +10.1       309 buffers, 13 hold
=====================================  ======  ========  ============  ==========  ===========================

Global route turned off the double-spacing rule on one net (``macro_clock_feed_12``) in one round of extra iterations and took 10.9 minutes, against 13.9 in run 15 and 63.5 in run 13, so the fix of commit 3934564 holds on a fresh tree. The worst paths at global route run from one ingress writer data bit to the same bit of every bank (``u_ingress_xbar.gen_writer[1].data[11]`` to ``gen_bank[15].u_bank.hold_data[11]``, -270.2 ps), which the repair stage buffers.

The final repair round on the final routes kept most of its setup repair this time: -102.8 ps after the closing full route, -23.6 ps (TNS -256.7 ps) after the round. Its worst endpoints are clock gate enables (``u_ingress_xbar.gen_writer[0].u_gate.u_icg/ENA``, ``gen_link[2].u_link_ingress.u_head_gate.u_icg/ENA``), which see the gate's early clock. After the stage, 131 lines of the slew report remain, the worst at 575 ps on ``_104566_/C2``.

Detailed route
--------------

The route started at 19:45 at 14 threads. Router violations after each iteration:

=========  ===========  ==============
Iteration  Violations   Time (min)
=========  ===========  ==============
0          49,720       28.5
1          6,226        39.0
2          4,534        22.3
=========  ===========  ==============
