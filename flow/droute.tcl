# ZCE detailed routing

source [file dirname [info script]]/config.tcl
set_thread_count $route_thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the repaired design with its global routes
read_db $build_dir/7_repair.odb
if {![grt::have_routes]} {
  error "7_repair.odb has no global routes"
}

# Route in detail for extraction
set_routing_layers -signal $signal_layers -clock $cts_route_layers
set start [clock seconds]
detailed_route -output_drc $report_dir/8_route_drc.rpt \
  -droute_end_iter $draft_route_end_iter -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]

# Count the remaining violations
set violations 0
if {[file exists $report_dir/8_route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/8_route_drc.rpt]]
}
set summary [open $report_dir/8_route_summary.txt w]
puts $summary [format "detailed_route %.1f min, %d DRC violations" $minutes $violations]
close $summary
puts [exec cat $report_dir/8_route_summary.txt]

# Check antennas and open nets
check_antennas -report_file $report_dir/8_route_antennas.txt
if {![design_is_routed]} {
  write_db $build_dir/8_route_failed.odb
  error "the design has unrouted nets"
}

write_db $build_dir/8_route.odb
puts "Wrote $build_dir/8_route.odb"
