# ZCE post-route repair

source [file dirname [info script]]/config.tcl
set_thread_count $route_thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read both corners in both modes
# Hold is repaired at FF while setup, slew and load are held at SS, so that
# no hold buffer costs setup at the slow corner. The SRAMs have only their
# typical view, which serves both corners.
# In shift mode the lite registers take clk through the clock mux and the
# lite delay buffers, and the input ports count from the mean core_clk
# arrival. Run 21, repaired in func alone, missed hold in shift by 12.1 ps
# at SS from s_axil_wdata to u_regs.access_write_data. Each mode therefore
# has a scene at each corner, and the repairs below see all four. The
# scenes are defined from the Liberty files: the first set_mode renames the
# timer's default mode, and define_scene adds each scene to its mode.
suppress_message STA 1212
set fast_libs {}
foreach lib $slow_libs {
  set fast_lib [string map {_SS_nldm_ _FF_nldm_} $lib]
  if {![file exists $fast_lib]} {
    error "missing Liberty $fast_lib"
  }
  lappend fast_libs $fast_lib
}
foreach lib [concat $slow_libs $macro_libs $fast_libs] {
  read_liberty $lib
}
set_mode func
define_scene slow -mode func -liberty [concat $slow_libs $macro_libs]
define_scene fast -mode func -liberty [concat $fast_libs $macro_libs]
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $slow_libs $macro_libs]
define_scene shift_fast -mode shift -liberty [concat $fast_libs $macro_libs]
set scenes {slow fast shift_slow shift_fast}
if {[lsort [sta::get_scenes]] ne [lsort $scenes]} {
  error "the timer has the scenes [sta::get_scenes], not $scenes"
}
read_db $build_dir/8_route.odb
set block [ord::get_db_block]

# Extract the routed parasitics
# They come before the constraints, which give each input port a reference
# register near the mean clock arrival (at_mean_arrival) when they are read.
# Read before the parasitics, as up to run 21, that register differed from
# sign-off's: run 21 ended this stage at +1.1 ps of setup at SS where
# sign-off read -15.4 ps on desc_tvalid.
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $cts_route_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $place_dont_use
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules

# Time on the extracted parasitics
# extract_parasitics alone left the timer on pin loads only. On run 16's
# routes it then read hold at FF 63 ps worse and setup at SS about 75 ps
# better than sign-off, so the parasitics are written and read back, once
# for each scene.
proc annotate {spef} {
  write_spef $spef
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}
annotate $build_dir/8_eco_before.spef

# Read the constraints of each mode on the built tree
# A command applies to the mode of the command scene. read_sdc -mode does
# not change it in this timer, so the scene is set before each mode's files.
# Shift comes first: at_mean_arrival looks up the clock of every path at a
# register clock pin in the mode being read, and with func read first it
# stopped on lite_clk, which shift does not have. The sign-off's SDC
# procedures keep one list of the ports that have an input delay with a
# reference pin, to refuse a second one in the same constraints. Each mode has constraints of
# its own, so the list starts empty for each.
proc read_mode {scene mode files} {
  sta::set_cmd_scene [sta::find_scene $scene]
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  utl::teeStringBegin
  foreach sdc $files {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages line]} {
    error "the SDC did not read cleanly: $line"
  }
  if {[sta::cmd_mode_name] ne $mode} {
    error "the constraints for $mode went to mode [sta::cmd_mode_name]"
  }
}
set ::clock_tree_built 1
read_mode shift_slow shift {constraints/zce_shift.sdc}
set_propagated_clock [all_clocks]
read_mode slow func $func_sdc
source $flow_dir/scan_enable.tcl
set_propagated_clock [all_clocks]

# Report slack before the repairs
proc report_slack {title} {
  set report [open $::report_dir/8_eco_timing.txt a]
  puts $report $title
  foreach name $::scenes {
    set scene [sta::find_scene $name]
    puts $report [format "  %s: setup %.1f ps, hold %.1f ps" $name \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts $report "  endpoints failing in any scene: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
  close $report
}
file delete $report_dir/8_eco_timing.txt
report_slack "before"
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_electrical_before.txt

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Split the nets that the extracted routes make too slow
# The incremental global route starts first, since it routes only the nets
# that change after it starts.
source $flow_dir/split_nets.tcl
set start [clock seconds]
global_route -start_incremental
split_slow_nets $eco_split_slew $eco_split_buffer

# Repair slew, load, setup and hold
repair_design -slew_margin $grepair_slew_margin -cap_margin $grepair_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent $cts_hold_buffer_percent
puts [format "repairs %.1f min" [expr {([clock seconds] - $start) / 60.0}]]

# Legalize the new and changed cells only
# Every other cell is locked, so that the global routes of its nets stay valid.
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

# Take the wires off every signal net
# The detailed router does not go on from the wires of a routed database.
# On run 16's routes it was given the wires of every net that the repairs
# left alone, in three rounds. Each time its first iteration read 0
# violations at a fifth of the die and over 2.1 million at three tenths,
# also when the scan enable nets were routed afresh. Given the routes
# without repairs, it stopped with DRT-1231 on a scan enable pin. Every net
# is therefore routed again from its guides, as in the first detailed route.
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr nets
  }
}
puts "ECO: [llength $changed] cells new, moved or resized, wires taken off $nets nets"

# Route the changed nets globally
# Without -allow_congestion the incremental router stopped with GRT-0116
# after 1,664 hold buffers and moves on run 16, since it has no congestion
# iterations. The detailed router clears what is left.
global_route -end_incremental -allow_congestion

# Check that every connected net has guides
set unguided {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] nets have no global route, among them [lrange $unguided 0 4]"
}

# Route in detail
set_routing_layers -signal $signal_layers -clock $cts_route_layers
set start [clock seconds]
detailed_route -output_drc $report_dir/8_eco_drc.rpt \
  -drc_report_iter_step 10 -droute_end_iter $droute_end_iter -verbose 1
set minutes [expr {([clock seconds] - $start) / 60.0}]
set violations 0
if {[file exists $report_dir/8_eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/8_eco_drc.rpt]]
}
set summary [open $report_dir/8_eco_summary.txt w]
puts $summary [format "detailed_route %.1f min, %d DRC violations" $minutes $violations]
close $summary
puts [exec cat $report_dir/8_eco_summary.txt]
if {![design_is_routed]} {
  write_db $build_dir/8_eco_failed.odb
  error "the design has unrouted nets after the repair"
}
check_antennas -report_file $report_dir/8_eco_antennas.txt

# Save the routes before extraction
# extract_parasitics drops the router's patches. Written after it, run 17
# lost every minimum-area patch (35,492 M2 markers in sign-off's routing
# check, and missing wires in the GDS).
write_db $build_dir/8_eco.odb
puts "Wrote $build_dir/8_eco.odb"

# Report slack on the new parasitics
extract_parasitics -ext_model_file $rcx_rules
annotate $build_dir/8_eco.spef
report_slack "after"
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_eco_electrical_after.txt
puts [exec cat $report_dir/8_eco_timing.txt]
