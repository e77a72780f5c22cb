Zapateado-ZCE specification
===========================

Zapateado-ZCE is the zone copy engine of a ZNS NVMe SSD controller. It executes NVMe Simple Copy commands and host zone appends into zoned namespaces. For each command it reserves a contiguous range in the destination zone, stages each 4 KB block in one of 16 slots, and sends the finished blocks out on two drain ports in write-pointer order for each zone. What you see at the ports and registers is given in *Zapateado-ZCE interface*.

The block is built flat in the ASAP7 PDK as one level named ``zce`` with the top module ``zce_top``. It contains about 50,000 standard cells and 20 SRAM macros. The core clock is constrained at 941.6 ps, which meets the 943 ps (1.06 GHz) target at the SS corner (0.63 V, 100 C). Hold is also checked at the FF corner.

Data flow
---------

Copy descriptors arrive on ``desc_`` and are split into extents, which wait in the extent queue. The zone serializer reserves a destination range for each extent and for each append header. The block sequencer then gives each reserved block a slot. The slot of a copy block goes out with a read request to the flash back end, and its 257 beats come back out of order on the four read-return links. An append block is written from the ``app_`` stream. When a slot holds all of its beats, a drain reads it out, checks the guard and rewrites the reference tag.

The units are one module a file, named ``zce_*``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``zce_desc_parser``
     - Accepts descriptor packets and pushes one extent for each range beat.
   * - ``zce_extent_queue``
     - FIFO of 128 extents of 128 bits in two ``fakeram7_128x64`` macros side by side. One access a cycle, pop before push, and a two-entry output buffer.
   * - ``zce_append_intake``
     - Accepts append packets, raises one reservation for each header and writes each block into a slot that it asks for when the block's first beat arrives. It holds at most two slots.
   * - ``zce_zone_serializer``
     - Reservation pipeline over the zone tables in two ``fakeram_256x64`` macros (see `Zone serializer`_).
   * - ``zce_block_sequencer``
     - Gives free slots to granted blocks. Copy blocks get slots in grant order, append blocks when the intake asks. Within one zone a block gets a slot only after every older block of that zone has one.
   * - ``zce_read_requester``
     - Issues one read request for each copy block on ``rdreq_``.
   * - ``zce_link_ingress`` (4)
     - Input register, credit FIFO of 8 beats and credit return for one read-return link. It offers the scheduler its head beat and the beat behind it.
   * - ``zce_slot_table``
     - For each slot: state, beat count, zone and LBA, age within the zone, error flags, the stored guard and application tag, and the age that firmware reads.
   * - ``zce_bank_scheduler``
     - Grants each bank one drain read and one write a cycle and decides in which cycle each held write reaches its macro. Drain reads come first (drain 0 over drain 1), then the writers in round robin. A refused accessor keeps its request and retries.
   * - ``zce_ingress_xbar``
     - Broadcasts the beats of the five writers (four links and the append intake) along the bank row, with a write mux at the foot of each bank.
   * - ``zce_staging_bank`` (16)
     - Hold register for one write, read address register, one ``fakeram_256x128`` behind its wrapper, and the read capture into the egress.
   * - ``zce_egress_xbar``
     - For each drain, a 4:1 AND-OR at each group of four banks into a group register, then one 128-bit OR chain along the band to the drain. All banks pass the same stages.
   * - ``zce_drain`` (2)
     - Takes the next eligible block, issues one staging read a cycle, checks the CRC-16 guard, rewrites the reference tag and buffers its output for ``tready``.
   * - ``zce_completion_queue``
     - Completion records of copies and appends, in the core domain.
   * - ``zce_config``
     - Configuration, status and zone table requests in the core domain, reset by ``rst_n`` only.
   * - ``zce_regs``
     - AXI4-Lite slave in the ``lite_clk`` domain with the channel state, the read data register and the ``irq`` register.
   * - ``zce_sram_*``, ``zce_clock_gate``, ``zce_clock_mux``, ``zce_reset_sync``
     - Wrappers for the macros, the ICG cell, the test clock mux and the reset synchronizers.

``NUM_BANKS`` is the parameter that sizes the design. It is planned at 16 and may be set from 12 to 16 after the first synthesis, to come nearest 50,000 cells. The slot count equals ``NUM_BANKS``, while the drain throughput does not depend on it.

Staging
-------

The sixteen ``fakeram_256x128`` banks hold sixteen slots of 256 beats. The beats are interleaved, and beat ``i`` (0 to 255) of slot ``s`` is stored in bank ``(s + i) mod NUM_BANKS`` at address ``i``. Beat 0 of slot ``s`` is therefore in bank ``s``. Beat 256, the protection beat, is kept in the slot table and not in a bank.

A drain that reads a slot in beat order moves to the next bank each cycle. Two drains that advance together stay out of phase and do not address the same bank. A drain that starts a block, or resumes after its output FIFO was full, waits one cycle when it would be in phase with the other drain. A collision that still occurs is refused to drain 1, which retries in the next cycle.

Each macro takes one access a cycle, and a drain read always has it. A write does not wait for a free macro. Counting cycles from its grant as in `Pipeline and latency`_, it reaches the bank's hold register in cycle 1, as a read reaches the read address register, and it is written to the macro in the first cycle from cycle 2 on in which no drain reads that bank. The scheduler grants a write to a bank only when the hold register will be free by the time the write arrives, so each bank takes at most one write a cycle and holds at most one beat. The bank itself keeps no hold state. The scheduler keeps it and sends each bank its macro access.

Two writers that want the same bank in one cycle still collide, and so does a write to a bank whose held beat is still waiting. When a link's head beat is refused, the scheduler can take the data beat behind it instead, provided that its bank is free and no head beat and no earlier link asks for that bank. The beats of a link can therefore reach the banks in another order than on the link, which the interleave allows. With the copy data on the four links, each drain keeps 257 cycles a block. Two links that carry all copy data leave no spare input rate, so every cycle that a link loses to a bank wait is lost at the drains, and each drain keeps 257 cycles a block only while the beats of each request stay on one link.

A drain never reads a beat that is still held. Each drain reads a bank at most twice in any five cycles, once at the end of a block and once at the start of the next, so the two drains read one bank in at most four cycles in a row. A held write therefore waits through at most four reads. The slot table counts a beat when it is granted, so the first read of a completed slot addresses its macro in cycle 6 at the earliest, counted from the grant of the slot's last beat. If that bank had been read in each of cycles 2 to 5, this read would be the fifth in a row. The held beat has therefore always been written first. An assertion in the scheduler checks the four-cycle bound in every testbench run.

Drains
------

A drain sends a block as 256 data beats and the protection beat, so it needs 256 staging reads in 257 output cycles. The one cycle to spare in each block absorbs the phase wait or a refused read without costing an output cycle, and each port sustains one block every 257 cycles.

A block is eligible when it is complete and every older block of its zone has been taken by a drain. Each drain takes the oldest eligible block, the one whose slot was given out first, and drain 0 takes it when both are free. A block that waits for its data therefore holds up only its own zone, but a drain that holds a beat for the other drain waits as long as the other port is stalled. A drain holds the ``tlast`` beat of a block until the other drain has sent the ``tlast`` of the older block of the same zone, so the ``tlast`` beats of one zone on the two ports together follow the write pointer even when one port is held off. As a consequence, the receiver must accept the two ports independently.

In the same way, a drain holds the first beat of a block until the other drain has shown the first beat of the older block of the same zone. Both holds end two cycles after the other drain's beat. Two busy drains that take alternate blocks of one zone settle two cycles apart under the ``tlast`` rule, and at that distance neither rule costs an output cycle.

The guard is CRC-16 T10-DIF (polynomial 0x8BB7) over the 4096 data bytes. It is computed on the fly, 128 bits a cycle, and compared with the stored guard when the drain forms the protection beat. The reference tag is replaced by bits [31:0] of the destination LBA.

Zone serializer
---------------

Table A holds the zone start LBA bits [59:20] and the capacity of each of the 256 zones (61 of its 64 bits). Table B holds the write pointer (21 bits) and the state (2 bits). Zones are at most 2^20 blocks and aligned to 2^20, so the destination LBA is the zone start bits followed by the 20-bit write pointer, with no adder. A valid bit for each zone is kept in flops beside the tables. It is cleared by a core reset and set by a firmware table write, and a reservation into a zone whose bit is clear is rejected with status 1. The macro contents survive a core reset, but a zone that was written before the reset can have a write pointer past its last drained block, so firmware must load its true write pointer again.

Firmware table writes and reads enter the same pipeline as reservations and are ordered with them.

=======  =====================================================================================
Stage    Work
=======  =====================================================================================
R0       One request is chosen: a firmware table access, then the next extent of a copy that has started reserving, then copy extents and append headers in turn. Both tables are read, unless R1 holds the same zone.
R1       The macros are read.
R2       The entry is taken from the youngest older request for the same zone that is in W or retired in the previous cycle (the last-write register), else from the macro read. ``wp + length`` is formed and checked against the valid bit, the state and the capacity, and the grant or rejection is registered.
W        The new write pointer and state are written to table B.
=======  =====================================================================================

The R2 result register feeds its own adder input. Reservations into one zone on consecutive cycles therefore pass through one 20-bit add and one bypass mux in a cycle, and a stream into one zone does not stall. A table read cannot issue in a cycle in which W writes, so requests to different zones can wait behind the writes.

The extents of a copy are reserved one after another with no other reservation between them, so the destination of a copy stays contiguous. When an extent is rejected, an abort flag carried with the R2 result rejects every later extent of that command with the same status. Without it, a zone with capacity 1000 and write pointer 990 would take extents of 5, 8 and 3 blocks as [990, 995), a rejection and [995, 998), which no longer lays the copy out as its ranges.

The pipeline and the message-level protocol (reservations, slot allocation, credit links with out-of-order beats, per-zone drain order with the ``tlast`` rule, slot release, and a core reset with ``rdreq_active``) are model-checked in Murphi at the smallest sizes at which requests collide (see *Model checking*). You run both models with ``make model``.

Reference model
---------------

``model/zce_model.py`` models the block at the level of transfers, in the order in which they happen rather than cycle by cycle. It covers the zone table with its valid bits, the reservation and abort rules, descriptor and append parsing with malformed packets, slot allocation order, the read returns, the drain packets and their order, the completion records and the register map. An event that the design refuses or never produces raises ``ModelError``, and a value that the interface leaves undefined is returned with a mask of its known bits. You run its tests with ``python3 -m unittest discover -s model -v``.

The interface leaves a few cases open. The design and the model decide them as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Decision
   * - A read-return beat for a slot that holds an append block
     - Dropped and counted as a stray beat.
   * - A stray beat with ``error`` set
     - Sets ``IRQ_STATUS.READ_ERROR`` like a stored one.
   * - An early ``app_tlast`` on the protection beat of a block that is not the last
     - That block counts as cut short and drains with the error flag.
   * - The guard check of a block cut short
     - Not defined, so ``GUARD`` and ``GUARD_ERRORS`` are not predicted after it.
   * - ``app_tlast`` on an append header
     - Status 4, not counted as a format error.
   * - ``app_tready`` after an early ``tlast``
     - Low until every later block of the packet has its slot.
   * - Counter saturation
     - At 0xFFFF_FFFF.
   * - ``CPL_HEAD`` and ``CPL_LBA_*`` with no record, zone and age of a free slot, reads of write-only registers
     - Not defined (write-only registers read 0 in the model).

Clocks
------

============  ============  ===========  ======================================
Clock         Port          Period       Domain
============  ============  ===========  ======================================
``core_clk``  ``clk``       941.6 ps     Everything except ``zce_regs``
``lite_clk``  ``lite_clk``  1883.2 ps    ``zce_regs`` and the AXI4-Lite port
============  ============  ===========  ======================================

``lite_clk`` is the core clock divided by two in the SoC. It arrives edge-aligned and synchronous, and the two clocks are timed together as related clocks, so the crossing between them needs no synchronizer. The AXI4-Lite side runs at 531 MHz, whose period is 1883.2 ps. Half of that is 941.6 ps, which meets the 943 ps target. A core period of 943 ps would give 1886 ps (530.2 MHz) for the divided clock, which is not 531 MHz. ``irq`` is registered on ``lite_clk`` in ``zce_regs``, because a flop on ``core_clk`` would leave it only half a ``lite_clk`` period against its 950 ps budget.

The two clock pins may differ by up to 50 ps. The ``func`` constraints add inter-clock uncertainty for that skew in both directions, for setup and for hold, on top of the 28 ps setup and 8 ps hold uncertainty of each clock.

A register access crosses from ``zce_regs`` to ``zce_config`` as a request level with the address, direction and write data beside it. ``zce_regs`` loads all of them at the ``lite_clk`` edge that raises the request and holds them until the acknowledge. ``zce_config`` registers the request and acts on the access at the second core edge after that ``lite_clk`` edge, so the ``func`` constraints give the address, direction and write data registers two core cycles, and only the request bit is timed in one. The testbench checks at every access that those registers did not change one core cycle before it. With one cycle, the paths from the address through the register decode into the completion queue missed setup by 320.6 ps at global route (run 7).

Resets
------

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite interface. Each is asserted asynchronously and released through a ``zce_reset_sync`` synchronizer in its own domain. All other flops take a synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Every ready, valid, credit and active output is ANDed with the asynchronously asserted synchronizer output of its domain, so it drops in the cycle in which the reset asserts and no transfer completes at the next edge.

The read-return links restart later than the other ports. ``zce_read_requester`` counts 16 cycles after the core reset is released and raises ``rdreq_active`` in the 17th, so even the shortest reset leaves the back end more than the 12 cycles that it has to stop sending. While the links are closed, ``rdreq_valid`` stays low and each ``zce_link_ingress`` drops the beats at its input register, so they reach no counter. Each link holds its eight credits until it opens and returns them one a cycle from the cycle after the one in which ``rdreq_active`` rises.

The configuration lives in ``zce_config`` in the core domain, so an AXI4-Lite reset leaves the core and its traffic untouched. Completion records are read without side effects and removed by sequence number, so a response lost to an AXI4-Lite reset can be read again. After an AXI4-Lite reset the port stays closed until the core side has finished any access from before the reset.

Modes and scan
--------------

=======  =============  ===========  ====================================================
Mode     ``test_mode``  ``scan_en``  Clocks
=======  =============  ===========  ====================================================
func     0              0            Both clocks at speed
shift    1              free         ``clk`` at 100 MHz (10 ns) clocks all flops
=======  =============  ===========  ====================================================

In ``shift`` mode ``zce_clock_mux`` clocks the ``lite_clk`` flops from ``clk``, so one scan clock serves all chains. The constraints of that mode leave ``scan_en`` free, so both the shift paths and the capture paths through the muxed clock are timed.

Scan is full except for the reset synchronizers. After synthesis each ``DFFHQNx1`` flop is swapped for ``SDFHx1``, and the chains are stitched in placement order, with the flops of each clock gate kept together, so that few links of a chain change clock group (162 in run 14). There are 16 chains from ``scan_in[k]`` to ``scan_out[k]``, of balanced length, and the ``lite_clk`` flops form a chain of their own. No chain ends on the first stage of a synchronizer. The clock gates are ``ICGx1_ASAP7_75t_L`` cells behind ``zce_clock_gate``, with SE tied to ``scan_en``. Note that the ``SDFHx1`` cell has only a QN output, so the data are inverted at each stage of a chain.

Floorplan
---------

The die is a rectangle with an aspect ratio of 1.6:1 and the long edge south, where the fabric router abuts. The starting utilization is 52%, counted as the synthesized standard-cell area plus the macro area over the core area, for the netlist as it enters placement.

=====================  =====  ==============  ==============
Macro                  Count  Size (um)       Area (um2)
=====================  =====  ==============  ==============
``fakeram_256x128``    16     16.72 x 84.0    22,471.7
``fakeram_256x64``     2      16.72 x 42.0    1,404.5
``fakeram7_128x64``    2      16.72 x 21.6    722.3
Total                  20                     24,598.5
=====================  =====  ==============  ==============

About 50,000 cells at an average of 0.13 um2 give an estimated 6,500 um2 of standard cells. The core area is then (24,598 + 6,500) / 0.52 = 59,800 um2. The width is the square root of 1.6 x 59,800, which is 309 um, and the height is 309 / 1.6 = 193 um.

The frozen RTL synthesizes to 13,786.8 um2 of standard cells (run 8). With the macros this is 38,385.3 um2, and 38,385.3 / 0.52 = 73,818 um2 of core. The floorplan rounds each side to a multiple of 2.16 um (8 rows, 40 sites, 45 M4 tracks). The width is the square root of 1.6 x 73,818, which is 343.7 um and rounds to 159 x 2.16 = 343.44 um, and the height is 343.44 / 1.6 = 214.65 um, which rounds to 99 x 2.16 = 213.84 um. A margin of 4.32 um on every side gives the die.

=====================  ==============================================================
Core                   343.44 x 213.84 um (73,441.2 um2), 1.606:1, 52.3% utilization
Die                    352.08 x 222.48 um, core at (4.32, 4.32)
=====================  ==============================================================

Bank row
~~~~~~~~

The staging banks are placed in one row along the north edge in index order, bank 0 at the west end, as eight mirrored pairs. In each pair the west bank is placed MY and the east bank R0, so their pin edges face a shared channel. The channels carry soft placement blockages only, because a repair buffer over the bank row may have no other legal row within the legalizer's reach. The placer does not keep logic out of a soft blockage, so the channels also hold cells (5,693 in run 6), beside the bank pins that most of them serve. The channels take the width that the macros leave (at least 4 um each), which makes the row run from end to end of the core. At the synthesized size the core is 343.44 um wide, which gives channels of (343.44 - 16 x 16.72) / 8 = 9.49 um, rounded down to 9.456 um on the 48 nm track pitch. With 4 um channels the row was 299.5 um long, and in run 3 the placer filled the pocket east of it with bank registers up to 275 um from their banks. At 52% the row alone fits only with at least 4,560 um2 of cells (a core width of 299.5 um). If the first synthesis gives a die that is too narrow, the floorplan is redesigned before placement, for example by moving the westmost pair below the row at its west end.

The macros obstruct M1 to M4 only, so their nets leave over the banks on M5 to M7. The read data pins of a bank are at its south end and its write data pins in the middle. The fakeram inputs need about 50 ps of hold at every corner, which takes about five buffers for each input, and these are placed in the band below the row.

Band
~~~~

Below the row lies a band of bank-local logic: the bank input registers, the write muxes, the egress chain registers and the hold buffers. It is sized from the nets that run east to west through it.

========================================  ==========
Net group                                 Nets
========================================  ==========
Write broadcast (5 writers x about 138)   690
Egress OR chains (2 x 128)                256
Control and grants                        about 100
Total                                     about 1,050
========================================  ==========

The horizontal layers in the band are M4 (48 nm pitch, 20.8 tracks a micron) and M6 (64 nm pitch, 15.6 tracks a micron). At a routing adjustment of 0.25 they carry 0.75 x 36.5 = 27.3 nets a micron, so the band needs 1,050 / 27.3 = 38 um, and it is planned at 40 um. Running the write broadcast on M6 over the south part of the bank row, which the macros leave free, lowers this figure.

Logic and pins
~~~~~~~~~~~~~~

The south edge carries 1,185 pins and the west edge 145 (see *Zapateado-ZCE integration notes*, section Pin order). Spread evenly over the estimated 309 um, the south pins are 0.26 um apart, about five M5 tracks, and each unit is placed above its own pins.

===================  =====  ================  ===============================================
Group                Pins   From west (um)    Units placed above
===================  =====  ================  ===============================================
``rtn0_`` to 3       576    0 to 150          ``zce_link_ingress`` (4)
``app_``             131    150 to 185        ``zce_append_intake``
``desc_``            131    185 to 219        ``zce_desc_parser``, ``zce_extent_queue``
``rdreq_``           67     219 to 236        ``zce_read_requester``, ``zce_block_sequencer``
``drain0_``          140    236 to 273        ``zce_drain`` 0
``drain1_``          140    273 to 309        ``zce_drain`` 1
===================  =====  ================  ===============================================

The zone tables and the extent queue halves are placed as a group in the middle, between the band and the pins, with their pin edges facing the logic. This leaves 193 - 84 - 40 = 69 um between the band and the south edge for the group (42 um tall) and the logic. ``zce_regs`` is placed by the west edge near the AXI4-Lite pins (1.33 um apart). Macro placement, pin placement and blockages are scripts that find their objects by query.

Pipeline and latency
--------------------

The drain read latency ``L`` counts from the cycle in which a drain issues a staging read to the cycle in which that beat is valid at the drain port. It must be at most 8 and the same for every bank, because the drain has no reorder logic. The design uses ``L = 6``.

=====  ==============================================================================
Cycle  Step
=====  ==============================================================================
0      The drain issues the read and the bank scheduler grants it.
1      The request travels to the bank input register.
2      The macro is addressed.
3      The macro output passes its group's AND-OR into the group register.
4      The OR chain carries the beat along the band into the input register of the drain.
5      The CRC and tag logic fill the output register.
6      The beat is valid at the drain port.
=====  ==============================================================================

The interface also fixes ``K = 6`` cycles from the last read-return beat of a block to the drain's first read. It covers the link input register, the credit FIFO, the scheduler grant, the bank write, the completion of the slot and the choice of block. With both figures the first beat of a block leaves 12 cycles after its last beat arrived, and the latency run measures this at the ports for each bank.

The farthest bank is about 300 um across and 110 um up from the drain pins (the south end of the row is at 193 - 84 = 109 um), so a wire stage must carry up to about 420 um. Buffered on M5 to M7 at the SS corner this is estimated at 300 ps, about a third of the 913.6 ps that remain after the setup uncertainty. The two spare cycles allow one more wire stage in each direction if placement shows the need. Every accessor must see the same delay from grant to bank input register, so such a stage goes on the scheduler's common output, for writes too, and is counted in the credit loop.

The credit loop of a link is 5 to 7 cycles while its head beat is taken at once. A link that carries one beat a cycle needs at least 7 credits. With the eighth, a beat still waits behind the head once a head has been refused, and the scheduler can write that beat in place of the next refused head (see `Staging`_). A refused head then costs the link a cycle only when the beat behind it is refused as well. Each link therefore has 8 credits and an 8-beat FIFO.

The long paths are the bank row in both directions, the scheduler's grant fan-out and the 128-bit CRC. Timing is judged at placement at the slow corner, with scan flops, clock gates, 5% OCV, a 10% derate on the macros and 28 ps of setup uncertainty. The macros have typical views only, so their clock-to-output and setup times, and the figures of this section that depend on them, are estimates.

Clock tree
----------

``core_clk`` enters on the west edge and is buffered to the center of the die. The macro clock pins join the register tree instead of a separate macro tree, to keep the macros' arrivals near those of their flops and to save hold buffers. Clock nets route on M5 to M7 with double spacing. The registers on port paths must lie as near the mean clock arrival as the sign-off clock check requires (for ASAP7, 5% of the period or 30 ps). Flops and clock buffers are LVT, and SLVT is allowed for at most 25% of the cells.

Power grid and layers
---------------------

========  ===========  ============================================
Layers    Direction    Use
========  ===========  ============================================
M1, M2    rails        Followpin supply rails
M2 to M7  alternating  Signals and clocks
M7        vertical     Supply straps under the M9 straps, shared with signals
M8        horizontal   Supply straps
M9        vertical     Supply straps, which are the block's supply pins
========  ===========  ============================================

The rails climb to M7 straps under the M9 straps, and the M7, M8 and M9 straps are joined by via arrays. The M7 straps are needed because a stack from a rail straight to M9 would cross the M8 straps of the other net, and because the macros' stacks must end on M7 (see below). A VDD and a VSS strap of 0.544 um repeat every 21.45 um, so with a track of spacing on each side they take about 21 of the 335 M7 tracks in each repeat, or 6%. The M2 to M7 stacks under them also block M3 to M6 locally, and in run 9 the detailed router's first iteration left denser markers along them (about 7.7% of all markers). A whole route (run 16) cleared them with the rest, ending with 0 violations. The M4 supply pins of each macro are joined by stacks to the M7 straps over it. A stack on through V8 at the macro stacks' cut pitch would break the V8 spacing rule. One VDD and one VSS strap cross each macro at a fixed offset, so that no macro falls between two straps. Only the pitch between the macros is set by the IR analysis.

The static drop must stay within 3% of the supply on each rail, taking 3.5 mW for each staging macro and 1.5 mW for each other macro. At the typical 0.7 V supply that is 21 mV. The macros draw 16 x 3.5 + 4 x 1.5 = 62 mW, or 89 mA, of which each staging macro takes 5 mA through its own strap pair. The logic adds the power of the workload run, which the power check measures. Because the macro powers are assumed and their views are typical only, the drop figures are estimates.

Checks
------

The sign-off is the installed ``signoff`` command, configured in ``signoff/zce.toml`` with the locked limits.

=========  ===================================================================================
Group      Checks
=========  ===================================================================================
Function   The testbench on the RTL and the netlists, coverage and mutants
Logic      Cell count, equivalence, netlist structure and clock-domain crossings
Timing     Setup and hold in each mode at the slow and fast corners with extracted parasitics and 5% OCV, port budgets, clock arrival at port registers, slew, capacitance, fanout and the constraints themselves
Layout     Placement, macros, power grid, routing, antennas, power and static IR drop
Decks      DRC and LVS
Project    Locked limits, goals, rebuilt views and the run record
=========  ===================================================================================

The goals hold the testbench figures to at most 257 cycles a block on a drain (workload run) and to a drain latency of at most 8 cycles that is equal for all banks (latency run).

Scripts of the project measure the rest.

=================================================  ==================================================
Figure                                             Target
=================================================  ==================================================
Starting utilization                               52%
Outline                                            1.6:1, long edge south, fixed at RTL freeze
SLVT share                                         At most 25% of cells
Pin order and sides                                As in *Zapateado-ZCE integration notes*
Skew and insertion delay at port registers         Reported for each run
Slack per bank on the request and return paths     Not negative, flat and extracted
Scan shift simulation                              Each chain shifts a pattern through
Four-state simulation (Icarus)                     No control output unknown after reset
=================================================  ==================================================

The design is flat, so there is no flat timing across a hierarchy to run.

The testbench has these runs.

================  ================================================================
Run               Exercises
================  ================================================================
smoke             One copy and one append end to end
workload          Sustained traffic, drain throughput and the activity for power
latency           Drain latency from each bank
same_zone         Back-to-back reservations into one zone, overruns and zone rewrites
core_reset        A core reset in mid-traffic, then a transfer in the first cycle
lite_reset        An AXI4-Lite reset in mid-traffic, then an access in the first cycle
errors            Rejections, malformed packets, stray and error beats, guard errors
backpressure      Random ``tready`` on both drains
two_links         All copy data through two links
slow_zone         One slow zone beside a streaming zone
registers         The register map
================  ================================================================

CI runs the model tests, ``signoff run signoff/zce.toml --only lock,design,bench,mutants,coverage`` and the flow through global placement, followed by the floorplan check script, the scan shift simulation, the reset X-check and ``signoff run --early`` on the placed database. ``make signoff`` rebuilds the design from a clean checkout to GDS and runs the full sign-off and the scripts above.
