Register access change, repair after global route and the run 7 route
======================================================================

Run 8 takes the frozen RTL (commit 19015b3) through placement, the clock tree, global route and the new repair stage in ``build/run8``, at 4 threads up to global route and 2 threads for the repair. At the same time the run 7 global-route database (RTL of commit 4fbefb4) was routed in detail at 14 threads in ``build/zce``. Timing is at the slow corner, in ps, with propagated clocks after the tree.

Register access
---------------

At global route in run 7 the worst paths ran from the ``lite_clk`` register ``u_regs.access_address`` through the register decode of ``zce_config`` into ``u_completion_queue``, timed in one core cycle (-320.6 ps). ``zce_config`` now registers ``access_request`` before it acts, so the address, direction and write data have two core cycles, and ``constraints/zce_func.sdc`` carries the matching multicycle. An assertion in ``zce_config`` checks at every access that those registers did not change at the core edge before it. All 11 testbench runs pass, and a copy of ``zce_config`` that acts on the unregistered request fails the assertion in the smoke and registers runs. ``signoff --early`` on the run 7 placement passes sdc (21 of 21), constrained (19 of 19) and exceptions with the multicycle::

    figures: timed_endpoints=1.2395e+05 exceptions=11 excepted_endpoints=536 max_delays_ns=12.825 multicycles=3

In run 8 no register access path is among the 20 worst after the tree or at global route.

Run 8 up to global route
------------------------

The frozen RTL synthesizes to 94,552 cells (13,786.8 um2), and the floorplan gives the same core as run 7 (343.44 x 213.84 um, 52.3%). Placement ended at -0.47 ps on one endpoint (TNS -0.47 ps), with 96,934 cells. The tree stage took 22 minutes and closed hold with 11,481 buffers (13,353 in run 7)::

    Hold repair 2: 0 endpoints failing
    worst slack max -44.3
    tns max -438.5
    worst slack min 1.4
    endpoints failing setup 26, hold 0

The worst setup paths still start at ``drain1_tready`` and end in the drain space counters. Global route took 51 minutes with no overflow, but on its parasitics timing was worse than in run 7::

    worst slack max -491.6
    tns max -98752.8
    worst slack min -30.1

The worst path starts at the scan flop ``gen_drain[1].u_drain.tag_slot[0][18]`` (an ``SDFHx1``), which drives 46.1 fF over 9 loads at a 597 ps slew into an ``INVx1`` that drives 32.2 fF at 426 ps. The placement estimates did not see the routed length of these nets, and no stage repaired them on routed parasitics, since the tree stage was the last repair.

Repair after global route
-------------------------

``flow/grepair.tcl`` is a new stage between global and detailed routing. On global-route parasitics it runs ``repair_design`` with 10% slew and load margins, then setup repair and hold repair, each inside its own incremental global route, so that only the touched nets are routed again. Tried on run 8 at 2 threads, ``repair_design`` alone took 4.3 minutes, and setup repair on 10% of the failing endpoints 3.5 minutes more:

===============================================  ==========  ===========  =========
Run 8, global-route parasitics                   WNS (ps)    TNS (ps)     hold (ps)
===============================================  ==========  ===========  =========
After global route                               -491.6      -98,752.8    -30.1
After ``repair_design``                          -118.8      -56,875.1    -31.4
After setup repair on 10% of the endpoints       -81.7       -14,770.1    -31.4
===============================================  ==========  ===========  =========

After ``repair_design`` the worst path runs from the core reset synchronizer into the ingress crossbar's data registers, and after setup repair from ``drain0_tready`` and inside ``u_zone_serializer`` (the LBA sum into ``first_lba`` and ``w_record_lba``, -70 ps).

Run 8 then ran the whole repair stage (commit 7efd5cb) at 2 threads, with setup repair on every failing endpoint and hold repair at the tree's 10 ps margin. It took 4.0, 15.8 and 24.6 minutes, added 1,093 buffers for slew and load, 95 for setup and 3,048 for hold, and left::

    worst slack max -60.2
    tns max -4956.5
    worst slack min 8.5
    tns min 0.0

``build/run8/7_repair.odb`` is ready for detailed routing, which has not run.

Detailed route of run 7
-----------------------

Run 7's global-route database was routed at 14 threads with no repair after the tree. The first iteration took 60 minutes and left 51,142 violations (85,191 in run 5 with the flat derating), and the second had done a tenth after 13 minutes, so the whole route could not end in this sitting. ``ZCE_DROUTE_END_ITER`` now ends the router after a given iteration (0 for the first only), and ``ZCE_DROUTE_CONTINUE`` starts a later part from ``8_route.odb``, which has not been tried. The run that wrote ``8_route.odb`` took 70.2 minutes in all::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   4786    167   4086     40    312    139    693     31    412      8     20
    eolKeepOut           0  12252      0    939      0   1916      0    455      0    304      0     27
    Recheck             32   6968      0   5256      0   1947      0    660      0    115      0     22
    Total wire length = 1545282 um.

.. image:: route_drc.png

The picture (``scripts/place_picture.py --drc``) draws the router's markers in orange over the cells of ``8_route.odb``, with the macros in blue. The markers lie over the whole logic mass between the bank row and the south edge, thickest along the bank row, while the lower corners of the core hold few cells. A likely cause, not yet tested, is that the placer packs the logic around the two middle macro pairs at its target density of 0.60. The next step is a lower or padded placement density, judged at global route by the congestion map before another detailed route.

Finish
------

``flow/finish.tcl`` placed 178,965 fillers, wrote the DEF and streamed the GDS with vias on V1 to V8 in about a minute, then extracted it. The flow's own report at the slow corner, with the SPEF from ``extract_parasitics``, gives setup -131.9 ps (TNS -24.3 ns) and hold -18.0 ps, against -320.6 ps at global route. Its own IR analysis (``analyze_power_grid`` with the flow's default sources) reads 6.89% on VDD and 7.85% on VSS at 166.5 mW without the macros' locked power. Sign-off feeds both nets over their 16 M9 pin shapes and passes IR, so the flow's figure is not a sign-off figure.

Whole sign-off run
------------------

``signoff run signoff/zce.toml -j 12 --record`` ran on run 7's ``final.odb`` and ``final.gds`` from a checkout of commit 4e5cc7a, whose RTL, constraints and sign-off configuration are the ones run 7 was built from. It took 125 minutes and ended SIGNOFF FAIL::

    PASS lock size placement design bench grid coverage equiv gatesim mutants parasitics corners power macros ir exceptions constrained sdc goals
    FAIL structure crossings lvs electrical slack drc routing clocks rtl
    N/A  frozen rebuilt antenna levels faults record
    figures: power_mw=168.89 setup_slack_ns=-0.22622 hold_slack_ns=-0.75019 wire_length_um=1.5453e+06

===============  ==============================================================================
Check            Miss
===============  ==============================================================================
slack            setup -226.2 ps at SS (1,004 endpoints), hold at every corner (FF -44.9 ps, 4,217 endpoints), shift-mode hold -750.2 ps
electrical       2,010 pins over the specification's slew limit at SS (worst 3.27 ns), 3 to 4 over its load limit
clocks           56 clock pins over 60 ps of slew at TT, and ``lite_clk`` registers at 1.15 ns in shift mode against a mean of 0.45 ns
lvs, drc         1,546 shorts, and 22 DRC rules on 166 of 828 windows
routing          39 of 43 router-checker items
rtl              4,084 registers and 118 macro inputs differ from the RTL in the proof, not investigated
structure        60 ignored inputs and the constant low response bit, since listed in ``signoff/zce.toml``
crossings        the reset synchronizers in shift mode, since listed
===============  ==============================================================================

With the listed inputs and the shift-mode reset crossing, ``signoff run --only structure,crossings`` on the same database passes both. The other misses stand in ``signoff/pending``. The rtl miss is odd beside the passing equiv and gatesim checks and has not been looked into.

On run 7, ``make slvt`` passes (1.08%), ``make port-clocks`` reports skew of 8 to 35 ps over 10 groups, ``make scan-sim`` shifts all 16 chains of ``final.odb``, and ``make bank-slack`` fails (bank 14 request setup -131.9 ps, hold down to -6.6 ps on 10 banks). ``make handoff`` was not run on the routed database, and ``make signoff`` has not run from a clean checkout.
