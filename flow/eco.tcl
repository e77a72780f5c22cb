# ZCE post-route ECO

source [file dirname [info script]]/config.tcl
set_thread_count $route_thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Pick the corner of this round
# Each round loads one corner, since with both loaded the repairs ran for
# over 28 minutes without ending on run 11's routes. The fast round repairs
# hold at FF, and the slow round then repairs setup, slew and hold at SS
# without taking out any buffer.
set corner $::env(ZCE_ECO_CORNER)
switch $corner {
  fast {
    set input $build_dir/8_route.odb
    set output $build_dir/8_eco_fast.odb
    set corner_libs {}
    foreach lib $slow_libs {
      lappend corner_libs [string map {_SS_nldm_ _FF_nldm_} $lib]
    }
  }
  slow {
    set input $build_dir/8_eco_fast.odb
    set output $build_dir/8_eco.odb
    set corner_libs $slow_libs
  }
  default {
    error "ZCE_ECO_CORNER is '$corner', expected fast or slow"
  }
}

# Read the design
suppress_message STA 1212
foreach lib [concat $corner_libs $macro_libs] {
  if {![file exists $lib]} {
    error "missing Liberty $lib"
  }
  read_liberty $lib
}
read_db $input
set block [ord::get_db_block]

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

# Extract the routed parasitics
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $cts_route_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $place_dont_use
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
set timing_report $report_dir/8_eco_${corner}_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_worst_slack -min -digits 1 >> $timing_report
set report [open $timing_report a]
puts $report "hold endpoints failing [sta::endpoint_violation_count min], setup [sta::endpoint_violation_count max]"
close $report
puts [exec cat $timing_report]

# Note each cell's master and place before the repairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair on the extracted parasitics
set start [clock seconds]
global_route -start_incremental
if {$corner eq "fast"} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $cts_hold_buffer_percent
} else {
  repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_cap_margin
  repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
}
puts [format "repairs %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Legalize the new and changed cells only
# Every other cell is locked, so that the router keeps its wires.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net of a new, moved or resized cell
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $changed] cells new, moved or resized, [dict size $nets] nets to route again"

# Route the touched nets globally
# Without -allow_congestion the fast round stopped here with GRT-0116 on run
# 16's routes after 1,664 hold buffers and moves, since the incremental
# router has no congestion iterations. The detailed router clears what is
# left.
global_route -end_incremental -allow_congestion

# Route the touched nets
set_routing_layers -signal $signal_layers -clock $cts_route_layers
set start [clock seconds]
detailed_route -output_drc $report_dir/8_eco_${corner}_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
puts [format "detailed_route %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
if {![design_is_routed]} {
  write_db [file rootname $output]_failed.odb
  error "the design has unrouted nets after the ECO"
}

# Report the result on new parasitics
extract_parasitics -ext_model_file $rcx_rules
report_worst_slack -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
set report [open $timing_report a]
puts $report "after: hold endpoints failing [sta::endpoint_violation_count min], setup [sta::endpoint_violation_count max]"
close $report
puts [exec cat $timing_report]

write_db $output
puts "Wrote $output"
