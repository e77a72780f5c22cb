Zapateado-ZCE interface
=======================

The zone copy engine executes NVMe Simple Copy commands and host zone appends into zoned namespaces. You hand it copy descriptors on ``desc_`` and append packets on ``app_``. It reserves a contiguous destination range in the zone for each, reads copy data from the flash back end over ``rdreq_`` and the four read-return links ``rtn0_`` to ``rtn3_``, and sends every finished 4 KB block out on one of the two drain ports ``drain0_`` and ``drain1_`` in write-pointer order for its zone. Firmware loads the zone table and collects completion records over AXI4-Lite.

Terms
-----

========================  =================================================================
Term                      Meaning
========================  =================================================================
block                     One logical block of 4096 bytes plus 16 bytes of protection information. One LBA addresses one block.
beat                      16 bytes on a 128-bit bus. Byte ``k`` of a beat is ``tdata[8k+7:8k]``.
zone index                0 to 255, the open-zone slot in the zone table that a command names.
write pointer (wp)        Zone-relative, 0 to capacity. The destination LBA of a block is ``{ZSLBA[59:20], wp[19:0]}``.
slot                      One of ``NUM_BANKS`` staging buffers of one block. Slot numbers are 0 to ``NUM_BANKS``-1.
cycle                     One period of ``clk`` (941.6 ps).
========================  =================================================================

``NUM_BANKS`` is 16 in this build, so there are 16 slots.

Clock, reset and test ports
---------------------------

==============  =====  ==========================================================================
Port            Dir    Description
==============  =====  ==========================================================================
clk             in     Core clock, 941.6 ps
lite_clk        in     AXI4-Lite clock, 1883.2 ps, ``clk`` divided by two, rising edges aligned
rst_n           in     Core reset, active low, asynchronous assertion
lite_rst_n      in     AXI4-Lite reset, active low, asynchronous assertion
test_mode       in     0 in functional operation
scan_en         in     0 in functional operation
scan_in[15:0]   in     Scan chain inputs, ignored when ``scan_en`` is 0
scan_out[15:0]  out    Scan chain outputs, undefined when ``scan_en`` is 0
==============  =====  ==========================================================================

Every AXI4-Lite signal and ``irq`` are sampled and launched on the rising edge of ``lite_clk``. All other ports use ``clk``.

The behaviour of the block in and after each reset is given in `Resets`_.

Copy descriptors (``desc_``)
----------------------------

==============  ====  =====================================================
Port            Dir   Description
==============  ====  =====================================================
desc_tvalid     in
desc_tdata      in    128 bits
desc_tlast      in    Marks the last beat of a descriptor packet
desc_tready     out
==============  ====  =====================================================

A descriptor packet is one header beat followed by one beat for each source range. ``desc_tlast`` is set on the last range beat.

==========  =============  ==============================================
Beat        Bits           Field
==========  =============  ==============================================
header      [15:0]         command tag
header      [23:16]        destination zone index
range       [59:0]         first source LBA
range       [79:64]        block count, 1 to 65535
==========  =============  ==============================================

Other bits are ignored. Each range becomes one extent, and the extents of a command are reserved one after another in packet order, with no other reservation between them. Blocks of the first extent take the lowest destination LBAs. A packet whose header carries ``desc_tlast`` has no range and makes no reservation. It passes the extent queue like a range, and its completion record, with status 4, is written when it reaches the zone serializer, in order with the extents ahead of it. A range with a block count of 0 is rejected with status 4 as if it failed its reservation. The extent queue holds 128 extents. ``desc_tready`` is low while the queue is full, while the completion queue has no free place for the next header (see `Completion records`_), and in cycles in which the queue reads an extent for the zone serializer (at most two cycles in three), because its macros take one access a cycle.

Appends (``app_``)
------------------

==============  ====  =====================================================
Port            Dir   Description
==============  ====  =====================================================
app_tvalid      in
app_tdata       in    128 bits
app_tlast       in    Marks the last beat of an append packet
app_tready      out
==============  ====  =====================================================

An append packet is one header beat followed by 257 beats for each block: 256 data beats (block bytes in order, 16 to a beat) and one protection beat.

==========  =============  ==============================================
Beat        Bits           Field
==========  =============  ==============================================
header      [15:0]         command tag
header      [23:16]        destination zone index
header      [39:24]        block count, 1 to 65535
protection  [15:0]         guard (CRC-16 of the block's 4096 bytes)
protection  [31:16]        application tag
protection  [63:32]        reference tag (ignored, rewritten on the drain)
==========  =============  ==============================================

The header raises one reservation for the whole packet. ``app_tready`` stays low after the header until the reservation result is known. A rejected packet's remaining beats are accepted and discarded up to and including the beat with ``app_tlast``. Discarded beats are not checked for format errors. A packet with a count of 0, or with ``app_tlast`` on its header, completes with status 4 and is discarded the same way.

Each block gets a slot when its first beat arrives. The intake takes the first two beats of a block and then holds ``app_tready`` low for at least two cycles while the block gets its slot, even with every slot held, so a block takes at least 259 cycles on the port. ``app_tready`` is also low while a staging write is refused by the bank scheduler. The header of the next packet is taken only after every block of the packet before it has been written into its slot, and while the completion queue has a free place.

Format errors set ``IRQ_STATUS.APPEND_FORMAT`` and increment ``FORMAT_ERRORS``:

* An early ``app_tlast`` ends the packet at that beat. The block being received, and every later block of the reservation, are still given slots in order and drained with the error flag set. Their data beats are undefined, except for beats that were received.
* A missing ``app_tlast`` on the last beat of the last block does not change the blocks, which drain normally. The following beats are discarded up to and including the next beat with ``app_tlast``.

Reservations
------------

The zone serializer takes one request a cycle, in the order in which they reach it: zone table accesses from firmware first, then the next extent of a copy command that has started reserving, then copy commands and append headers in turn, a copy first after a core reset. An append header that arrives while a copy command is between two of its extents therefore waits until the copy's last extent has been taken. A reservation of ``n`` blocks in zone ``z`` is granted when all of these hold, and the first one that fails gives the status:

* ``n`` is not 0, otherwise status 4,
* zone ``z`` is valid, otherwise status 1,
* its state is open, otherwise status 2,
* ``wp + n`` is at most the capacity, otherwise status 3.

A grant gives the range ``wp`` to ``wp + n - 1`` and moves the write pointer to ``wp + n``. A grant that brings the write pointer exactly to the capacity sets the state to full. A rejection changes nothing. Once one extent of a copy command is rejected, every later extent of that command is rejected with the same status, even if it would fit. Reservations into one zone on consecutive cycles are granted back to back without a stall.

Read requests (``rdreq_``)
--------------------------

==============  ====  =====================================================
Port            Dir   Description
==============  ====  =====================================================
rdreq_valid     out
rdreq_data      out   [63:60] slot, [59:0] source LBA
rdreq_active    out   High while the core is out of reset and the links are open
rdreq_ready     in
==============  ====  =====================================================

The engine issues one read request for each copy block, after the block has a slot. Block ``j`` of an extent with first source LBA ``S`` reads LBA ``S + j``. Requests leave in grant order. The back end must answer each request with exactly 257 beats for that slot, on any mix of links and in any order. Indexes 0 to 255 carry the data and index 256 the protection information. While ``rdreq_active`` is low the back end holds no credits, sends no beats and drops every request that the engine issued before. A reset of the back end alone must be accompanied by a core reset of the engine.

Read-return links (``rtn0_`` to ``rtn3_``)
------------------------------------------

==============  ====  =====================================================
Port            Dir   Description
==============  ====  =====================================================
rtnN_valid      in    One beat
rtnN_slot       in    [3:0] destination slot
rtnN_index      in    [8:0] beat index, 0 to 256
rtnN_error      in    The read of this beat failed
rtnN_data       in    128 bits, the layout of an append's beats
rtnN_credit     out   One credit returned when high, one per cycle
==============  ====  =====================================================

Each link has 8 credits. The back end sends a beat only while it holds a credit, and each beat uses one. The engine returns the credit after the beat leaves its input FIFO, whether the beat was stored or dropped. A beat valid at the pins in cycle ``c`` that leaves the FIFO at once has its credit high on ``rtnN_credit`` in cycle ``c + 3``. With a back end that takes 2 to 4 cycles from a credit at the pins to the next beat there, the credit loop is 5 to 7 cycles, and it is 4 with one that sends in the cycle after the credit. With 8 credits one link then carries one beat a cycle. A beat that waits in the FIFO for a staging bank lengthens the loop by the cycles it waits. With the copy data spread over the four links, each drain keeps 257 cycles a block. With two links it does so only while the beats of each request stay on one link, and otherwise its rate depends on how the back end spreads the beats.

A beat is stored in its slot when the slot holds a copy block waiting for data and the index is at most 256. Otherwise the beat is dropped, ``STRAY_BEATS`` is incremented and ``IRQ_STATUS.STRAY`` is set. A slot is complete after it has taken 257 beats. A duplicated or missing beat is not detected directly (see `Simultaneous requests`_). A stored beat with ``rtnN_error`` set marks its block in error.

Drain ports (``drain0_``, ``drain1_``)
--------------------------------------

==============  ====  =====================================================
Port            Dir   Description
==============  ====  =====================================================
drainN_tvalid   out
drainN_tdata    out   128 bits
drainN_tlast    out   On the protection beat of each block
drainN_tuser    out   [7:0] zone index, [8] error (on the ``tlast`` beat only, else 0)
drainN_tready   in
==============  ====  =====================================================

Each block leaves as one packet of 257 beats on one port. Its 256 data beats leave unchanged and are followed by a protection beat with the stored guard in [15:0], the stored application tag in [31:16], the destination LBA bits [31:0] as the reference tag in [63:32] and zeros in [127:64]. ``tuser[7:0]`` carries the zone index on every beat.

The error bit is set when the block's guard does not match the CRC of its 4096 data bytes, when any of its beats arrived with ``error``, or when it is an append block cut short by an early ``tlast``. The CRC is CRC-16 T10-DIF (polynomial 0x8BB7, initial value 0, no reflection, no final inversion, bytes in address order, most significant bit of each byte first). Its check value for the ASCII bytes ``123456789`` is 0xD0DB.

Order
~~~~~

The blocks of a zone are ordered by the grants of their reservations, and within one reservation by write pointer. This is grant order, and a block is older than every block after it in that order. A block is eligible when it is complete and every older block of its zone has been taken by a drain. Each drain takes the oldest eligible block. Among eligible blocks of different zones, the one whose slot was given out first is the oldest. Which port carries a block is not specified beyond the rule for two free drains in `Simultaneous requests`_, and you must not rely on it. The following orders are guaranteed:

* Blocks of one zone start in grant order. A drain does not raise ``tvalid`` for the first beat of a block until the other port has raised it for the first beat of the older block of the same zone.
* Per zone, the ``tlast`` beats on the two ports together appear in grant order. A drain holds a block's ``tlast`` until the other port has sent the ``tlast`` of the older block of the same zone.
* Blocks of different zones have no order with respect to each other.

Grant order is write-pointer order for as long as firmware does not write the zone's entry. A held first beat can be shown from the second cycle after the other port raised ``tvalid`` for the older block's first beat, and a held ``tlast`` beat from the second cycle after the other port's ``tlast`` beat was accepted.

Because of the second rule, the receiver must accept the two drain ports independently. It must never hold one port's ``tready`` low until it has seen a ``tlast`` on the other port, or both ports can stop for good.

Throughput
~~~~~~~~~~

Each drain port sends one block of 257 beats in 257 cycles while its ``tready`` is high and eligible blocks are waiting. A port that holds a first beat or a ``tlast`` beat for the other port (see `Order`_) waits as long as the receiver stalls the other port, so a long stall of one port can idle both.

Latency
~~~~~~~

When the engine is idle, both drains are free and their outputs are empty, a copy block whose last read-return beat is valid and accepted at a link in cycle ``c`` has its drain issue its first staging read in cycle ``c + 6``. Its first beat is then valid at the drain port in cycle ``c + 6 + L``, where ``L`` is the drain read latency. ``L`` is the same for every bank and at most 8. Beat 0 of slot ``s`` lies in bank ``s``, so the first beat of a block in slot ``s`` measures the latency from bank ``s``.

Interrupt
---------

``irq`` is high while any bit of ``IRQ_STATUS`` is set whose bit in ``IRQ_ENABLE`` is also set. It is registered on ``lite_clk``.

Registers
---------

The register port is AXI4-Lite with 12-bit byte addresses and 32-bit data. Address bits [1:0] are ignored. The slave takes one access at a time. ``awready`` and ``wready`` are raised together when both ``awvalid`` and ``wvalid`` are high. When a read and a write are both waiting, the write is taken first. ``wstrb`` is ignored and every write writes the whole register. Reads of unmapped addresses return 0 with OKAY, and writes to them or to read-only registers are ignored with OKAY. The responses during a core reset are given in `Core reset (rst_n)`_.

=======  ==================  ======  ===========================================================
Offset   Name                Access  Fields
=======  ==================  ======  ===========================================================
0x000    ID                  RO      0x5A43_4501
0x004    STATUS              RO      [4:0] free slots, [14:8] completion records waiting, [16] zone command busy
0x008    IRQ_STATUS          RW1C    [0] COMPLETION (read only, set while a record waits), [1] STRAY, [2] APPEND_FORMAT, [3] GUARD (a block drained with a guard mismatch), [4] READ_ERROR (a beat arrived with error)
0x00C    IRQ_ENABLE          RW      Same bits as IRQ_STATUS, reset 0
0x010    STRAY_BEATS         RW      Saturating count of dropped read-return beats, cleared by any write
0x014    FORMAT_ERRORS       RW      Saturating count of append format errors, cleared by any write
0x018    GUARD_ERRORS        RW      Saturating count of blocks drained with a guard mismatch, cleared by any write
0x020    ZONE_INDEX          RW      [7:0] zone index for ZONE_COMMAND
0x024    ZONE_START_LO       RW      ZSLBA[51:20]
0x028    ZONE_START_HI       RW      [7:0] ZSLBA[59:52]
0x02C    ZONE_CAPACITY       RW      [20:0] capacity in blocks, at most 2^20
0x030    ZONE_WP             RW      [20:0] write pointer
0x034    ZONE_STATE          RW      [1:0] state (0 closed, 1 open, 2 full), [8] valid bit of the entry last written or read (read only)
0x038    ZONE_COMMAND        WO      1 writes the entry, 2 reads it, other values are ignored
0x040    CPL_COUNT           RO      [6:0] records waiting
0x044    CPL_HEAD            RO      [15:0] tag, [23:16] status, [31:24] sequence number of the oldest record
0x048    CPL_LBA_LO          RO      First destination LBA [31:0] of the oldest record
0x04C    CPL_LBA_HI          RO      [27:0] first destination LBA [59:32]
0x050    CPL_POP             WO      [7:0] sequence number, which removes the oldest record if it matches
0x080    SLOT_STATUS[0..15]  RO      One word a slot at 0x080 + 4 x slot: [1:0] state (0 free, 1 waiting for data, 2 complete, 3 draining), [15:8] zone index, [31:16] age
=======  ==================  ======  ===========================================================

All registers reset to 0 on a core reset except ``ID``.

The core updates the event bits and counters. ``IRQ_STATUS.GUARD`` and ``GUARD_ERRORS`` take a block when its drain forms the protection beat, which can be some cycles before that beat is accepted at the port. ``IRQ_STATUS.STRAY`` and ``STRAY_BEATS`` take dropped beats at one a cycle (see `Simultaneous requests`_).

Access timing
~~~~~~~~~~~~~

A write takes effect in the core at the first rising edge of ``lite_clk`` after the edge at which its address and data were accepted. That edge is also a core edge. A read returns the register values of the core cycle just before the same edge. The response is valid from the next ``lite_clk`` edge. Two accesses reach the core at least five ``lite_clk`` cycles apart. Reads of ``ID`` and accesses during a core reset are answered without the core.

Zone table
~~~~~~~~~~

Each zone entry holds ZSLBA[59:20], the capacity, the write pointer, the state and a valid bit. To write an entry, you set ``ZONE_INDEX``, ``ZONE_START_LO``, ``ZONE_START_HI``, ``ZONE_CAPACITY``, ``ZONE_WP`` and ``ZONE_STATE``, then write 1 to ``ZONE_COMMAND``. The write sets the zone valid. To read an entry, you set ``ZONE_INDEX`` and write 2 to ``ZONE_COMMAND``, and the entry then stands in ``ZONE_START_LO`` to ``ZONE_STATE``.

A zone command enters the reservation pipeline in the core cycle after it takes effect, ahead of every reservation that has not entered it yet. A write applies to every reservation after it, and a read returns the entry as it stands after every reservation before it. ``STATUS[16]`` is high from the edge at which the command takes effect until it leaves the pipeline, at most seven core cycles later, and a zone command that arrives while it is high is ignored. Because accesses reach the core at least five ``lite_clk`` cycles apart, each command has finished before the next access, so the read that follows a zone command always finds ``STATUS[16]`` low and the result in place.

The engine has no zone reset of its own. Firmware resets a zone by writing its entry, for example with a write pointer of 0 and the state open.

Completion records
~~~~~~~~~~~~~~~~~~

Every copy command and every append packet gets exactly one completion record, written when the reservation of its last extent (or of the append) has a result. Records queue in the order of those results. A record reports the destination range, so it can come before the blocks have drained.

=======  ============================================================
Status   Meaning
=======  ============================================================
0        Success. Every extent was granted.
1        The zone is not valid.
2        The zone is not open.
3        The reservation would pass the zone capacity.
4        Malformed packet (no range, or a block count of 0).
=======  ============================================================

The first LBA is the destination LBA of the command's first block, or 0 if its first extent was rejected. A copy whose middle extent was rejected reports the status of the first rejected extent, and its granted extents still drain. Sequence numbers start at 0 after a core reset and count up by one a record, modulo 256. Reading ``CPL_HEAD`` does not remove a record. You remove it by writing its sequence number to ``CPL_POP``, so a read whose response is lost can be repeated. A ``CPL_POP`` with another number, or with no record waiting, is ignored.

The queue holds 64 records. A command header takes a place when it is accepted and is accepted only while a place is free, so every record has room. Removing a record frees its place.

Slot age
~~~~~~~~

``SLOT_STATUS`` reports how long a slot has been out of the free state, in units of 256 cycles, saturating at 0xFFFF. The age steps at a phase common to all slots, so an age of ``a`` means that the slot left the free state more than ``256 (a - 1)`` and less than ``256 (a + 1)`` cycles ago. The engine has no slot timeout. Firmware can read the ages to find a hung back end and recover with a core reset.

Resets
------

Each reset is synchronized inside the block. It takes effect on the outputs at once and is released internally on the second rising edge of its own clock after the reset pin rises. Because every ``ready``, ``valid``, ``credit`` and ``active`` output is gated by the asserted reset, no port of a domain completes a transfer in the cycle in which that domain's reset asserts, even when the reset falls between two edges.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

While the core is in reset:

* ``desc_tready``, ``app_tready``, ``rdreq_valid``, ``rdreq_active``, ``drain0_tvalid``, ``drain1_tvalid`` and every ``rtnN_credit`` are low.
* Every access except a read of ``ID`` completes with SLVERR (reads return 0). ``ID`` reads normally.

The register port sees the core reset through two ``lite_clk`` flops. An access taken up to two ``lite_clk`` cycles after the core's internal release can therefore still complete with SLVERR, and so does an access that is still waiting for the core when the reset asserts.

A core reset of at least three ``lite_clk`` cycles, with both clocks running (see *Zapateado-ZCE integration notes*, Resets), discards every command, extent, reservation, slot, queued completion record, counter and configuration register. The zone table macros keep their contents, but every zone is marked not valid and is rejected until firmware writes its entry again (see `Zone table`_). Firmware must therefore reload each zone's true write pointer after a core reset. The first transfer after release can be accepted in the first cycle after release.

The read-return links restart later than the other ports, so that nothing from before the reset reaches the new traffic:

* ``rdreq_active`` stays low for 16 cycles after the internal release and rises in the 17th.
* The back end must drop its credits and its outstanding requests, and stop sending beats, within 12 cycles of ``rdreq_active`` falling at the block's pins. The flight time of its last beat is part of the 12 cycles.
* Every beat that arrives while ``rdreq_active`` is low is discarded and counts in no register.
* Each link is given its 8 credits, one per cycle, starting in the cycle after the one in which ``rdreq_active`` is first high. When ``rdreq_active`` and the credits reach the back end with equal delay, the back end has therefore seen the rise before the first credit arrives.
* No read request leaves while ``rdreq_active`` is low.

An AXI4-Lite reset alone does not affect the core.

AXI4-Lite reset (``lite_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``lite_rst_n`` is low, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` are low. An access that was already passed to the core when the reset asserted is finished by the core and its response is discarded. After release the port accepts its first access no later than four ``lite_clk`` cycles after release, once the core side has finished any access from before the reset. Configuration, counters, completion records and traffic are unchanged by an AXI4-Lite reset.

Simultaneous requests
---------------------

Where two requests meet on one address or resource, the outcome is as below. Where the table says that the order is free, your testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two writers for one staging bank in one cycle (two links, or a link and the append intake)
     - Each bank takes one write a cycle, and the order is free. A link whose head beat is refused can write the beat behind it first. Every beat is still stored or dropped by the rules of the read-return links, and the wait shows at the ports only as a later credit on that link or a low ``app_tready``.
   * - A staging write and a drain read of one bank in one cycle
     - The read takes the macro, and the write waits in the bank for the first cycle without a read. If the bank already holds a waiting beat, the write is refused and retried as in the row above. A drain never reads a beat before it is written, so nothing changes at the ports.
   * - Both drains read one bank in one cycle
     - Drain 0 reads and drain 1 retries in a later cycle. The spare cycle of each block absorbs this, so the rate given under `Throughput`_ holds.
   * - Both drains can take a block in one cycle
     - Drain 0 takes the oldest eligible block, and drain 1 can take the next one from the following cycle. A drain can take its next block from its last staging read of the current block, some cycles before that block's last beat leaves the port.
   * - A copy block and an append block wait for one free slot
     - Either can take it first, and which slot a block gets is free. Blocks of one zone still take slots in grant order. ``rdreq_data[63:60]`` names the slot of each copy block.
   * - Two copies of one beat (same slot and index), on one link or on two
     - Each copy is counted, and the bank keeps one of them. The slot is complete at its 257th counted beat, a beat of the block that arrives after that is a stray beat, and an index that never arrived holds whatever its bank held before. The block then drains with the error bit set unless that old data happens to give the stored guard. Of two protection beats for one slot, which one supplies the stored guard and application tag is free.
   * - Stray beats on several links at once
     - Stray beats wait in a queue of 63 places, and ``STRAY_BEATS`` counts one a cycle from it, from the cycle after a beat arrives. A stray beat that finds the queue full is dropped without being counted.
   * - Both drains find a guard mismatch in one cycle
     - Both are counted, drain 1's one cycle after drain 0's.
   * - A write to a counter and an event of that counter at the same core edge
     - The counter is cleared, and the event is not counted.
   * - A write to ``IRQ_STATUS`` and an event of a bit that it clears, at the same core edge
     - The bit stays set.
   * - A ``CPL_POP`` and a new record at the same core edge
     - The pop applies to the records that were waiting before that edge, and the new record is added. A record is added one edge before ``CPL_COUNT``, ``STATUS`` and ``IRQ_STATUS`` show it.
   * - A zone command and reservations into that zone
     - They are applied in pipeline order (see `Zone table`_). The number of cycles from a stream port to the pipeline depends on the queues in front of it and is not specified, so a reservation offered near the time of the write can fall on either side of it. Its completion record and the zone's write pointer show which.
   * - A zone write, such as a zone reset, while a copy into that zone is in flight
     - Extents taken before the write keep their ranges, and later extents reserve in the new entry, even within one command, so the copy is then not contiguous. The abort rule still applies across the write. Blocks granted before the write keep their slots and destination LBAs, drain normally and start ahead of every block of the zone granted after it. The completion record gives the first LBA of the command's first extent. To keep a copy in one piece, write the entry only while no command into the zone is outstanding.
   * - A descriptor or append header for the last free completion place
     - When one place is left, the two ports take turns at it a cycle each, the descriptor port in the first cycle after the core reset's release and in every second cycle after it, whether or not the other port has a header waiting. A header whose port does not have the turn waits.
   * - A header when the completion queue is full
     - The header waits (``desc_tready`` or ``app_tready`` low) until a record is removed. The range and data beats of packets already accepted still pass.
