Placement of the current RTL
============================

Run 3 took commit 6f916ce through ``make place`` in a clean worktree at 8 threads. The RTL now has the staging hold registers and the second candidate beat per link, the read-return restart rules and the gated ``tuser``. The placement stage frees ``scan_en`` and gives it ten cycles, as *First placements* and the flow settings explain.

A first attempt on commit 5202df1 freed ``scan_en`` without the ten cycles. Its input budget and a buffer tree of 23,000 pins then failed nearly every flop::

    [INFO RSZ-0094] Found 21621 endpoints with setup violations.
    0* | ... | -1313.236 | ... | 18715 | gen_drain\[1\].u_drain.gen_entry\[1\].wor...

That run was stopped during repair. With the multicycle path, repair started from 356 violating endpoints and ended as follows::

    [INFO RSZ-0094] Found 17 endpoints with setup violations.
    final | 1 | 30 | 4 | 0 | 4 | +0.0% | -3.525 | -32326.0 | -4.6 | 2 | u_slot_table.state\[1\]\[5\]$_SDFFCE_PP0P_/D
    worst slack max -0.27
    tns max -0.27
    Design area 40749 um^2 55% utilization.

The single failing endpoint is a slot state register, 0.27 ps short, against the allowance of 47 ps (5% of the period) at this stage. The worst paths are in build/zce/reports/5_place_paths.txt of the run.

=======================================  ==================================
Figure                                   Run 3
=======================================  ==================================
Cells at synthesis (no macros)           94,393
Cells after placement (no taps, macros)  96,331
Flip-flops                               23,568
Core                                     343.44 x 213.84 um (1.606:1)
Starting utilization                     52.3%
SLVT share                               0.2% of cells
Setup WNS / TNS, slow corner             -0.27 ps / -0.27 ps
Scan chains                              15 of 1,565 or 1,566 flops, 1 of 90
=======================================  ==================================

Global route on M2 to M7 took 23 minutes on a loaded machine, needed about ten extra iterations and then left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1368744        500659           36.58%             0 /  0 /  0
    M3             1840151        738319           40.12%             0 /  0 /  0
    M4             1450908        518840           35.76%             0 /  0 /  0
    M5             1670149        427050           25.57%             0 /  0 /  0
    M6             1439681        401818           27.91%             0 /  0 /  0
    M7             1385247        168289           12.15%             0 /  0 /  0
    Total          9154880       2754975           30.09%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1846832 um

With no overflow the router wrote no congestion map, so the table above is the record. The pin channels between bank pairs and the area under the bank row are the densest parts of the placement picture.

``scripts/check_floorplan.py`` passed every item on this run. Timing is with ideal clocks and placement parasitics, so hold and clock skew are not judged here.
