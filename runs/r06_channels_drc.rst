Wide pin channels, detailed route of run 5 and a first DRC
==========================================================

Run 6 took the run 3 netlist (RTL of commit 6f916ce, the same synthesized netlist byte for byte) through the floorplan of commit b581aec, which gives the bank row's spare width to the pin channels, and on to the clock tree and global route in ``build/fp3`` at 4 threads. The power grid of this run is the one before commit e2a0939. At the same time, detailed routing of the run 5 global-route database went on at 11 threads in ``build/rt1``, and a sign-off DRC run judged a GDS streamed from that database before routing. Timing is at the slow corner with propagated clocks after the tree.

Placement with wide channels
----------------------------

With hard blockages in the 9.456 um channels, the first legalization had failed on 594 long-wire buffers over the bank row (see *Clock tree and global route of run 3*). The channel blockages are now soft, and legalization passed in both rounds with no failure::

    Total Placement Failures:          0
    worst slack max 2.47
    tns max 0.00
    Design area 40679 um^2 55% utilization.

The row now ends 0.27 um from the east core edge, so there is no pocket. The placer does not keep logic out of a soft blockage, and 5,693 cells stand inside the eight channels. Global routing at the placement stage had no overflow and 1,611,977 um of wire, against 1,846,832 um for run 3. The floorplan check passes on this placement (9.46 um channels, 0.27 um left east).

Clock tree
----------

The tree stage ran in 31 minutes with the hold repair repeated while it gains::

    [INFO RSZ-0032] Inserted 12387 hold buffers.
    Hold repair 1: 259 endpoints failing
    [INFO RSZ-0032] Inserted 469 hold buffers.
    Hold repair 2: 0 endpoints failing
    worst slack max -44.9
    tns max -1227.7
    worst slack min 3.7
    endpoints failing setup 145, hold 0

Hold is closed at the tree for the first time, with 12,856 buffers against 15,389 in run 5. The worst setup paths start at ``drain1_tready`` and ``drain0_tready``, whose 470 ps input budget leaves about 470 ps for the drain's space counter, and the input pin drives 17.3 fF with a 104 ps slew, since no port had a buffer of its own.

Global route
------------

At the flat 0.15 derating global routing had no overflow, after 30.7 minutes of pin access and 27.5 minutes of routing, but timing on its parasitics is far worse than after the tree::

    worst slack max -537.9
    tns max -107630.9
    worst slack min -12.6
    tns min -270.6

The worst path runs from the ``lite_clk`` register ``u_regs.access_address[4]`` to ``u_config.access_read_data[9]``, and two nets on it take 369 ps and 213 ps. The first (``net15029``) has a half-perimeter of 126 um over four pins but carries 49.2 fF, about 255 um of wire, so the router took it on a detour, and the platform's M2 and M3 resistance (46 and 36 ohm/um) makes such a net slow. The wide channels removed the pocket but not the long nets. The router's layer use points the same way. At the placement stage M2 and M3 were 32.6% and 39.3% used and M7 7.6%.

Detailed route of run 5
-----------------------

The run 5 global-route database (old floorplan, 0.15 derating) was routed in detail at 11 threads, sharing the cores with the run above. The first iteration took 2 hours 0 minutes and left 85,191 violations, most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    Short                0  11810    455   8126     60    994    114    550
    eolKeepOut           0  20160      0   4486      0   4045      0    533
    Recheck             39   7424      0   5755      0   1941      0    677
    Total wire length on LAYER M2 = 298778 um.
    Total wire length on LAYER M3 = 514136 um.
    Total wire length on LAYER M7 = 58736 um.

The second iteration was at 40% after 58 minutes, so the route could not end in the time left, and it was stopped. No routed database, extraction, GDS or whole sign-off run exists yet. The flow now derates M2 and M3 harder (0.5 and 0.4, with 0.2 on M4 and 0.15 above) so that long nets rise to the thicker layers. That setting has been run through global routing only, as described below, and its effect on detailed routing is not known yet.

First DRC
---------

``signoff run --only drc`` on the GDS streamed from the run 5 global-route database (fill, cells, power grid, no signal wires) took 3,299 s at two jobs and failed one judged rule::

    fail rule/V8.S.1-2: 861 of 'Min. spacing between V8 : 57.nm'
    note: the deck ran on 166 of the die's 828 windows
    note: 55936 markers lie in 15 rules that stock blocks break too, and are not judged

The 861 markers are all in the macro supply stacks, which went from the M4 pins to M9 at a 0.078 um cut pitch and so put V8 cuts 38 nm apart. The core grid's own M8-M9 arrays have 74 nm. Commit e2a0939 ends the macro stacks on the M7 straps, which the core grid carries on to M9, and ``check_power_grid`` finds both nets connected on the run 6 floorplan with it. The DRC run has not been repeated on the new grid.

The unjudged markers were looked at on small windows with the kit's own deck. The via enclosure rules (V2.M3.AUX.2 to V7.M8.AUX.2) and M5.W.2 fire on every pdngen stack, and LIG.S.4-5, M1.S.2, V0.S.1 and V1.S.4 fire inside single kit cells (SDFHx1, DFFASRHQNx1, ICGx1, TIEHIx1, TIELOx1) with no grid at all. Sign-off does not judge these rules, since stock blocks break them too, and the grid was left as it is for them.

Placement with port buffers
---------------------------

Run 7 is ``make place`` in ``build/zce`` at 4 threads on commit 4fbefb4, which adds a buffer at every port after the scan stitching and ends the macro supply stacks on M7. A first try with the port buffers set dont_touch stopped in ``repair_design``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output23404/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _014256_

Setup repair now skips buffer removal instead. The run placed 1,263 port buffers, and every port but the two clocks, ``test_mode`` (held by case analysis in both modes) and 60 unread inputs drives exactly one buffer::

    worst slack max 1.29
    tns max 0.00
    Design area 40810 um^2 56% utilization.
    SLVT share 0.1% of 96305 cells

The floorplan check, the scan shift simulation (16 chains) and ``signoff --early`` (lock, placement, exceptions, constrained 19 of 19, sdc 21 of 21) pass on it, and each of the first two fails on its bad input.

The tree stage of ``flow/cts.tcl`` then ran on this placement in 17 minutes at 8 threads::

    [INFO RSZ-0032] Inserted 13342 hold buffers.
    Hold repair 1: 3 endpoints failing
    [INFO RSZ-0032] Inserted 11 hold buffers.
    Hold repair 2: 0 endpoints failing
    worst slack max -39.6
    tns max -118.5
    worst slack min 1.7
    endpoints failing setup 6, hold 0

Global route of run 7 with the harder derating took 9.7 minutes of pin access and 23.8 minutes of routing at 8 threads, with no overflow::

    M2              908402        373470           41.11%             0 /  0 /  0
    M3             1397343        694916           49.73%             0 /  0 /  0
    M7             1550920        162308           10.47%             0 /  0 /  0
    Total          8847665       2728406           30.84%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1855520 um
    worst slack max -320.6
    tns max -52097.0
    worst slack min -5.4

The worst paths are again the register access paths from ``u_regs.access_address`` into ``u_config.access_read_data``.

Setup TNS after the tree fell from -1,228 ps in run 6 to -118.5 ps with the port buffers. The six endpoints left are the drain space counters behind ``drain0_tready`` and ``drain1_tready`` and one behind ``desc_tvalid``, whose 470 ps input budgets leave about 470 ps for the logic.

Global route with harder derating
---------------------------------

The run 6 clock tree database was routed globally again (``build/gr6b``, 8 threads) with derating of 0.5 on M2, 0.4 on M3, 0.2 on M4 and 0.15 above. The router needed three rounds of congestion iterations and took 37.1 minutes after 13.8 minutes of pin access, and it ended with no overflow::

    M2              908511        377676           41.57%             0 /  0 /  0
    M3             1397359        694274           49.68%             0 /  0 /  0
    M5             1893704        583633           30.82%             0 /  0 /  0
    M7             1582671        141933            8.97%             0 /  0 /  0
    Total          8879577       2705869           30.47%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1838084 um
    worst slack max -251.4
    tns max -30597.6
    worst slack min -13.7

Setup is less than half as bad, and the flow now uses this derating. The worst paths still start at the ``lite_clk`` registers ``u_regs.access_address`` and end in the core domain (``u_config.access_read_data``, ``u_completion_queue.count``). The clocks are declared related, so these paths are timed in one core cycle with 78 ps of inter-clock uncertainty, although the address is held for the whole register access. On the worst one a ``NAND2x1`` drives 11 loads with a 222 ps slew and takes 279 ps, a driver that placement sized on short wire estimates and that no repair after the tree has seen. Repair on routed parasitics, and a written multicycle for the register address with a testbench assertion that it is held, are the next steps.

Figures
-------

=====================================  ==================  ===================
Figure                                 Run 5               Run 6
=====================================  ==================  ===================
Placement WNS / TNS (ps)               -0.27 / -0.27       +2.47 / 0.0
Wire at placement global route (um)    1,846,832           1,611,977
Setup after the tree, WNS / TNS (ps)   -58.1 / -1,377      -44.9 / -1,228
Hold after the tree (ps)               -62.4, 584 failing  +3.7, none failing
Hold buffers                           13,703 (+1,686)     12,856
Run 7 after the tree (ps)                                  -39.6 / -118.5, hold +1.7, 13,353 buffers
Run 7 at global route (ps)                                 -320.6 / -52,097, hold -5.4
Setup at global route (ps)             -492.7 / -34,653    -537.9 / -107,631
Same, M2 0.5 and M3 0.4 derating                           -251.4 / -30,598
Hold at global route (ps)              -76.0               -12.6 (-13.7)
=====================================  ==================  ===================

Not done in this run: detailed routing of run 6, extraction, the GDS and a whole sign-off run, hold at the fast corner, and a DRC run on the new power grid.
