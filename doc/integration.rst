Zapateado-ZCE integration notes
===============================

Zapateado-ZCE is delivered as one flat hard block, ``zce_top``, for the ASAP7 PDK. The fabric router abuts its south edge, where all wide buses land, and the clocks, resets, scan and the AXI4-Lite register port come in on the west edge. The behaviour at the ports is given in *Zapateado-ZCE interface*. These notes give what you must provide around the block.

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

``rst_n`` resets the core and ``lite_rst_n`` the AXI4-Lite port. Both are active low. You may assert them asynchronously, and the block releases them internally on the second rising edge of their own clock.

The stream ports follow the AXI rule that both ends of an interface share its reset. The router's ends of ``desc_``, ``app_``, ``drain0_`` and ``drain1_`` must therefore be reset with ``rst_n``, and the AXI4-Lite master with ``lite_rst_n``.

The flash back end behind ``rdreq_`` and the read-return links is not reset with the engine. It must watch ``rdreq_active`` instead. Within 12 cycles of that signal falling at the block's pins, the back end must drop the credits it holds, stop sending beats and discard every read request that the engine issued before. The engine keeps ``rdreq_active`` low for 16 cycles after its own reset ends, and gives each link its 8 credits again, one a cycle, from the cycle after the rise. Route ``rdreq_active`` and the credits with equal delay, so that the back end sees the rise before the first credit. A reset of the back end alone loses beats that the engine still waits for, so it must be accompanied by a core reset of the engine. Firmware must then reload the zone table, because every zone is marked not valid after a core reset.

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

These are 1,185 pins. The west edge carries 145 pins, south to north, in this order:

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

Router
------

The drain ports hold the ``tlast`` beat of a block until the other port has sent the ``tlast`` of the older block of the same zone. The receiver must therefore accept the two drain ports independently. A router that arbitrates by packet and keeps one port's ``tready`` low until it has seen ``tlast`` on the other port can stop both ports for good. It may stall either port for a while, as long as the stall does not wait on the other port.

Timing budgets
--------------

Each budget is the delay outside the block, counted from the mean clock arrival over all registers of the port's clock, as the sign-off computes it. ``make port-clocks`` reports the arrivals and skew of the port registers against that mean. Minimum delays are 0. The inputs are driven by a ``BUFx2_ASAP7_75t_R`` and the outputs carry 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 55 15 15 15

   * - Ports
     - Direction
     - Budget
     - Clock
   * - ``rtnN_valid``, ``rtnN_slot``, ``rtnN_index``, ``rtnN_error``, ``rtnN_data``
     - in
     - 400 ps
     - ``core_clk``
   * - ``rtnN_credit``
     - out
     - 380 ps
     - ``core_clk``
   * - ``app_tvalid``, ``app_tdata``, ``app_tlast`` and the same of ``desc_``
     - in
     - 470 ps
     - ``core_clk``
   * - ``app_tready``, ``desc_tready``
     - out
     - 380 ps
     - ``core_clk``
   * - ``rdreq_valid``, ``rdreq_data``, ``rdreq_active``
     - out
     - 380 ps
     - ``core_clk``
   * - ``rdreq_ready``
     - in
     - 470 ps
     - ``core_clk``
   * - ``drainN_tvalid``, ``drainN_tdata``, ``drainN_tlast``, ``drainN_tuser``
     - out
     - 380 ps
     - ``core_clk``
   * - ``drainN_tready``
     - in
     - 470 ps
     - ``core_clk``
   * - ``s_axil_*``, ``irq``
     - in and out
     - 950 ps
     - ``lite_clk``

AXI4-Lite and interrupt
-----------------------

The register port is an AXI4-Lite slave with 12-bit addresses and 32-bit data on ``lite_clk``. It takes one access at a time. ``irq`` is a level, registered on ``lite_clk``, and is high while an enabled bit of ``IRQ_STATUS`` is set. It is low during an AXI4-Lite reset. The register map is in *Zapateado-ZCE interface*, section Registers.

Scan
----

=============  ==============================================================
Mode           Pins
=============  ==============================================================
Functional     ``test_mode`` = 0, ``scan_en`` = 0, both clocks at speed
Shift          ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` at up to 100 MHz
Capture        ``test_mode`` = 1, ``scan_en`` = 0, ``clk``
=============  ==============================================================

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 14 hold the ``core_clk`` flops and differ in length by at most one flop. Chain 15 holds only the ``lite_clk`` flops and is much shorter. While ``test_mode`` is 1, the ``lite_clk`` flops are clocked from ``clk``, so ``lite_clk`` need not toggle. The reset synchronizers are not scanned, so you must hold ``rst_n`` and ``lite_rst_n`` high during shift and capture. The scan flop has only an inverting output, so the data are inverted at each stage of a chain, and your pattern generator must take this from the netlist. The chain lengths are given with the netlist.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, which run north to south. One pair of straps crosses each macro. Your grid must connect to all of them.

The block holds its own static drop within 3% of the supply on each rail, measured from its M9 straps, with 3.5 mW for each staging macro and 1.5 mW for each other macro. The drop of the chip's grid down to those straps adds to this. In a hierarchy the IR-drop limit must therefore be shared out between the levels, so that the sum of the chip's drop to the straps and the block's own 3% stays within the chip's limit.

Hand-off views
--------------

The views are delivered from the final routed database, one file each, and ``make handoff`` writes them into the ``handoff`` folder of the build. The target fails unless every view is present and not empty, and unless the abstract, the netlist, the timing models and the pin order carry exactly the ports of the database.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - File
     - View
     - Content
   * - ``zce_top.gds``
     - GDS
     - Layout of the block
   * - ``zce_top.lef``
     - LEF
     - Abstract with the signal pins on M5 (south) and M4 (west), the M9 supply straps and the obstructions
   * - ``zce_top_slow.lib``
     - Liberty
     - Timing model at the slow corner (SS cells) in functional mode
   * - ``zce_top_fast.lib``
     - Liberty
     - Timing model at the fast corner (FF cells) in functional mode
   * - ``zce_top.v``
     - Netlist
     - Final scan-inserted Verilog netlist, without fillers, decaps and taps
   * - ``zce_top.spef``
     - SPEF
     - Parasitics extracted from the final layout
   * - ``zce_func.sdc``, ``zce_scan.sdc``
     - SDC
     - Functional mode, read in this order
   * - ``zce_shift.sdc``, ``zce_scan.sdc``
     - SDC
     - Shift mode, read in this order
   * - ``zce_top_pins.csv``
     - Pin order
     - Each signal port with its direction, edge, layer and the position of its centre along the edge in um, from the south-west corner
   * - ``zce_top_ir.txt``
     - IR drop
     - Static drop of VDD and VSS as reported by the finishing stage

The constraints take their port budgets from ``at_mean_arrival``, which they source from the installation of the sign-off tool, so your timer must provide that command when it reads them.

The timing models hold the functional mode with ``test_mode`` and ``scan_en`` at 0, so these two ports have no arcs, and shift mode must be timed on the netlist and the SPEF. Ports without a timing path, such as the unused descriptor bits and the constant ``s_axil_bresp[0]`` and ``s_axil_rresp[0]``, have no arcs either. Every arc starts at the block's pin and contains no driver outside it, because the models are written without the driving cells of the constraints. Your timer adds your own drivers against the pin capacitance in the model. The setup and hold values are single numbers, found with an ideal transition at the pin. They are counted from the clock pin, so they contain the clock tree's insertion delay, which the clock pins carry as minimum and maximum clock tree path arcs. Both models rest on the one SPEF, which is extracted at the platform's only RC corner. The models also list VDD and VSS as input pins without arcs.

The SRAM macros have only a typical timing view, which both models use with the 10% derate of the constraints. Every path through a macro in either model is therefore an estimate.
