# ZCE repair on global route parasitics

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

set grepair_input 7_groute.odb
source $flow_dir/grepair_setup.tcl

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

# Save the full route
# The final rounds run in a session of their own (grepair_final.tcl). In run
# 22 the full route above needed 30 and more congestion iterations, and in
# the same session each repeater of the next repair_design then waited for
# the incremental router to redo its congestion history over the whole
# grid: that repair_design had not ended its first pass after 50 minutes.
write_db $build_dir/7_repair_route.odb
puts "Wrote $build_dir/7_repair_route.odb"
