# ZCE global routing

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/6_cts.odb

# Read the functional constraints on the built tree
# scan_en is freed again as placement does.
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

# Find pin access
set start [clock seconds]
pin_access
puts [format "pin_access %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Route globally
# Overflow left after the congestion iterations stops the stage; the
# congestion report and a database for inspection are written first.
set start [clock seconds]
if {[catch {global_route -congestion_report_file $report_dir/7_groute_congestion.rpt \
      -congestion_iterations $route_congestion_iterations -verbose} message]} {
  write_db $build_dir/7_groute_failed.odb
  error "global_route: $message"
}
puts [format "global_route %.1f min, no overflow" [expr {([clock seconds] - $start) / 60.0}]]

# Report timing on global route parasitics
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Leave timing repair to grepair.tcl
# Antenna repair and the reports below come first, so this database shows
# the route as built.

# Repair antennas
repair_antennas -iterations $route_antenna_iterations
check_antennas -report_file $report_dir/7_groute_antennas.txt
check_placement -verbose

# Report timing and skew at the slow corner
estimate_parasitics -global_routing
set timing_report $report_dir/7_groute_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
puts [exec cat $timing_report]
report_clock_skew -setup -digits 1 > $report_dir/7_groute_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/7_groute_skew.txt
puts [exec cat $report_dir/7_groute_skew.txt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/7_groute_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/7_groute_hold_paths.txt

write_db $build_dir/7_groute.odb
puts "Wrote $build_dir/7_groute.odb"
