# ZCE scan shift mode

# Clock
# In shift mode zce_clock_mux takes the lite_clk flops onto clk, so one
# clock reaches every register.
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Select the test clock
# scan_en stays free, so both shift and capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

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

# Functional ports at 30% of the period
set shift_outside [at_mean_arrival core_clk]
set functional_ports {rtn* app_t* desc_t* rdreq_* drain* s_axil_* irq}
set functional_inputs [get_ports -filter "direction == input" $functional_ports]
set functional_outputs [get_ports -filter "direction == output" $functional_ports]
set_input_delay {*}$shift_outside -max 3000 $functional_inputs
set_input_delay {*}$shift_outside -min 0 $functional_inputs
set_output_delay {*}$shift_outside -max 3000 $functional_outputs
set_output_delay {*}$shift_outside -min 0 $functional_outputs

# Bound the reset inputs to one shift period
# rst_n and lite_rst_n are asserted asynchronously and released through
# zce_reset_sync, which resolves the release, so only the wire into the
# synchronizer is bounded and hold is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_n lite_rst_n}]
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]
