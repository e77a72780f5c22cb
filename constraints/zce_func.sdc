# ZCE functional mode

# Clocks
create_clock -name core_clk -period 941.6 [get_ports clk]
create_clock -name lite_clk -period 1883.2 -waveform {0 941.6} [get_ports lite_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk lite_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lite_clk}]

# Add 50 ps on crossings between the two clocks
# lite_clk is divided from core_clk in the SoC, and integration holds the two
# clock pins within 50 ps of each other. That skew is not seen inside the block.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks lite_clk] -setup 78
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks core_clk] -setup 78
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks lite_clk] -hold 58
set_clock_uncertainty -from [get_clocks lite_clk] -to [get_clocks core_clk] -hold 58

# Hold the test controls off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Cut the test leg of zce_clock_mux
# test_mode already holds it off, but the timer's register clock check ignores
# the constant and would count core_clk on every lite_clk register.
set_disable_timing -from A1 -to Y [get_cells *clock_mux.u_select]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate to 10%
# The fakeram macros have only a typical view, so the slow and fast corners
# reuse it.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# Read-return links
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports {rtn*_valid rtn*_slot* rtn*_index* rtn*_error rtn*_data*}]
set_input_delay {*}$core_outside -max 400 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 380 [get_ports rtn*_credit]
set_output_delay {*}$core_outside -min 0 [get_ports rtn*_credit]

# Appends and descriptors
set stream_inputs [get_ports {app_tvalid app_tdata* app_tlast desc_tvalid desc_tdata* desc_tlast}]
set_input_delay {*}$core_outside -max 470 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 380 [get_ports {app_tready desc_tready}]
set_output_delay {*}$core_outside -min 0 [get_ports {app_tready desc_tready}]

# Read requests
set request_outputs [get_ports {rdreq_valid rdreq_data* rdreq_active}]
set_output_delay {*}$core_outside -max 380 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs
set_input_delay {*}$core_outside -max 470 [get_ports rdreq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rdreq_ready]

# Drain ports
set drain_outputs [get_ports {drain*_tvalid drain*_tdata* drain*_tlast drain*_tuser*}]
set_output_delay {*}$core_outside -max 380 $drain_outputs
set_output_delay {*}$core_outside -min 0 $drain_outputs
set_input_delay {*}$core_outside -max 470 [get_ports drain*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports drain*_tready]

# Register interface
set lite_outside [at_mean_arrival lite_clk]
set register_inputs [get_ports {
  s_axil_awvalid s_axil_awaddr* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_rready
}]
set register_outputs [get_ports {
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp* irq
}]
set_input_delay {*}$lite_outside -max 950 $register_inputs
set_input_delay {*}$lite_outside -min 0 $register_inputs
set_output_delay {*}$lite_outside -max 950 $register_outputs
set_output_delay {*}$lite_outside -min 0 $register_outputs

# Bound the reset inputs to one period of their own clock
# rst_n and lite_rst_n are asserted asynchronously and released through
# zce_reset_sync, which resolves the release, so only the wire into the
# synchronizer is bounded and hold is not checked.
set_max_delay -ignore_clock_latency 941.6 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 1883.2 -from [get_ports lite_rst_n]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]

# Give the register access two core cycles
# zce_regs loads the access address, direction and write data at the
# lite_clk edge that raises access_request, and holds them until the core
# has acknowledged. zce_config registers the request first and acts on them
# only at the second core edge after that lite_clk edge, so these registers
# have two core cycles. An assertion in rtl/zce_config.sv checks at every
# access of the testbench that they did not change at the core edge before
# it.
set access_registers [get_cells {u_regs.access_address* u_regs.access_write*}]
set_multicycle_path -setup -end 2 -from $access_registers -to [get_clocks core_clk]
set_multicycle_path -hold -end 1 -from $access_registers -to [get_clocks core_clk]
