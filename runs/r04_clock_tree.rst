First clock trees
=================

``make cts`` ran on the run 3 placement (commit 6f916ce's RTL) with the clock tree stage of commit 5dfc677, at 8 threads, in 25 minutes 49 seconds on a loaded machine. Timing is at the slow corner with propagated clocks and placement parasitics.

A first tree on an earlier placement, with the stock tree builder, missed hold by 161 ps and setup by 103 ps after repair, and inserted 15,186 hold buffers. The builder gave the 142 clock gates a shallow tree of their own, so the gated flops arrived at about 426 ps against 580 to 625 ps on the register tree. The SRAM clock buffers were legalized up to 86 um away from the blocked pin channels, so the banks were clocked at about 696 ps. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0133) and changed nothing, and ``-no_insertion_delay`` made the gated flops about 120 ps late.

The clock tree stage now legalizes the tree at once, trims each clock gate's subtree to the register tree's mean arrival in three passes, and hangs each SRAM clock pin on its own buffer outside the pin edge, 50 ps ahead of the register mean. The arrivals before repair:

====================  ======  ========  =========  ========
Sinks                 Count   Min (ps)  Mean (ps)  Max (ps)
====================  ======  ========  =========  ========
Register tree flops    7,501     497.3      520.1     540.2
Gated flops           15,979     497.5      521.7     615.2
Lite flops                92     527.6      532.0     541.4
SRAM clock pins           20     460.9      476.3     495.5
====================  ======  ========  =========  ========

Repair after the tree, with the constraints read again on the built tree::

    worst slack max -87.3      before repair, 877 setup endpoints, 6062 hold
    [INFO RSZ-0032] Inserted 15279 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -58.1
    tns max -1376.7
    worst slack min -7422.0
    tns min -142943.9
    endpoints failing setup 40, hold 603

Setup is within 6% of the period, but hold is not closed. There are 603 endpoints still failing, the hold paths in the report start at about -62 ps on bank input registers, and the worst figure of -7.4 ns has not been traced yet. The eight clock gates that the trim could not pull in arrive up to 40 ps late, and the bank hold-register subtrees spread widest. Global and detailed routing had not finished when this record was written, so no routed timing, DRC count or GDS exists.
