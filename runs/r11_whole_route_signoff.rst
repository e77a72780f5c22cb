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
3          241          11.8
4          43           2.8
5, 6       38, 38       0.6 each
7          10           15.9 (first stubborn-tile pass)
8 to 27    6 down to 1  0.0 to 2.7 each
28         0            0.8
=========  ===========  ==============

Detailed routing ended after iteration 28 with 0 violations, in 135.4 minutes at a peak of 36.7 GB, and the antenna check found 0 pin violations. The M2 end-of-line and M2 and M3 short markers of run 13's first iteration (49,793) were the ordinary work of the first iterations, and the markers at the M7 strap via stacks cleared with them, so the grid keeps its M7 straps. The last markers before iteration 7 were 23 M3 spacing and 12 M3 short violations, which the stubborn-tile passes cleared.

Post-route repair, fast round
-----------------------------

The fast round of ``flow/eco.tcl`` ran as a trial on a copy of run 16's ``8_route.odb`` at 3 threads, beside the sign-off. Its first attempt stopped at once on a Tcl name clash (``libs`` is an array in the settings). The second extracted the routes and timed them at FF: setup +262.8 ps, hold -84.0 ps on 1,214 endpoints, worst ``u_regs.s_axil_rdata[19]``. Hold repair took 7.6 minutes and reached +5.0 ps in its own view, at +0.3% of area, leaving 1,664 cells new, moved or resized and 3,260 nets to route again. The incremental global route then ended with congestion, which stopped that attempt with GRT-0116::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now closes the incremental route with ``-allow_congestion`` and leaves the rest to the detailed router. The third attempt got past that point (GRT-0115 as a warning), and its incremental detailed route had done 20% of the first pass after 22 minutes at 3 threads, with 0 violations so far, when it was stopped to give the sign-off its memory (the round held 26.8 GB). After the sign-off, a fourth attempt ran the fast round at 14 threads, the stage's own count. Its repairs took 4.8 minutes and touched the same 1,664 cells and 3,260 nets. Its incremental detailed route then read 2,328,630 violations at 30% of its first pass, six minutes in, with many "marker bloat" warnings on M2, and it was stopped::

    Completing 30% with 2328630 violations.
    elapsed time = 00:06:21, memory = 27539.18 (MB).

At 3 threads the same route had shown 0 violations at 20%, so the count rises in the part of the die that the route reached later. The cause has not been found. One possibility is that the router treats the kept wires of untouched nets around the new cells as its own work. Another is the congested incremental guides. The slow round has not run, and ``make final`` still reads ``8_route.odb``.

Sign-off of the whole route
---------------------------

``make final`` ran on the routed database, and then ``signoff run signoff/zce.toml -j 12 --record`` ran as part of ``scripts/signoff_all.sh`` (the ``--record`` option was added for this run only, to renew ``runs/signoff.csv``), from 22:05 to 23:04::

    SIGNOFF FAIL zce (not signed off): 21 passed; failed: routing, drc, lvs, slack, record; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS and the record failed only on pending rows under which nothing failed any more, and those rows are removed. The checks read:

======================  ===========================================  =============================================
Check                   Run 13 (one routing iteration)               Run 16 (whole route)
======================  ===========================================  =============================================
routing                 37 of 41 items fail, 49,793 router markers    0 violations, 0 shorts, 0 of 109,272 nets open
drc                     21 of 24 rule groups fail                     0 beyond the 17 rules that stock blocks break (99,602 markers there), deck on 166 of 828 windows
lvs                     1,676 shorts                                  0 shorts, 0 of 109,274 nets open
setup, func, SS         -124.3 ps, 677 endpoints                      -7.2 ps, 5 endpoints (TNS -14.7 ps)
hold, func, SS/TT/FF    -26.3 / -38.9 / -44.6 ps                      -2.3 / -8.7 / -21.0 ps (3 / 46 / 431 endpoints)
hold, shift, SS/TT/FF   -26.3 / -38.9 / -44.6 ps                      -4.2 / -8.7 / -17.7 ps (7 / 22 / 412 endpoints)
output hold, func, FF   passed                                        -8.0 ps at ``scan_out[15]``
slew, SS/TT/FF          299 / 141 / 121 pins                          207 / 81 / 74 pins, worst 555 ps
clock slew, TT          104.7 ps, 22 pins                             118.6 ps, 12 pins
IR drop VDD / VSS       passed                                        2.10% / 2.64% of 0.7 V (estimates)
cell area               18,368 um2                                    17,588.5 um2
wire length             1,671,412 um                                  1,710,182 um
======================  ===========================================  =============================================

The worst setup path runs inside drain 0, from a tag slot register to a protection guard register. The fast-corner hold misses start at the lite register read path (``u_config.access_read_data[7]`` to ``u_regs.s_axil_rdata[7]``) and at bank hold registers into their SRAM's write-data pins, which the tree stage and the repair stage do not see, since they time SS only. The slew misses lie on long select nets in the band under the SRAM row. The antenna check is not applicable, since the kit has no antenna rules. The router's own antenna check found 0 pin violations. The IR figures rest on the macros' assumed power and typical-only views.

The project's scripts
---------------------

``scripts/signoff_all.sh`` went on after the sign-off and printed its summary at 23:30, 88 minutes after it started on the routed database (finish, sign-off and scripts). Run 16 took 5 hours 24 minutes from synthesis to that summary, beside CI tests 16 and 17 and the post-route repair trial::

    PASS  flow
    FAIL  signoff (build/signoff-all/signoff.log)
    PASS  floorplan
    PASS  scan-shift
    PASS  reset-xcheck
    PASS  slvt
    PASS  port-clocks
    FAIL  bank-slack (build/signoff-all/bank-slack.log)
    PASS  figures-self-test
    PASS  drain-latency
    PASS  drain-latency-self-test
    PASS  handoff
    PASS  handoff-self-test

- Scan shift: all 16 chains shift (87 to 1,565 flops), 194 s.
- SLVT share: 1,713 of 107,428 standard cells, 1.59%.
- Port clocks: 10 groups, skew 11.7 to 44.8 ps.
- Bank slack: setup met in every bank. Hold at FF misses in 11 bank and column pairs, down to -17.7 ps at ``gen_bank[9].u_bank.u_sram.u_macro/wd_in[54]`` (an estimate, typical SRAM view). The table is in *Zapateado-ZCE integration notes*, section Worst slack per bank.
- Drain latency: 6 cycles from every bank on the RTL and on the scan netlist, 256 timed reads per bank.
- Hand-off: every view agrees with the database. ``doc/pin_order.csv`` agrees on 1,330 pins, and the scan chain list traces 23,560 flops. The hand-off's own IR analysis reads 39.4 mV on VDD (6.25% of 0.63 V) and 28.9 mV on VSS (4.59%) at 190 mW with the timer's default activity. The sign-off's ir check reads 2.10% and 2.64% of 0.7 V at 167.8 mW on the workload run. Both are estimates, and the cause of the difference has not been found.
