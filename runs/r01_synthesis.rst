First synthesis and the bank count
==================================

The full RTL of commit d72e2a9 was synthesized with ``make synth`` (Yosys 0.69, flat, LVT at the slow corner, ABC at a 900 ps target) at both ends of the accepted bank range. Counts are from Yosys ``stat`` and exclude the SRAM macros. The logic count also leaves out the buffers that ABC and ``insbuf`` add and the tie cells.

=========  ======  =============  ================  ==========  ===========================
NUM_BANKS  Macros  Cells, total   Cells, no buffer  Flip-flops  Standard-cell area (um2)
=========  ======  =============  ================  ==========  ===========================
16         20      91,652         82,372            23,327      12,897
12         16      83,359         74,957            21,855      11,708
=========  ======  =============  ================  ==========  ===========================

Both counts are well above the estimate of about 50,000 cells. Flip-flops are more than a quarter of the cells. The four link ingress FIFOs hold about 5,300 and the 64-record completion queue about 5,000, since the plan gives neither an SRAM. Twelve banks would come nearer the estimate, but the requirements fix the block at 20 SRAM macros, which is 16 staging banks, and dropping four banks removes only 7,400 cells. ``NUM_BANKS`` therefore stays at 16. Both counts are under the specification's limit of 100,000 cells.

The 16-bank netlist took 1 minute 56 seconds. The 12-bank netlist was synthesized only for the count and was not placed, and its testbench throughput was not measured.
