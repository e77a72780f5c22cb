Zapateado-ZCE integration notes
===============================

Zapateado-ZCE is delivered as one flat hard block, ``zce_top``, for the ASAP7 PDK. The fabric router abuts its south edge, where all wide buses land, and the clocks, resets, scan and the AXI4-Lite register port come in on the west edge. The behaviour at the ports is given in *Zapateado-ZCE interface*.

Clocks
------

==============  =========  =====================================================================
Port            Period     Source
==============  =========  =====================================================================
``clk``         941.6 ps   Core clock (1.06 GHz target)
``lite_clk``    1883.2 ps  ``clk`` divided by two in the SoC clock generator, rising edges aligned
==============  =========  =====================================================================

The two clocks are timed together as related clocks, and the crossing between them has no synchronizer. The skew between the ``clk`` and ``lite_clk`` pins must stay within 50 ps in either direction at every corner. The block's constraints allow for that much skew on the crossing for setup and hold, and not more. ``lite_clk`` must be derived from the same source as ``clk`` and may not be replaced by an unrelated 531 MHz clock.

Resets
------

``rst_n`` resets the core and ``lite_rst_n`` the AXI4-Lite port. Both are active low. You may assert them asynchronously, and the block releases each on the second rising edge of its own clock after the pin rises. Every other flop resets synchronously at the first of those edges, so the clocks need not run while a pin is low, but they must run for the release.

At power-up you must assert both resets, because the register port passes accesses to the core through a request flop that only ``lite_rst_n`` clears. After that the two are independent. Either can be asserted alone at any time, and they can be released in either order. Hold ``rst_n`` low for at least three ``lite_clk`` cycles with both clocks running. A shorter pulse can end before the register port sees it, and a register access in flight is then applied again after the release.

The stream ports follow the AXI rule that both ends of an interface share its reset. The router's ends of ``desc_``, ``app_``, ``drain0_`` and ``drain1_`` must therefore be reset with ``rst_n``, and the AXI4-Lite master with ``lite_rst_n``. A core reset marks every zone not valid, so firmware must reload the zone table after it.

Flash back end
--------------

The flash back end behind ``rdreq_`` and the four read-return links is not reset with the engine. It must follow these rules, which *Zapateado-ZCE interface* states in full:

* It answers every read request taken on ``rdreq_`` with exactly 257 beats for the request's slot, indexes 0 to 256, on any mix of links and in any order. A failed read is answered in full, with ``rtnN_error`` set on the failed beats.
* It sends a beat on a link only while it holds a credit of that link, and each beat uses one. Each cycle with ``rtnN_credit`` high returns one credit. A link has 8 credits, and the back end holds none when the link opens.
* Within 12 cycles of ``rdreq_active`` falling at the block's pins, it drops the credits it holds, stops sending beats and discards every read request that the engine issued before. The flight time of its last beat counts in the 12 cycles.
* It takes credits again only after it has seen ``rdreq_active`` rise.

The engine keeps ``rdreq_active`` low for 16 cycles after its own reset ends, and returns each link's 8 credits one a cycle from the cycle after the rise. Route ``rdreq_active`` and the credits with equal delay, so that the back end sees the rise before the first credit. A reset of the back end alone loses beats that the engine still waits for, so it must be accompanied by a core reset of the engine. The engine has no read timeout. A read that is never answered holds its slot until a core reset, and firmware can find it from the slot ages in ``SLOT_STATUS``.

Router
------

The drain ports hold the ``tlast`` beat of a block until the other port has sent the ``tlast`` of the older block of the same zone. The receiver must therefore accept the two drain ports independently. A router that arbitrates by packet and keeps one port's ``tready`` low until it has seen ``tlast`` on the other port can stop both ports for good. It may stall either port for a while, as long as the stall does not wait on the other port. A port that holds a beat for the other port waits as long as the receiver stalls that port, so a long stall of one port can idle both.

Pin order
---------

The south edge carries the router's buses in the router's port order, west to east, with the least significant bit of each bus at its west end. Within a group the signals are in the order listed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 60 10

   * - Order
     - Group
     - Signals
     - Pins
   * - 1 to 4
     - ``rtn0_`` to ``rtn3_``
     - ``valid``, ``slot[3:0]``, ``index[8:0]``, ``error``, ``data[127:0]``, ``credit``
     - 4 x 144
   * - 5
     - ``app_``
     - ``tvalid``, ``tdata[127:0]``, ``tlast``, ``tready``
     - 131
   * - 6
     - ``desc_``
     - ``tvalid``, ``tdata[127:0]``, ``tlast``, ``tready``
     - 131
   * - 7
     - ``rdreq_``
     - ``valid``, ``data[63:0]``, ``active``, ``ready``
     - 67
   * - 8, 9
     - ``drain0_``, ``drain1_``
     - ``tvalid``, ``tdata[127:0]``, ``tlast``, ``tuser[8:0]``, ``tready``
     - 2 x 140

These are 1,185 pins on M5. The west edge carries 145 pins on M4, south to north, with the least significant bit of each bus at its south end, in this order:

==========  ===========================================================================================
Order       Signals
==========  ===========================================================================================
1 to 6      ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``, ``test_mode``, ``scan_en``
7, 8        ``scan_in[15:0]``, ``scan_out[15:0]``
9           ``irq``
10 to 16    ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[11:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
17 to 19    ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
20 to 22    ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[11:0]``
23 to 26    ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
==========  ===========================================================================================

On each edge the pins are spread evenly over the length of the core and snapped to the routing tracks. ``zce_top_pins.csv`` gives the position of every pin.

Timing budgets
--------------

Each budget is the delay outside the block, counted from the mean clock arrival over all registers of the port's clock, as the sign-off computes it. ``make port-clocks`` reports the arrivals and skew of the port registers against that mean. Minimum delays are 0 in every mode. The inputs are driven by a ``BUFx2_ASAP7_75t_R`` and the outputs carry 5 fF. In ``shift`` mode a single clock at 10 ns on ``clk`` times every port.

.. list-table::
   :header-rows: 1
   :widths: 40 10 14 18 18

   * - Ports
     - Direction
     - Clock in ``func``
     - ``func`` budget
     - ``shift`` budget
   * - ``rtnN_valid``, ``rtnN_slot``, ``rtnN_index``, ``rtnN_error``, ``rtnN_data``
     - in
     - ``core_clk``
     - 400 ps
     - 3,000 ps
   * - ``rtnN_credit``
     - out
     - ``core_clk``
     - 380 ps
     - 3,000 ps
   * - ``app_tvalid``, ``app_tdata``, ``app_tlast`` and the same of ``desc_``
     - in
     - ``core_clk``
     - 470 ps
     - 3,000 ps
   * - ``app_tready``, ``desc_tready``
     - out
     - ``core_clk``
     - 380 ps
     - 3,000 ps
   * - ``rdreq_valid``, ``rdreq_data``, ``rdreq_active``
     - out
     - ``core_clk``
     - 380 ps
     - 3,000 ps
   * - ``rdreq_ready``
     - in
     - ``core_clk``
     - 470 ps
     - 3,000 ps
   * - ``drainN_tvalid``, ``drainN_tdata``, ``drainN_tlast``, ``drainN_tuser``
     - out
     - ``core_clk``
     - 380 ps
     - 3,000 ps
   * - ``drainN_tready``
     - in
     - ``core_clk``
     - 470 ps
     - 3,000 ps
   * - ``s_axil_*``, ``irq``
     - in and out
     - ``lite_clk``
     - 950 ps
     - 3,000 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - ``core_clk``
     - 282.5 ps (30% of the period)
     - 3,000 ps
   * - ``scan_out``
     - out
     - ``core_clk``
     - 282.5 ps (30% of the period)
     - 3,000 ps
   * - ``rst_n``
     - in
     - none
     - 941.6 ps inside the block
     - 10,000 ps inside the block
   * - ``lite_rst_n``
     - in
     - none
     - 1,883.2 ps inside the block
     - 10,000 ps inside the block

The reset rows bound only the wire from the pin to the synchronizer, and hold is not checked on them, because assertion is asynchronous and the synchronizer resolves the release. In ``func`` mode ``test_mode`` and ``scan_en`` are held at 0, so their budgets time nothing there.

AXI4-Lite and interrupt
-----------------------

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit data on ``lite_clk``. It takes one access at a time. ``irq`` is a level, registered on ``lite_clk``, and is high while an enabled bit of ``IRQ_STATUS`` is set. It is low during an AXI4-Lite reset. The register map is in *Zapateado-ZCE interface*, section Registers.

Scan
----

=============  =============  ===========  ===================================================
Mode           ``test_mode``  ``scan_en``  Clocks
=============  =============  ===========  ===================================================
Functional     0              0            Both clocks at speed
Shift          1              1            ``clk`` at up to 100 MHz, ``lite_clk`` unused
Capture        1              0            ``clk`` at up to 100 MHz, ``lite_clk`` unused
=============  =============  ===========  ===================================================

``test_mode`` switches the ``lite_clk`` flops onto ``clk``, so one scan clock serves every chain. The switch is a plain AND-OR of the two clocks and can clip a ``lite_clk`` pulse, so change ``test_mode`` only with the clocks stopped, or reset the block after the change. ``scan_en`` selects the scan input of every flop and also opens every clock gate, so the whole design shifts. In capture the clock gates follow their own enables.

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the ``core_clk`` flops and differ in length by at most one flop. Chain 15 holds only the ``lite_clk`` flops and is much shorter. The four reset synchronizer flops are not scanned, so you must hold ``rst_n`` and ``lite_rst_n`` high during shift and capture, and assert both again before functional operation, because a test leaves every flop in an arbitrary state. The 20 SRAM macros are not covered by the chains, and the block has no memory self-test.

The scan flop has only an inverting output, so the data are inverted at each stage of a chain. Take the chain order from the netlist. The scan chain list gives the length and clock of each chain and tells whether ``scan_out[k]`` carries the inverse of the bit shifted in at ``scan_in[k]``.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, which run north to south, 16 shapes of each net. One pair of straps crosses each macro. Your grid must connect to all of them.

The block takes 3% of the supply on each rail as its share of the static IR-drop limit (21 mV at the typical 0.7 V), counted from its M9 straps, with 3.5 mW for each staging macro and 1.5 mW for each other macro. The drop of your grid down to those straps adds to this, so it must stay within what your chip limit leaves after the block's 3%. In run 21 the sign-off IR check read 2.22% on VDD and 2.88% on VSS, with both nets fed over their 16 M9 shapes at 168.4 mW (run 20: 2.11% and 2.81%). Those figures are estimates, because the macro power is assumed and the macros have typical views only.

Hand-off views
--------------

The views come from the final routed database ``build/zce/final.odb``, one file each. ``make handoff`` writes them into ``build/zce/handoff/`` and then checks them. The target fails unless every view is present and not empty, and unless the abstract, the netlist, the timing models and the pin order carry exactly the ports of the database. ``make handoff-selftest`` runs the same check once on a broken copy, where it must fail. Deliver only views made with the default ``HANDOFF_PARASITICS=extracted``. The setting ``placement`` estimates the parasitics of a development database and is not for delivery.

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - File
     - View
     - Content
     - Made by
   * - ``zce_top.gds``
     - GDS
     - Layout of the block. The fakeram macros have no layout, so each stands as an empty cell of its LEF name, to be replaced by the real memory.
     - Streamed from ``final.def`` with KLayout by ``flow/gds.py`` in the finishing stage (``make final``), then copied
   * - ``zce_top.lef``
     - LEF
     - Abstract with the signal pins on M5 (south) and M4 (west), the M9 supply straps and the obstructions
     - ``write_abstract_lef`` in ``flow/handoff.tcl``
   * - ``zce_top_slow.lib``
     - Liberty
     - Timing model at the slow corner (SS cells) in functional mode
     - ``write_timing_model`` in ``flow/handoff_model.tcl``, one session per corner, on the delivered SPEF with the ``func`` and scan constraints
   * - ``zce_top_fast.lib``
     - Liberty
     - Timing model at the fast corner (FF cells) in functional mode
     - As the slow model
   * - ``zce_top.v``
     - Netlist
     - Final scan-inserted Verilog netlist, without fillers, decaps and taps
     - ``write_verilog`` in ``flow/handoff.tcl``, leaving out every master without a signal pin
   * - ``zce_top.spef``
     - SPEF
     - Parasitics extracted from the final layout at the platform's only RC corner
     - ``extract_parasitics`` in the finishing stage, then copied
   * - ``zce_func.sdc``, ``zce_scan.sdc``
     - SDC
     - Functional mode, read in this order
     - Copied from ``constraints/``
   * - ``zce_shift.sdc``, ``zce_scan.sdc``
     - SDC
     - Shift mode, read in this order
     - Copied from ``constraints/``
   * - ``zce_top_pins.csv``
     - Pin order
     - Each signal port with its direction, edge, layer and the position of its centre along the edge in um, from the south-west corner
     - ``flow/handoff.tcl`` from the port shapes of the database
   * - ``zce_top_scan_chains.csv``
     - Scan chain list
     - For each chain its number, length, scan-in and scan-out ports, clock and whether its output is inverted
     - ``flow/handoff.tcl``, which traces each chain from its ``scan_in`` port through the netlist
   * - ``zce_top_ir.txt``
     - IR drop
     - Worst and average static drop of VDD and VSS as a share of 0.63 V, with the macro powers and the activity that it rests on
     - ``flow/handoff_ir.tcl``, OpenROAD's static analysis on the delivered SPEF, fed from the 16 M9 pin shapes of each net

The constraints take their port budgets from ``at_mean_arrival``, which they source from the installation of the sign-off tool, so your timer must provide that command when it reads them.

The timing models hold the functional mode with ``test_mode`` and ``scan_en`` at 0, so these two ports have no arcs, and shift mode must be timed on the netlist and the SPEF. Ports without a timing path, such as the unused descriptor bits, ``s_axil_wstrb`` and the constant ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, have no arcs either. Every arc starts at the block's pin and contains no driver outside it, because the models are written without the driving cells of the constraints. Your timer adds your own drivers against the pin capacitance in the model. The setup and hold values are single numbers, found with an ideal transition at the pin. They are counted from the clock pin, so they contain the clock tree's insertion delay, which the clock pins carry as minimum and maximum clock tree path arcs. Both models rest on the one SPEF. The models also list VDD and VSS as input pins without arcs.

The SRAM macros have only a typical timing view, which both models use with the 10% derate of the constraints. Every path through a macro in either model is therefore an estimate.

The IR report is the flow's own analysis, not the sign-off figure. It takes the macro powers of the specification (62 mW in all) and the activity of the testbench's ``workload`` test, simulated on the hand-off netlist with ``test_mode`` and ``scan_en`` held at 0 (``make workload-activity``, 11,021 cycles, 10,381.5 ns). The VCD of that run annotates every pin, but it holds only two changes of ``clk``, so the clock trees take the full rate of their SDC clocks, even behind a closed clock gate, which overstates the clock power. On run 21's database the report reads 2.19% on VDD and 2.81% on VSS of 0.63 V at 101.0 mW (run 20: 2.09% and 2.75%), against sign-off's 2.22% and 2.88% of 0.7 V at 168.4 mW on its own workload run in run 21. With the timer's default activity, as before, it read 6.25% and 4.60% at 191.0 mW. Both are estimates, and the block is held to the sign-off figure.

Results of run 21
-----------------

These two tables hold the figures of run 21: the whole flow from a clean checkout of commit 39f4f5b, with the leaf buffers of the tree stage, the post-route repair and the threshold-voltage touch-up. The run is recorded in *Release run from a clean checkout*. The design is not signed off (setup on input ports, hold in ``shift`` and one slew pin miss), so these are not yet the final figures.

Drain latency per bank
~~~~~~~~~~~~~~~~~~~~~~

``make drain-latency`` runs the latency test of the testbench on the RTL and on the scan-inserted netlist of ``final.odb`` (test controls held off). For every staging read that a drain issues, it checks that the read word is valid at the drain port exactly ``L`` cycles later, and it reports ``L`` per bank. It fails if a bank is over 8 cycles, if the banks differ, or if any word at the port in that cycle is not the one read. The table gives run 21, with 256 timed reads per bank in each simulation. Runs 16, 17 and 20 gave the same 6 cycles in every bank.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bank
     - ``L`` on the RTL (cycles)
     - ``L`` on the netlist (cycles)
   * - 0
     - 6
     - 6
   * - 1
     - 6
     - 6
   * - 2
     - 6
     - 6
   * - 3
     - 6
     - 6
   * - 4
     - 6
     - 6
   * - 5
     - 6
     - 6
   * - 6
     - 6
     - 6
   * - 7
     - 6
     - 6
   * - 8
     - 6
     - 6
   * - 9
     - 6
     - 6
   * - 10
     - 6
     - 6
   * - 11
     - 6
     - 6
   * - 12
     - 6
     - 6
   * - 13
     - 6
     - 6
   * - 14
     - 6
     - 6
   * - 15
     - 6
     - 6

Worst slack per bank
~~~~~~~~~~~~~~~~~~~~

``make bank-slack`` times ``final.odb`` with ``final.spef`` in ``func`` mode, in one session at SS (setup and hold) and one at FF (hold), and reports for each staging bank the worst slack of its request and return paths in ``build/zce/reports/bank_slack.txt``. The request columns cover every path into the bank's input registers (``input_store``, ``input_read``, ``input_read_address``, ``hold_address``, ``hold_data``), the enable of its hold clock gate and its SRAM's input pins. The return columns cover the paths into ``read_owner``, from the SRAM read data and ``read_owner`` into the egress group registers, and from those registers to the drain input registers, a stage that the four banks of a group share. The hold columns include the scan inputs of these registers, which sign-off also times. A figure marked with an asterisk ends at an SRAM pin, whose view is typical only, so it is an estimate.

The table gives run 21. Setup and hold are met on every path. The worst request hold at FF is +4.4 ps at bank 14's SRAM pins, an estimate. The worst return hold at FF is +9.0 ps (bank 14). The least setup slack is +84.2 ps on bank 14's return paths and +87.4 ps on bank 15's request paths. In run 20 the worst request hold at FF was +4.5 ps (bank 3) and the worst return setup +51.9 ps (bank 13). In run 16, before the post-route repair, hold at FF missed in eleven banks, down to -17.7 ps at bank 9's SRAM write data.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - Bank
     - Request setup SS (ps)
     - Request hold SS (ps)
     - Request hold FF (ps)
     - Return setup SS (ps)
     - Return hold SS (ps)
     - Return hold FF (ps)
   * - 0
     - 118.1
     - 32.0
     - 9.1
     - 101.3
     - 66.0
     - 14.6
   * - 1
     - 222.9
     - 31.6
     - 8.4*
     - 92.6
     - 42.1
     - 14.6
   * - 2
     - 101.9
     - 32.4
     - 8.4*
     - 98.2
     - 42.7
     - 14.6
   * - 3
     - 103.2
     - 30.7
     - 8.9
     - 93.8
     - 43.6
     - 14.6
   * - 4
     - 268.2
     - 34.1
     - 10.2
     - 225.3
     - 41.3
     - 11.2
   * - 5
     - 143.6
     - 33.6
     - 10.4
     - 304.5
     - 38.6
     - 11.2
   * - 6
     - 170.2
     - 30.6
     - 10.3
     - 295.9
     - 40.3
     - 11.2
   * - 7
     - 101.9
     - 27.6
     - 8.3
     - 271.5
     - 41.4
     - 11.2
   * - 8
     - 223.3
     - 33.4
     - 10.7
     - 281.4
     - 40.3
     - 12.0
   * - 9
     - 214.2
     - 33.4
     - 10.9
     - 249.3
     - 49.2
     - 12.0
   * - 10
     - 200.1
     - 33.1
     - 9.6
     - 172.1
     - 33.3
     - 12.0
   * - 11
     - 185.2
     - 31.9
     - 9.7
     - 225.6
     - 40.6
     - 12.0
   * - 12
     - 217.5
     - 31.2
     - 7.4*
     - 90.6
     - 42.6
     - 11.7
   * - 13
     - 196.0
     - 32.9
     - 8.4
     - 85.8
     - 40.9
     - 11.7
   * - 14
     - 126.2
     - 33.9
     - 4.4*
     - 84.2
     - 26.7
     - 9.0
   * - 15
     - 87.4
     - 32.9
     - 6.9*
     - 86.6
     - 42.9
     - 11.7