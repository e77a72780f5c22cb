Zapateado-ZCE design review
===========================

The plan of Zapateado-ZCE was checked against the requirements before design work, by working concrete cases through it and recomputing its budgets. Each row of the table gives a failing case, its severity, the fix that *Zapateado-ZCE specification* now carries (or the reason for none), and the test or run that covers it. Rows 1 to 15 are the findings of that review, rows 16 to 20 come from a second reading of the plan, and rows 21 to 24 were found by the top-level testbench.

The testbench runs are named as in *Zapateado-ZCE specification*, section Checks. The Murphi models run with ``make model``, and sign-off checks are named as ``signoff`` names them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Drain 0 reads slot 3 one bank ahead of drain 1. A pause on ``drain0_tready`` fills its output FIFO, it skips one issue, and from then on both drains address the same bank every cycle.
     - High
     - A drain that starts or resumes in phase with the other waits one cycle. A collision that remains is refused to drain 1, which retries.
     - backpressure run, each beat checked against the model
   * - 2
     - Slot 0 (zone 1) waits 2,400 cycles for a slow read while slots 1 to 15 (zone 2) are complete, and a single drain order leaves both drains idle. A 32-block append granted before a copy holds all 16 slots at host speed.
     - Medium
     - Eligibility per zone. Append blocks take a slot only when their first beat arrives, and slots are given in zone order.
     - slow_zone run, protocol model (order, deadlock)
   * - 3
     - Zone 7 has block 100 on drain 0 and block 101 on drain 1. ``drain0_tready`` is low for 300 cycles, and block 101 sends ``tlast`` first.
     - Medium
     - A drain holds ``tlast`` until the other drain has sent ``tlast`` of the older block of the zone.
     - backpressure run (per-zone ``tlast`` order on both ports), protocol model (order)
   * - 4
     - With a wire stage added on the read request alone, a read granted in cycle 0 and a write granted to the same bank in cycle 1 reach the bank input register at the same edge.
     - Medium
     - Every accessor has the same delay from grant to bank. Any added stage goes on the scheduler's common output and into the credit loop.
     - Scheduler assertion of one access per bank and cycle, active in all testbench runs
   * - 5
     - With 4 credits and a loop of 5 to 7 cycles a link carries 0.57 to 0.8 beats a cycle. Two links then give 1.6 beats a cycle where two drains need 2.0.
     - Low
     - 8 credits and an 8-beat FIFO on each link.
     - two_links run, drain rate reported
   * - 6
     - Slot 7 times out and is given to block Y. The 257 late beats of block X complete it with a matching guard, and X leaves with the LBA of Y.
     - High
     - No slot timeout. The back end answers each request with 257 beats, with ``error`` on a failed read. A beat for a slot that is not waiting is dropped, counted and raises an interrupt. Firmware reads slot ages and recovers with a core reset.
     - errors run (stray beats to free and complete slots, error beats)
   * - 7
     - The back end holds two credits when ``rst_n`` falls. It spends them into a port with no ready, or keeps them and holds six credits against five places after four more are returned.
     - High
     - ``rdreq_active`` is low during a core reset, the back end then drops its credits and outstanding reads, and the engine returns 8 credits after it rises. A back-end reset needs a core reset.
     - core_reset run (credits held, a one-cycle reset with beats and credits in flight, restart timing of ``rdreq_active`` and the credits), protocol model with reset
   * - 8
     - A ``lite_rst_n`` pulse in mid-traffic returns the interrupt enable and other configuration in the register file to their reset values under a running core.
     - High
     - Configuration and status live in ``zce_config`` in the core domain, reset by ``rst_n`` only.
     - lite_reset run (traffic and configuration unchanged, access in the first cycle after release)
   * - 9
     - ``rst_n`` falls 100 ps into cycle k with ``app_tready`` and ``app_tvalid`` high. The source retires the beat at the next edge while the intake resets, and the beat is lost.
     - High
     - Every ready, valid, credit and active output is ANDed with the asynchronously asserted synchronizer output of its domain.
     - core_reset and lite_reset runs (reset between edges with handshakes pending), four-state simulation
   * - 10
     - Zone capacity 1000, write pointer 990, extents of 5, 8 and 3 blocks give [990, 995), a rejection and [995, 998), so the copy is no longer laid out as its ranges.
     - Medium
     - An abort flag carried with the R2 result rejects every later extent of the command.
     - Serializer model, errors run (overrun in the middle extent), reference model test
   * - 11
     - ``irq`` launched on ``core_clk`` at 943 ps and captured on ``lite_clk`` at 1,886 ps leaves 943 ps for a 950 ps output budget. With clock-to-output and uncertainty the slack is about -100 ps before any wire.
     - High
     - ``irq`` is registered on ``lite_clk`` in ``zce_regs``.
     - ``signoff`` slack, setup in ``func`` at the slow corner
   * - 12
     - At x = 230 um about 1,540 nets cross the band below the banks east to west. They need about 56 um of M4 and M6 at a 0.25 adjustment, while the band as first drawn left 12.6 um.
     - Medium
     - One OR chain for each drain (256 nets), the band sized from its nets (about 40 um), and the write broadcast allowed on M6 over the bank row.
     - Global route of the first placement (its layer usage table, since no congestion map was written without overflow), in the run records
   * - 13
     - A core period of 943 ps gives 1.886 ns for the divided clock, which is 530.2 MHz and not 531 MHz. A limit of 1.883 ns then fails.
     - Medium
     - The constraints use 941.6 ps and 1883.2 ps.
     - ``signoff`` sdc check
   * - 14
     - Straps at a pitch set for IR alone (30 um) can fall on both sides of a 16.72 um bank, which then reaches no strap.
     - Medium
     - One VDD and one VSS M9 strap over each macro at a fixed offset. IR sets only the pitch between macros.
     - Unconnected-supply check of the CI flow at placement, ``signoff`` grid and macros checks
   * - 15
     - The specification's cell limit of 100,000 is twice the estimate, so synthesis could grow far past 50,000 cells unnoticed.
     - Low
     - Not changed. The 50,000 is an estimate, synthesis settings alone move the count by about half, and ``NUM_BANKS`` is still chosen to come nearest 50,000.
     - Cell count and ``NUM_BANKS`` of the first synthesis, in *First synthesis and the bank count*
   * - 16
     - The ``tlast`` rule makes the drain ports depend on each other. A router that arbitrates by packet and holds ``drain1_tready`` low until ``drain0_tlast`` deadlocks when drain 0 waits for the older block of its zone on drain 1.
     - High
     - The receiver must accept the two ports independently (*Zapateado-ZCE interface*, section Order), and *Zapateado-ZCE integration notes* tell the router's designer.
     - backpressure run (receiver independent by construction), deadlock check of the protocol model
   * - 17
     - A core reset discards blocks that were granted but not drained, while table B keeps the advanced write pointer. The next grant then leaves a hole in the zone. After power-up the tables hold no defined entry.
     - High
     - A valid bit for each zone in flops, cleared by a core reset and set by a firmware table write. Reservations into a zone that is not valid are rejected with status 1, and firmware reloads the true write pointer.
     - core_reset and errors runs
   * - 18
     - An AXI4-Lite reset during a register access drops the response. A completion read that popped its record loses it, and a zone read still in the core returns its stale result to a later access.
     - Medium
     - Completion reads have no side effect and records are popped by sequence number. After an AXI4-Lite reset the port stays closed until the core side has finished any older access.
     - lite_reset run
   * - 19
     - The crossing between ``core_clk`` and ``lite_clk`` is timed with no allowance for skew between the two clock pins. 50 ps of skew at the chip breaks setup or hold on paths that passed.
     - Medium
     - Inter-clock uncertainty in the ``func`` constraints in both directions, for setup and hold, covers 50 ps of pin-to-pin skew, and the limit is given in *Zapateado-ZCE integration notes*.
     - ``signoff`` slack in ``func`` at every corner
   * - 20
     - Scan capture runs with ``scan_en`` at 0 and the ``lite_clk`` flops on the muxed clock, a path between the domains that a shift mode with ``scan_en`` held at 1 never times.
     - Medium
     - The ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so shift and capture paths are both timed with the muxed clock.
     - ``signoff`` slack in ``shift`` at every corner
   * - 21
     - All copy data comes through two links, with the beats of each block in random order. A drain reads two of the 16 banks in every cycle, so the scheduler refuses about one link write in ten, and a link that can offer only one beat a cycle never makes up the lost cycle. The drains then take 258 to 269 cycles per block. Found by the two_links run at seeds other than its default.
     - High
     - A write that a drain read blocks waits in the bank's hold register, and a link whose head beat is refused can write the beat behind it instead. An assertion in the scheduler checks that no drain reads a held beat.
     - two_links run, measured over five phases of random beat order, and the scheduler assertion in every run
   * - 22
     - A link beat aimed at a slot that holds an append block was stored in the slot. It overwrote the append data and completed the slot before the append's protection beat arrived. Found by the errors run.
     - High
     - The slot table records at allocation whether a slot holds a copy block, and only copy slots accept link beats. Others are dropped and counted in ``STRAY_BEATS``.
     - errors run
   * - 23
     - With random ``tready``, a drain that took a younger block of a zone could show its first beat before the other drain showed the older block's first beat. Found by the backpressure run.
     - Medium
     - A drain holds the first beat of a block until the older block of its zone has shown its first beat on the other port, as for ``tlast``.
     - backpressure run
   * - 24
     - An AXI4-Lite reset also cleared the ``lite_clk`` copy of the core reset, so the port answered the first accesses after the reset with SLVERR while the core was running. Found by the lite_reset run.
     - Medium
     - The copy follows the core reset alone.
     - lite_reset run
