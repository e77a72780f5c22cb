# ZCE placement

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/4_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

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

# Place globally
pad_cells
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding_sites -pad_right $cell_padding_sites

# Collect the scan flops
# The lite_clk registers (under u_regs) get the last chain to themselves.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set core_flops {}
set lite_flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[string match u_regs.* [$inst getName]]} {
    lappend lite_flops [list $inst $x $y]
  } else {
    lappend core_flops [list $inst $x $y]
  }
}
puts "Scan flops: [llength $core_flops] core, [llength $lite_flops] lite"

# Split the core flops into horizontal bands of equal count
set chains {}
set core_flops [lsort -integer -index 2 $core_flops]
set core_chains [expr {$scan_chains - 1}]
set total [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [lsort -integer -index 2 $lite_flops]

# Stitch a chain from scan_in to scan_out
# Each band runs east along its lower half and back west along its upper
# half, so both ends sit near the scan pins on the west edge. SDFHx1 has only
# QN, so every stage inverts the shifted data.
proc stitch_chain {block index flops} {
  set half [expr {[llength $flops] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $flops $half end]]]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net\[$index\]"]
    $scan_in connect $net
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $net
    }
  }

  # Move scan_out off its tie and prune what drove it
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set drivers {}
    set loaded 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loaded 1
      }
    }
    if {$loaded || [llength $drivers] != 1} {
      break
    }
    set driver [lindex $drivers 0]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  return [llength $order]
}

set index 0
foreach chain $chains {
  puts "Chain $index: [stitch_chain $block $index $chain] flops"
  incr index
}

# Buffer the ports
# Sign-off wants a buffer of its own at every port that switches. The scan
# ports are joined to their chains only above, so the buffers come after the
# stitching. Timing repair keeps every buffer from here on, since buffer
# removal would merge these into the logic; dont_touch would stop
# repair_design from buffering their nets (RSZ-3006).
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L
puts "Port buffers: [llength [get_cells {input* output*}]]"

# Legalize, keeping a database of a failure for inspection
proc legalize {pass} {
  if {[catch {detailed_placement} message]} {
    write_db $::build_dir/5_place_failed.odb
    error "detailed_placement, $pass pass: $message"
  }
}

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
