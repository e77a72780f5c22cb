Clock tree and global route of run 3
====================================

This run took the run 3 placement (commit 6f916ce's RTL) through the clock tree, global route and detailed route stages in ``build/cts2``, with the stage scripts of the commit that adds this record. The clock tree stage ran before its hold repair was given ``-max_buffer_percent 40``, and a rerun with it is described below. Timing is at the slow corner with propagated clocks.

Hold on lite_clk flops
----------------------

The -7.4 ns hold figure of *First clock trees* came from the flow's own constraint on ``scan_en``. Its hold multicycle counted launch-clock cycles, so for a ``lite_clk`` capture the hold edge landed 9 core cycles (8,474 ps) after the launch edge::

    scan_en (input port clocked by core_clk) -> u_regs.access_write_data[19]/SE (lite_clk)
      8474.4 8474.4   clock lite_clk (rise edge)
                            -7897.6   slack (VIOLATED)

Repair had strung chains of more than 50 hold buffers on the ``scan_en`` tree to meet it. ``flow/scan_enable.tcl`` now gives both multicycle paths with ``-end``, which returns the hold edge to the launch edge for both clocks. Sign-off holds ``scan_en`` by case analysis, so the figure never reached a sign-off check.

Clock tree
----------

The tree and its arrivals are those of *First clock trees* (the builder is deterministic at a fixed thread count). After repair, in 25 minutes 54 seconds::

    worst slack max -58.1
    tns max -1376.7
    worst slack min -62.4
    tns min -8894.5
    endpoints failing setup 40, hold 584
    [INFO RSZ-0032] Inserted 13703 hold buffers.

The hold endpoints left are the read-return port registers (507 of ``port_data``, 15 to 27 ps short, against a budget counted from the register mean while these registers arrive about 35 ps after it) and scan hops into the hold registers of bank 4, whose gated subtree reaches 615 ps through a long-wire buffer. A second ``repair_timing -hold`` in a separate session on this database inserted 1,686 more buffers and closed hold at the 10 ps margin, so the first call stops early rather than for lack of room. The same stage with ``-max_buffer_percent 40`` (build/cts3) again stopped at 13,703 buffers, so the limit was not the cause. The flow keeps the higher limit, and calling the repair twice is left for the next run.

Global route
------------

At the derating of 0.25, global routing failed after three rounds of 10 congestion iterations and 65 minutes, with 530 overflows, 479 of them on M6, over and between the macros of banks 12 to 15, where the bank pin channels escape east::

    M6             1439681        400580           27.82%             6 /  0 / 479
    Total          9154749       3250569           35.51%            12 /  0 / 530
    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%

At 0.15 the same database routed with no overflow in 21.9 minutes (with 11.4 minutes of pin access before it)::

    M2             1558675        614073           39.40%             0 /  0 /  0
    M3             1999255        878202           43.93%             0 /  0 /  0
    M6             1642600        359954           21.91%             0 /  0 /  0
    Total         10301482       2973568           28.87%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2012150 um

Timing on global route parasitics is far worse than after the tree::

    worst slack max -492.7
    tns max -34653.0
    worst slack min -76.0
    tns min -14612.8

Of the 890 failing setup endpoints, the largest groups are the ingress crossbar's writer data (128 of the first 300) and the bank hold registers (90). The worst path runs from the bank scheduler's select register to bank 2's hold register through buffered long nets, and two of its wire segments take 366 ps and 434 ps, which points at nets that the router took on a long detour or on the thin lower layers. Repair at this stage reroutes after each move, and its first iteration over the 890 endpoints had not ended after 25 minutes, so the run was stopped there and ``flow/groute.tcl`` now only reports timing.

=====================================  ===============  =================
Figure                                 After the tree   Global route
=====================================  ===============  =================
Setup WNS / TNS (ps)                   -58.1 / -1,377   -492.7 / -34,653
Hold WNS / TNS (ps)                    -62.4 / -8,895   -76.0 / -14,613
Setup / hold endpoints failing         40 / 584         890 / not counted
Hold buffers                           13,703           13,703
Overflow                                                0 (at 0.15)
=====================================  ===============  =================

Cause of the long nets
----------------------

The bank row is 16 macros of 16.72 um and 8 pin channels of 4 um, 299.5 um in all, flush with the west end of a 343.44 um core. That leaves a pocket of about 42 by 84 um at the east end of the row, the only standard-cell area at the height of the banks. The placer filled it with 4,610 cells, among them 40 to 86 of the 150 named registers of each of banks 6 to 15, and the bank 2 input multiplexers of the worst path stand at x = 332 um, about 275 um from bank 2's pin channel. A query of the global-route guides of that path's nets shows why they are slow: the net of ``wire24002`` runs 145 um on M2 and 201 um on M3, the thin layers::

    driver wire24002 BUFx16f_ASAP7_75t_L at 233.928 131.76
       load _109278_ OA222x2_ASAP7_75t_L 332.154 203.31
       guides {'M1': 3.4, 'M2': 145.3, 'M3': 201.2, 'M4': 68.4, 'M5': 2.8}

The same pocket and the narrow channels beside banks 12 to 15 are where global routing overflowed at the derating of 0.25. The fix belongs in the floorplan. The spare 44 um of the row can be spread over the pin channels, which then give the pins more escape and can hold the input registers of the banks, or the pocket can be blocked.

A first try, commit 3f144fe (kept off the main line), gives the channels the spare width, 9.456 um each, and moves the M7 and M9 straps to start 8 um into an even bank, since at the old offset pdngen dropped 872 via stacks on the odd banks' pin edges (PDN-0195). The floorplan check, the power grid and ``signoff --early`` pass on it. Placement then stopped at its first legalization::

    [INFO DPL-0034] Detailed placement failed on the following 594 instances:
    [INFO DPL-0035]  wire22475
    [ERROR DPL-0036] Detailed placement failed.

The 594 cells are long-wire buffers that ``repair_design`` put inside the hard-blocked channels, which are now too wide and too tall for the legalizer to reach a legal site. A soft blockage, or channels open to the banks' own registers, is the next step.

Detailed route
--------------

Detailed routing of this database (``flow/droute.tcl`` at 14 threads) reached 80% of its first iteration after 48 minutes with 55,253 violations. It was stopped there, since it could not end before the session did and the floorplan must change anyway, so no routed database, extraction, GDS or sign-off run exists from this run. The finishing stage was run once on the global-route database instead. Fill (after the SLVT fillers were added, see below), the DEF and a GDS with vias on V1 to V8 came out, and the stage stopped, as it must, at the extraction of unrouted nets.

``filler_placement`` had first stopped with ``DPL-0050 No fillers found for SLVTN``, because timing repair adds SLVT cells, so the filler list now has the SLVT fillers too.

Not done in this run: hold at the fast corner, timing repair after the tree's second hold pass, and the cause of the long wire segments, which needs the routed and extracted database.
