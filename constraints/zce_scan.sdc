# ZCE scan ports

# Budget the scan ports at 30% of the period on clk
set scan_outside [at_mean_arrival core_clk]
set scan_budget [expr {0.3 * [get_property [get_clocks core_clk] period]}]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$scan_outside -max $scan_budget $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out*]
