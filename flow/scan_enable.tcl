# Scan enable timing

# Free the scan enable
# The func constraints hold scan_en at 0, which would leave its net of 23,000
# pins unbuffered and the shift paths without hold repair. The flow times it
# as an ordinary input, and sign-off holds it again in each mode.
unset_case_analysis [get_ports $::flow_free_inputs]

# Give the scan enable ten cycles
# scan_en changes only in test mode, where the shift clock runs at 10 ns or
# slower and sign-off times the same paths in shift mode. In func mode
# sign-off holds it at 0. Timed at 941.6 ps, its tree of 23,000 pins would
# fail every flop and swamp repair.
# Both checks count cycles of the capturing clock (-end), so that the hold
# edge of a lite_clk capture returns to the launch edge: counted in core_clk
# cycles by default, it lands 8.5 ns late and every lite_clk flop fails hold
# by that much.
set_multicycle_path -setup -end 10 -from [get_ports $::flow_free_inputs]
set_multicycle_path -hold -end 9 -from [get_ports $::flow_free_inputs]
