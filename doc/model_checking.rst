Model checking
==============

The message protocol of the zone copy engine and the pipeline of its zone
serializer were checked in Murphi before their RTL was written. Both models
use the smallest sizes at which requests collide. They are explored
exhaustively by Rumur, which turns each model into a C program that is then
compiled and run.

Running the models
------------------

You need the Debian package ``rumur`` (``apt-get install -y rumur``) and
``gcc``. From the top of the repository, run::

    make model

The target is defined in ``model/murphi/model.mk``. For each model it
generates the verifier with four threads and deadlock detection, compiles it
with ``gcc -std=c11 -O2 -mcx16`` and runs it with a limit of 300 s. The
generated C, the binaries and the logs go to ``build/murphi/``, one log per
run. A model passes only when the verifier exits cleanly, reports no error
and reaches every ``cover`` property. A missing tool, a crash or a time-out
fails the target.

Each model also contains a constant ``FAULT``. Every non-zero value breaks
one rule of the design, and the target runs each of them and expects the
error that belongs to it. This shows that every check can fail, and it keeps
the counterexamples below as regressions.

Protocol model
--------------

``model/murphi/zce_protocol.m`` follows reservations and blocks through the
engine as messages, with no notion of cycles. It contains the following:

* reservations (copy and append) that the zone serializer grants up to the
  zone capacity and rejects beyond it
* the block sequencer, which gives copy blocks slots in grant order and
  append blocks a slot when the intake asks with the block's first beat,
  and gives a block a slot only when every older block of its zone has one
* the read requester and a back end that answers each read with both beats
  in any order on any link, sending a beat only while it holds a credit
* per link, the beats on the wire, the link FIFO and the credits on their
  way back
* two drains that take the oldest eligible block and hold ``tlast`` of a
  block until the other drain has sent ``tlast`` of the older block of the
  same zone, and release the slot after ``tlast``
* a receiver that accepts each drain port on its own, stalling either one
  for any time without waiting on the other port
* a core reset that clears the engine and drops ``rdreq_active``, a back end
  that sees ``rdreq_active`` some time later and then drops its credits and
  its reads, and the credit return after ``rdreq_active`` rises again

The data of each beat names the block that it belongs to, so the receiver
can check every block that leaves against its reservation. Fields that a
state does not use are left undefined, and any read of an undefined value
stops the run.

.. list-table:: Protocol model sizes
   :header-rows: 1

   * - Item
     - Size in the model
     - Full size
   * - Zones
     - 2, capacity 2 blocks each
     - 256 open zones
   * - Slots
     - 3
     - ``NUM_BANKS`` (16)
   * - Credit links
     - 2, with 2 credits each
     - 4, with 8 credits each
   * - Drains
     - 2
     - 2
   * - Beats per block
     - 2 (one data beat and the protection beat with ``tlast``)
     - 257
   * - Reservations
     - 3, copy or append, 1 or 2 blocks each
     - unbounded
   * - Core resets
     - the power-on reset and at most one more
     - unbounded

.. list-table:: Protocol model checks
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - The block named by a slot in use is in flight, no block holds two
       slots, and no two drains hold one slot. A beat for a slot that is not waiting,
       or a second copy of a beat, is an error.
   * - Data
     - At ``tlast`` both beats name the same block, that block is in
       flight, and the slot's destination zone and write pointer are the
       block's own.
   * - Order
     - A drain takes a block only when no older block of its zone waits to
       start. At ``tlast`` no older block of the zone is still in flight.
   * - Credits
     - While the link runs, the credits at the back end, on the return
       wire, the beats on the wire, the beats in the FIFO and the credits
       still to return add up to the link's credits.
   * - Deadlock
     - Every state that still holds work has an enabled rule. Every rule
       other than the idle rule moves work forward, so the state graph has
       no other loop, and the deadlock check therefore also shows that all
       work finishes.

Whether a run may reset is chosen at power-on. A reset that can always fire
would leave every state an exit, and the deadlock check would see none.

The protocol model leaves out the staging banks, the bank scheduler and the
drain phases, the CRC and tag rewrite, the descriptor parser and extent
queue, the zone serializer pipeline, which the next model covers, errors on
read-return beats, the completion queue, the registers and the interrupt.
The append intake holds one slot at a time, not two. Zone write pointers
are kept across a core reset, as if firmware had reloaded the tables.

Serializer model
----------------

``model/murphi/zce_serializer.m`` steps the zone serializer cycle by cycle
through R0, R1, R2 and W. Table A holds the zone start and capacity, and
table B the write pointer and state. The model keeps both in one memory
with a one-cycle read in R1. It contains the following:

* the skip of the table read when R0's zone equals R1's
* the rule that a read cannot issue in a cycle in which W writes, so that
  request waits in R0
* in R2, the zone entry from W, else from the last-write register, else
  from the table read
* the R2 result register feeding its own adder, so that same-zone
  reservations in consecutive cycles do not wait
* firmware table writes in the same pipeline, ordered with reservations
* the per-zone valid bit, set by a firmware write and cleared by a core
  reset, with reservations to an invalid zone rejected
* the abort flag, which rejects every extent of a copy command after its
  first rejected extent
* a core reset between any two cycles

A request source offers a firmware write, an append or an extent in any
cycle in which R0 empties. Every request is also applied, when it enters
R0, to a sequential reference that serves one request at a time. The tables
start undefined, so a reservation that uses the entry of a zone that
firmware never wrote stops the run.

.. list-table:: Serializer model sizes
   :header-rows: 1

   * - Item
     - Size in the model
   * - Zones
     - 2
   * - Capacity
     - 2 or 3 LBAs, set by firmware
   * - Reservation length
     - 1 or 2 LBAs
   * - Requests
     - 5, each a firmware write, an append, the first extent of a copy
       command or a further extent of the open command
   * - Firmware settings
     - 3, listed below
   * - Core resets
     - at most one

.. list-table:: Firmware settings
   :header-rows: 1

   * - Setting
     - Zone start
     - Capacity
     - Write pointer
     - State
   * - 0
     - 0
     - 3
     - 0
     - open
   * - 1
     - 1
     - 2
     - 1
     - open
   * - 2
     - 1
     - 3
     - 0
     - closed

The zone start stands for bits [59:20] of the zone start LBA with a single
bit, which is enough to tell a rewritten zone from the old one.

.. list-table:: Serializer model checks
   :header-rows: 1

   * - Property
     - Check
   * - Data
     - Every result in R2 matches the sequential reference in grant or
       rejection, zone start and first write pointer.
   * - Overlap and capacity
     - No LBA of a zone is granted twice between firmware writes, and no
       grant ends past the capacity that firmware last wrote.
   * - Abort
     - No extent is granted after an earlier extent of its command was
       rejected.
   * - Deadlock
     - A request waits at most three cycles in R0, and from every state the
       pipeline can empty.

The serializer model leaves out the full widths (20-bit write pointers,
40-bit zone start, 256 zones), zone state changes other than open to full,
firmware writes of part of an entry, the request arbitration in front of
R0, and the rest of the engine.

Results
-------

These figures come from ``make -f model/murphi/model.mk model`` on the
project machine at commit 25ac726, which added the models, and the models
have not changed since. ``make model`` runs the same target. Times are for the
verifier alone on four threads and vary with the load on the machine (the
serializer took 110 s to 146 s in three runs). Compiling each verifier
takes about 15 s more, and the whole target took 6 min 45 s.

.. list-table:: Run results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``zce_protocol``
     - 5,651,880
     - 37,971,620
     - 113 s
     - no error, every cover reached
   * - ``zce_serializer``
     - 4,211,011
     - 13,398,939
     - 120 s
     - no error, every cover reached

Every seeded fault stopped with its own error within a few seconds.

.. list-table:: Seeded faults
   :header-rows: 1

   * - Model
     - ``FAULT``
     - Rule broken
     - Error raised
   * - protocol
     - 1
     - first credit returned before the back end sees ``rdreq_active`` high
     - credits are conserved
   * - protocol
     - 2
     - reset released before the back end sees ``rdreq_active`` low
     - credits are conserved
   * - protocol
     - 3
     - reset released with beats or credits in flight
     - credits are conserved
   * - protocol
     - 4
     - ``tlast`` rule dropped
     - tlast out of write-pointer order
   * - protocol
     - 5
     - eligibility ignores older blocks of the zone
     - block starts before an older block of its zone
   * - protocol
     - 6
     - in-zone slot rule dropped
     - block starts before an older block of its zone
   * - serializer
     - 1
     - valid bit set when W writes
     - grant differs from the sequential reference
   * - serializer
     - 2
     - abort flag carried in the R2 result only
     - grant differs from the sequential reference
   * - serializer
     - 3
     - W bypass only for requests that write
     - R2 has no table data for a valid zone
   * - serializer
     - 4
     - table read allowed while W writes
     - R2 has no table data for a valid zone
   * - serializer
     - 5
     - no last-write register
     - R2 has no table data for a valid zone
   * - serializer
     - 6
     - bypass carries table B only
     - granted range differs from the sequential reference

Fault 6 of the protocol model shows that the drain's eligibility test,
which looks only at the slot table, is sound only because of the in-zone
slot rule.

Faults in the rules
-------------------

The reset rules as written are not enough. They say that the back end holds
no credits while ``rdreq_active`` is low and that each link returns its
credits after ``rdreq_active`` rises, but they set no time for either. The
protocol model finds three ways to lose or gain a credit, which are the
first three rows of the counterexample table. A link with a credit too few
runs slower for good, and one with a credit too many can overflow its FIFO.
A stale beat that arrives after the reset lands in a slot that is not
waiting, or in the slot of a new block, which then leaves with another
block's data. The specification must state the timing decisions below.

The serializer rules leave four points open, and the literal reading of
each gives a wrong grant. These are the last four rows of the table.

Decisions for the specification
-------------------------------

*Zapateado-ZCE interface*, section Core reset, now fixes the timing decisions with numbers. ``rdreq_active`` stays low for 16 cycles after the release, the back end stops within 12 cycles of its fall, and the first credit comes in the cycle after the rise. The protocol model counts no cycles and was not run again with these numbers. The top-level testbench checks them in every run.

.. list-table::
   :header-rows: 1

   * - Decision
     - Reason
   * - The engine holds ``rdreq_active`` low for a stated number of cycles
       after its own reset releases. The number covers the back end's time
       to see ``rdreq_active`` fall and drop its credits and reads, plus the
       flight time of a beat and of a credit.
     - A core reset shorter than that lets an old credit or beat arrive
       after the links restart. The engine cannot rely on the length of
       the ``rst_n`` pulse, so it stretches ``rdreq_active`` itself.
   * - The first credit after a reset is returned no earlier than the back
       end can see ``rdreq_active`` high, for example one cycle after the
       rise with equal flight times for ``rdreq_active`` and ``credit``.
     - A credit that overtakes the rise is dropped by the back end.
   * - Beats that arrive while the core is in reset are discarded and not
       counted as protocol errors.
     - They are expected, because the back end only stops after it sees
       ``rdreq_active`` fall.
   * - When one slot is free and both a copy block and an append block may
       take it, either can win.
     - The protocol model lets either win and finds no deadlock.
   * - The valid bit of a zone is set as its firmware write leaves R2.
     - Set from W, it comes a cycle late for a reservation right behind the
       write.
   * - The abort flag is a register of its own, set by a rejected extent
       and cleared by the first extent of the next command. The descriptor
       parser marks the first extent of each command. A firmware table
       write may enter between two extents of one command.
     - A flag carried only in the R2 result register is lost when a bubble
       or a firmware write separates two extents.
   * - R2 takes the entry of every request in W, including a rejected
       reservation, which carries its unchanged entry. Rejected
       reservations do not write table B, and the last-write register
       holds only real writes.
     - A reservation that skipped its read behind a rejected reservation of
       the same zone has no other source for its entry.
   * - The bypass from W and the last-write register carry the whole zone
       entry, both table A and table B.
     - Firmware writes change table A, and a reservation that read table A
       before such a write would otherwise use the old zone start and
       capacity.
   * - A firmware write carries a whole entry, needs no table read and
       does not wait in R0.
     - It writes both tables from its own data.
   * - A request waits at most three cycles in R0.
     - Only the requests in R1, R2 and W can write ahead of it. The
       testbench can assert the bound.

Counterexamples and testbench checks
------------------------------------

Each counterexample below was produced by the named model with the rule
broken as in the seeded faults table. Every one is now a check of the
top-level testbench (``tb/zce_tb.sv``). The last column names the run and
the testbench task. The first three are in the core_reset run, and the first
is also checked after the power-on reset in every run. The fourth, sixth and
seventh are in same_zone, and the fifth is in errors.

The AXI4-Lite port does not give the exact cycle of a firmware write. So the
fourth and seventh are placed one core cycle at a time against the write,
counted from a ``lite_clk`` edge, and the outcome at each offset shows on
which side of the write each reservation fell. The sixth needs no sweep.
The interface lets no other reservation in between two extents of a copy,
so an append that is offered while a copy is held between two extents
must wait. It is then taken in the cycle after the copy's last extent.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
     - Suggested test
     - Testbench check
   * - After the power-on reset the engine returns a credit at once. It
       reaches the back end before the back end sees ``rdreq_active`` high
       and is dropped, so the link keeps one credit too few.
     - First credit no earlier than the back end can see the rise.
     - Delay the back end's view of ``rdreq_active`` by one cycle, release
       a core reset and check that every link ends with eight credits.
     - Every run: ``bench_start``, where the back end sees ``rdreq_active``
       one cycle late and fails any credit that comes before it sees the
       rise, then ``check_link_credits`` after the power-on reset.
       core_reset: ``test_core_reset``, the check after the link restart.
   * - A short core reset ends before the back end sees ``rdreq_active``
       low. The back end keeps its credits and then receives the full set
       again.
     - ``rdreq_active`` low for the stated number of cycles.
     - Pulse ``rst_n`` for its shortest legal time while the back end
       holds credits, then check the credit count on every link.
     - core_reset: ``test_short_core_resets``, the shortest ``rst_n``
       pulse while the back end holds credits and reads.
   * - A credit is on its way to the back end when the reset asserts, and
       arrives after ``rdreq_active`` rises again. The back end holds three
       credits for two FIFO entries. With a beat in flight instead, the
       beat lands in a slot that is not waiting.
     - ``rdreq_active`` low for the stated number of cycles.
     - Assert a core reset with a beat and a credit in flight on every
       link, issue a read in the first cycle after the reset and check the
       protocol error count and the data of the new block.
     - core_reset: ``test_short_core_resets``, the short reset with a beat
       and a credit in flight on every link, late beats up to the 12th edge
       and a copy offered in the first cycle after the release.
   * - A firmware write to a zone is followed in the next cycle by an
       append to that zone. The append reaches R2 while the write is in W,
       finds the zone invalid and is rejected.
     - Valid bit set as the firmware write leaves R2.
     - Write a zone's table entry and append to the zone in the next
       cycle, and expect a grant.
     - same_zone: ``race_sweep`` and ``race_table_write``, an append
       swept against the write of a closed zone and of a zone that is not
       valid. The first granted offset must be the same for both.
   * - An extent is rejected, a firmware table write enters before the
       next extent of the same command, and that extent is granted.
     - Abort flag in its own register until the next command.
     - Copy with a capacity overrun in the middle extent, with a firmware
       write and an idle cycle between extents, and expect every later
       extent to be rejected.
     - errors: ``copy_across_table_write``, a copy held on ``desc_``
       after its rejected first extent and after its rejected middle
       extent while a zone is written.
   * - An append overruns a zone and is rejected. The next append to that
       zone follows in the next cycle, skips its read and finds no entry in
       R2, because W does not write.
     - R2 takes the entry of every request in W.
     - Send an overrunning and then a fitting reservation to one zone in
       consecutive cycles, and check the grant of the second.
     - same_zone: ``overrun_then_fit``. A copy of 2, 3 and 20 blocks into
       a zone with capacity 1000 and write pointer 990 is held after two
       ranges, which are granted. A 4-block append to the zone is offered
       and must wait. The last extent overruns, and the append is taken in
       the next cycle. The checks are copy status 3 with first LBA 990,
       append status 0 at 995 with its record right after the copy's, and
       write pointer 999 with the zone still open. A last append then fills the
       zone. The scoreboard also checks the drained blocks.
   * - Firmware rewrites a zone with a new start and capacity. An append
       that read the table before the write takes the write pointer from
       the bypass but the start from its own read, and is granted at the
       old zone start.
     - Bypass carries the whole entry.
     - Rewrite a zone's start and capacity and reserve in that zone in
       each of the next three cycles, and check each destination LBA.
     - same_zone: ``rewrite_sweep`` and ``rewrite_race``. The old entry
       (write pointer 100, capacity 202) is rewritten to a new start with
       every bit different, write pointer 200 and capacity 204. A copy of
       three extents (1, 2 and 1 blocks) is swept against the write, and
       the write pointer afterwards tells after how many extents the write
       fell. Across offsets that number must step 3, 2, 1, 0. At the first
       offset with 0, the extents take the three cycles after the write.
       A single 4-block append is swept the same way and continues five
       offsets past its first grant behind the write. This places it in
       the first, second and third cycle behind the write. Checks at every
       offset: status, first LBA, the new start and capacity, the write
       pointer, and the state (full when every reservation follows the
       write). The scoreboard also checks each drained block's reference
       tag.

Three extents into the same zone in the three cycles after the write do
not, on their own, reproduce the seventh case. The first skips its table
read because R1 holds the write to the same zone, and the others skip
because R1 holds the extent before them. None of them reads the old
start, so the seeded fault has nothing to pass on. A reservation reads the
table before the write reaches it only when it comes two cycles after the
write with no request to that zone in between. That case is the append at
the third offset of its sweep. It also arises for the copy when its first
extent comes two cycles after the write, which is the last offset of the
copy sweep. This is why both sweeps run.

Both new checks were shown to fail. In a scratch copy of the testbench, each
expected value and each precondition was changed in turn, and the
scoreboard's model was broken twice: a rejected extent advanced the write
pointer, or the rewrite kept the old capacity. Every change failed the
same_zone run. Two faults were also seeded in a scratch copy of the
serializer RTL. With only the write pointer and state taken from the bypass
(fault 6 of the model), the run fails at the copy and append offsets that
read the table two cycles after the write. With a rejected reservation
handing on an advanced write pointer, ``overrun_then_fit`` fails.

Fault 3 of the model (the entry taken from W only when W writes) was
seeded in the same way and is not detected. In the counterexample's
sequence, the reservation that skipped its read still finds the right
entry from another source. That source is either the R2 entry register,
which keeps the last table read, or the register of the last retired
entry, which the RTL loads for every request and not only for writes. The
fault is therefore masked at the ports. The testbench cannot show it, and only
the model can.
