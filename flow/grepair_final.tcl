# ZCE final repair rounds on the full global route

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

set grepair_input 7_repair_route.odb
source $flow_dir/grepair_setup.tcl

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
