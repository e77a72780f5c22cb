# ZCE repair on global route parasitics

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/7_groute.odb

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
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_repair_electrical_before.txt

# Repair slew, load, setup and hold in one incremental route
# Placement estimates missed the detours that the router takes, and scan
# flops and small inverters then drive up to 46 fF at 600 ps slews. The
# incremental route reroutes the touched nets during the repairs and may
# leave overflow at its end. Parasitics of a route with overflow cannot be
# estimated again (EST-0005 on run 9), so the repairs share one window.
set start [clock seconds]
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_cap_margin
puts [format "repair_design %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
set start [clock seconds]
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
puts [format "repair_timing -setup %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
set start [clock seconds]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
puts [format "repair_timing -hold %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
detailed_placement
global_route -end_incremental -allow_congestion

# Route globally again
# An incremental route has too few rounds to clear the overflow that the
# repairs leave in crowded areas: on run 9 the window after setup repair
# stopped with GRT-0116. A full route ends the stage without overflow or
# stops it.
set start [clock seconds]
if {[catch {global_route -congestion_report_file $report_dir/7_repair_congestion.rpt \
      -congestion_iterations $route_congestion_iterations -verbose} message]} {
  write_db $build_dir/7_repair_failed.odb
  error "global_route: $message"
}
puts [format "global_route %.1f min, no overflow" [expr {([clock seconds] - $start) / 60.0}]]

# Repair again on the routes that detailed routing gets
# The full route moves long nets off the routes that the repairs saw: run 13
# went from -1.0 ps after setup repair to -167.9 ps after it. Each round
# repairs on the current routes and reroutes only the nets it touched.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
for {set round 1} {$round <= $grepair_final_rounds} {incr round} {
  set start [clock seconds]
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_cap_margin
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/7_repair_round${round}_congestion.rpt
  estimate_parasitics -global_routing
  puts [format "final repair round %d %.1f min" $round [expr {([clock seconds] - $start) / 60.0}]]
  report_worst_slack -max -digits 1
}

# Report timing and skew at the slow corner
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_repair_electrical.txt
set timing_report $report_dir/7_repair_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
puts [exec cat $timing_report]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/7_repair_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/7_repair_hold_paths.txt
check_placement -verbose

write_db $build_dir/7_repair.odb
puts "Wrote $build_dir/7_repair.odb"
