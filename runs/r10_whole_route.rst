Repair on the final routes and the first whole detailed route
=============================================================

Run 15 takes run 14's tree database (commit c82f077, on run 13's power grid) through global route, the repair stage and a whole detailed route, at 8 threads for the stages and 14 for detailed routing, with nothing else heavy beside the route. Its tree database was first given the clock rule change of commit 3934564 by a script that clears the rule on the same 880 nets, which is what the tree stage now does last. The repair stage ran with the final repair round of this record. Timing is at the slow corner, in ps, on global-route parasitics unless the stage says otherwise.

Global route repeats
--------------------

Run 13's global route took 63.5 minutes, 45 of them in rounds of ten extra iterations, each of which ended by taking the double-spacing rule off one clock net of the completion queue (GRT-0273, 14 rounds). Run 11 took 16.7 minutes on the same tree database with 2 rounds. Run 15's first global route began the same way and was stopped after its first such round::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_u_completion_queue.gen_record\[25\].record_clock
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_completion_queue.gen_record\[33\].record_clock

The 64 records of the completion queue each have a clock gate, and their trees make 880 of the 3,320 clock nets, with a median length of 21 um, packed into the queue's area. Every clock net had the rule. The tree stage now leaves those 880 nets at default spacing. Run 15's global route then took 13.9 minutes, with two rounds on other nets (a link ingress entry clock and a lite register leaf), and ended without overflow at -114.5 ps (TNS -44,244.8 ps), hold -21.4 ps, against run 13's -189.7 ps on the tree of the earlier commit. The count of rounds still depends on the route, so the stage time can still vary by a few rounds of about 4 minutes.

Repair on the final routes
--------------------------

The repair stage repairs in one incremental window and then routes everything again to clear the overflow that the repairs leave. That full route moves the long nets off the routes that the repairs saw. Run 13 lost its setup repair this way (-1.0 ps before the route, -167.9 ps after). The stage now ends with a round that repairs on the final routes and reroutes only the nets that it touched, leaving whatever overflow remains to the detailed router.

A trial on the 30% repair database of run 11 (4 threads) went from -172.4 ps to -70.0 ps after setup repair and -98.9 ps (TNS -21,647.6 ps) after the touched nets were rerouted, hold +8.3 ps, in 9.2 minutes, with no overflow. A second trial of the round with the fast corner loaded beside the slow one, so that hold would be repaired at FF, had not finished repair_design after 28 minutes (one minute with the slow corner alone) and was stopped. Hold at FF is therefore left to the post-route repair.

Run 15's repair stage:

================================  =========  ============  ==========
Step                              WNS (ps)   TNS (ps)      hold (ps)
================================  =========  ============  ==========
global route                      -114.5     -44,244.8     -21.4
setup repair (9.5 min)            -9.2       (14 ep.)
hold repair, 840 buffers
closing full route (14.2 min)     -90.4
final round, after setup repair   -63.3      -13,493.5
final round, after reroute        -65.4      -8,468.4      -9.2
================================  =========  ============  ==========

The closing full route again took the rule off three clock nets, and the final round took 29.1 minutes, most of it in setup repair. Its worst paths run from the link ingress FIFOs to the writers (``gen_link[3].u_link_ingress.u_head_gate``).

The worst slew pin after the stage, ``_156023_/A`` at 1,121 ps, is also run 13's worst at sign-off (3.41 ns). Its net is a single TIELO cell driving 72 loads across the die, which repair_design only buffers. Placement now gives each tie load a tie cell of its own (``repair_tie_fanout``). Run 15 does not have that change. In the placement of run 16 it made 72 TIELO and 6 TIEHI cells (RSZ-0042), and the stage ended at +1.74 ps.

Why placement reads about 0 ps and global route far less
--------------------------------------------------------

On run 11's databases, the tree stage reads -11.4 ps on placement estimates and the global route -286.6 ps on the same netlist and placement. Timing the global route database with the estimate changed one way at a time:

==================================================================  =========  ============
Case                                                                WNS (ps)   TNS (ps)
==================================================================  =========  ============
placement estimate                                                  -11.4      -89
global-route parasitics on the clock nets only                      -16.1      -129
global-route parasitics on the 8 worst nets only                    -293.5     -34,793
each net's R and C scaled by its routed to Steiner length           -300.8     -59,586
each net's R and C scaled by its per-um difference (layers, vias)   -9.1       -22
==================================================================  =========  ============

The cause is detour, not the resistance or capacitance per micron. Nets of 100 to 200 um are routed at 1.21 times their Steiner length, but of 11,293 nets of 50 um or more, 961 are routed at over 1.5 times, 277 at over 2 and 25 at over 3, and 691 signal nets have guides outside the core. The worst, ``net17738`` (a BUFx2 with 8 loads on the ingress side), is 182 um by Steiner and 661 um routed, along M6 in the margin below the core at y = 1 um, and costs 534 ps in its stage. Most of the overflow logged during the congestion iterations lies in the band under the SRAM row (y = 100 to 140 um). A flat wire model with the router's mean resistance and capacitance per Steiner micron (1.41 and 1.14 times the platform's values) flags 880 of the 1,223 failing endpoints at the tree stage but still misses the detoured nets by up to 480 ps, so the placement and tree stages need timing on a real route, or the band under the SRAM row needs relief. Neither is in this run.

Run 15's detailed route
-----------------------

The whole detailed route of run 15 started at 14 threads with nothing else beside it and was cut off about ten minutes in, in its first iteration, when its machine stopped. Its databases were lost with the machine. Run 16 repeats the flow from synthesis on a clean build.

CI test 16
----------

``.ci/run`` ran on a clean clone of commit c89fa07, with an empty HOME and 6 threads, beside the flow of run 16 at 8 threads. It passed 10 checks and failed 0, in 23.6 minutes. Global placement took 1,236 s (synthesis included), the function checks under ``signoff`` 167 s beside it, and the floorplan check, the scan shift simulation, the reset X-check, their bad inputs and ``signoff run --early`` 168 s side by side.

Not done in this run
--------------------

- The post-route repair at FF and SS (``flow/eco.tcl``) is written but has not run.
- Setup and hold at FF and TT on extracted parasitics, and the sign-off, come after the detailed route.
