# ZCE setup touch-up by threshold-voltage swap on the routed database
#
# Routing every net again after the post-route repair moves setup slack by
# up to 16 ps (run 19 ended at -4.1 ps on one endpoint after a 12 ps
# margin). This stage takes the repaired and routed database with the
# parasitics extracted from it and repairs setup at SS only by swapping
# cells to a faster threshold voltage of the same cell. The flavours of a
# cell share their footprint and pin shapes, so no wire moves and the
# extracted parasitics stay valid. Any other change stops the stage.

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read both corners
suppress_message STA 1212
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib $slow_libs {
  set fast_lib [string map {_SS_nldm_ _FF_nldm_} $lib]
  if {![file exists $fast_lib]} {
    error "missing Liberty $fast_lib"
  }
  read_liberty -corner fast $fast_lib
}
foreach lib $macro_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/8_eco.odb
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
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $cts_route_layers
set_dont_use $place_dont_use

# Read the parasitics extracted from these routes
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco.spef
}

proc report_slack {title} {
  set report [open $::report_dir/8_swap_timing.txt a]
  puts $report $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "  %s: setup %.1f ps, hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts $report "  endpoints failing at either corner: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  close $report
}
file delete $report_dir/8_swap_timing.txt
report_slack "before"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $report_dir/8_swap_setup_before.txt

# Note each cell's master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Swap threshold voltages on the failing paths
# The resizer tells the global router of every swapped cell, and crashed
# without an incremental session open. Ending it routes no net again,
# since no pin moves.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $vtswap_setup_margin \
  -skip_last_gasp -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
  -skip_size_down -skip_buffering -match_cell_footprint

global_route -end_incremental -allow_congestion

# Check that only threshold voltages changed
# An ASAP7 master ends in _L, _R or _SL for its flavour; the rest of the
# name, the size and the place must stay.
set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the swap added instance $name"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  regsub {_(L|R|SL)$} $old {} old_base
  regsub {_(L|R|SL)$} $new {} new_base
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $new]
  if {$old_base ne $new_base || [$old_master getWidth] != [$new_master getWidth]
      || [$old_master getHeight] != [$new_master getHeight]} {
    error "the swap changed $name from $old to $new, which is not a flavour of the same cell"
  }
  lappend swaps "$name $old $new"
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "the swap removed instances"
}
set swap_file [open $report_dir/8_swap_cells.txt w]
puts $swap_file [join $swaps \n]
close $swap_file
puts "Threshold voltage swaps: [llength $swaps]"

report_slack "after [llength $swaps] swaps"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $report_dir/8_swap_setup_after.txt
puts [exec cat $report_dir/8_swap_timing.txt]

write_db $build_dir/8_swap.odb
puts "Wrote $build_dir/8_swap.odb"
