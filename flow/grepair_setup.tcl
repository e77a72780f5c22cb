# ZCE repair stages: common set-up
#
# Sourced by grepair.tcl and grepair_final.tcl with grepair_input set to the
# database to read.

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$grepair_input

# Read the functional constraints on the built tree
set ::clock_tree_built 1
utl::teeStringBegin
foreach sdc $func_sdc {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
  error "the SDC did not read cleanly: $line"
}
source $flow_dir/scan_enable.tcl
set_propagated_clock [all_clocks]

# Set wire models and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $cts_route_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $place_dont_use
pad_cells
