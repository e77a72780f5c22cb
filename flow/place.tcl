# ZCE placement repair and legalization

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/5_1_gplace.odb
set block [ord::get_db_block]

# Read the functional constraints
# A name that matches nothing is only a warning in OpenSTA, so any message
# while the SDC is read stops the stage.
utl::teeStringBegin
foreach sdc $func_sdc {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
  error "the SDC did not read cleanly: $line"
}

# Time the scan enable for the flow
source $flow_dir/scan_enable.tcl

# Set wire models and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $place_dont_use

# Legalize, keeping a database of a failure for inspection
proc legalize {pass} {
  if {[catch {detailed_placement} message]} {
    write_db $::build_dir/5_place_failed.odb
    error "detailed_placement, $pass pass: $message"
  }
}

# Give every tie load a tie cell of its own
# Synthesis leaves one TIELO for 72 loads across the die. Its net kept 1.1 ns
# of slew after the repair stage of run 15 and reached 3.41 ns in run 13's
# sign-off, because repair_design only buffers it.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal
legalize first

# Repair again after legalization
# Legalization moves some bank input registers up to 86 um from where repair
# left them, which cost 140 ps on bank 2, so the long wires are repaired once
# more on the legal placement.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp -skip_buffer_removal
legalize second
optimize_mirroring
estimate_parasitics -placement

# Report timing at the slow corner
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/5_place_paths.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/5_place_endpoints.txt
report_design_area

# Count cells by kind and flavour
set counts [dict create]
foreach key {logic buffer sequential tap macro flavour_L flavour_SL flavour_R} {
  dict set counts $key 0
}
foreach key {area_L area_SL area_R} {
  dict set counts $key 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[regexp {^(BUF|INV|HB|TIE)} $name]} {
    set kind buffer
  } elseif {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    set kind sequential
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {$kind ne "macro"} {
    regexp {_ASAP7_75t_(\w+)$} $name -> flavour
    dict incr counts flavour_$flavour
    dict set counts area_$flavour [expr {[dict get $counts area_$flavour] + $area}]
  }
}
set cells [expr {[dict get $counts logic] + [dict get $counts buffer] + [dict get $counts sequential]}]
set report [open $report_dir/5_place_cells.txt w]
foreach kind {logic buffer sequential tap macro} {
  puts $report [format "%-12s %8d" $kind [dict get $counts $kind]]
}
foreach flavour {L SL R} {
  puts $report [format "%-12s %8d %10.1f um2" flavour_$flavour \
    [dict get $counts flavour_$flavour] [dict get $counts area_$flavour]]
}
puts $report [format "SLVT share %.1f%% of %d cells" \
  [expr {100.0 * [dict get $counts flavour_SL] / $cells}] $cells]
close $report
puts [exec cat $report_dir/5_place_cells.txt]

# Check constraints, placement and supplies
# check_setup counts the asynchronous resets as inputs without a delay, so
# they are taken out of that list and every other finding stands.
set problems {}
utl::teeStringBegin
set clean [check_setup -verbose -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks]
set setup_findings [utl::teeStringEnd]
if {!$clean} {
  lappend problems "check_setup: $setup_findings"
}
foreach finding [sta::check_timing_cmd 1 0 0 0 0 0 0] {
  foreach port [lrange $finding 1 end] {
    if {$port ni $async_inputs} {
      lappend problems "input without a delay: $port"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "check_power_grid $net: $message"
  }
}
if {[llength $problems]} {
  write_db $build_dir/5_place_failed.odb
  error "placement checks failed:\n[join $problems \n]"
}
puts "check_setup, check_placement and check_power_grid are clean"

write_db $build_dir/5_place.odb
puts "Wrote $build_dir/5_place.odb"

# Route globally for congestion
global_route -congestion_report_file $report_dir/5_place_congestion.rpt -allow_congestion -verbose
