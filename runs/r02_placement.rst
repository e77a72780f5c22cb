First placements
================

The design was taken through ``make place`` (floorplan, scan flop swap, power grid, timing- and routability-driven global placement, chain stitching, repair and detailed placement) three times on commit 368247f's RTL. Timing is at the slow corner with ideal clocks and placement parasitics, 28 ps of setup uncertainty and the 5% and 10% derates of the constraints.

Run 1: legalization undid repair
--------------------------------

Repair left the design at +0.4 ps, and detailed placement then moved some bank input registers up to 86 um::

    final |  3 | 73 | 9 | 0 | 4 | +0.0% |   0.416 | ... | gen_link\[1\].u_link_ingress.stored_count\[2\]$_SDFF_PN0_/D
    max displacement           86.2 u
    worst slack max -139.46

The worst paths all ended on ``gen_bank[2].u_bank.input_data`` and ``gen_bank[0].u_bank.input_data``. They start at the bank scheduler's select registers near the middle of the die and end at the west end of the bank row, where a NAND2x1 drove 38.5 fF at a 492 ps slew after legalization. A trial that repaired and legalized once more on the saved database gave -29 ps. The placement stage now repairs a second time after legalization.

Global route of run 1 needed 12 extra iterations and then had no overflow, with 29% of the M2 to M7 resources used (M2 36%, M3 39%, M4 34%, M5 25%, M6 26%, M7 11%) and 1,756,131 um of wire.

Run 2: timing met, scan enable unbuffered
-----------------------------------------

With the second repair the placed design met timing::

    worst slack max 1.17
    tns max 0.00
    Design area 40316 um^2 55% utilization.
    SLVT share 0.0% of 92984 cells

Global route then reported ``Net scan_en has a large fanout of 23546 terminals``. The functional constraints hold ``scan_en`` at 0 by case analysis, so repair saw a constant and never buffered the net, and hold repair would not see the shift paths. The run was stopped during global route. The flow now removes that case analysis (``flow_free_inputs`` in the flow settings) and times ``scan_en`` as an ordinary input. Sign-off still holds it in each mode.

==========================  =========  =========  ======
Run                         WNS (ps)   TNS (ps)   Cells
==========================  =========  =========  ======
1, one repair               -139.5     -642.2     92,065
Trial, second repair        -29.1      -143.2
2, second repair in flow    +1.2       0.0        92,984
==========================  =========  =========  ======
