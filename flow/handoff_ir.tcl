# ZCE IR drop report

source [file dirname [info script]]/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read the locked macro powers
# The IR budget of the specification assumes a fixed power for each SRAM
# macro, so the power of the fakeram Liberty views is replaced.
set limits signoff/zce.limits.toml
set handle [open $limits]
set section ""
set macro_mw {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master mw]} {
    dict set macro_mw $master $mw
  }
  if {$section eq "limits" && [regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> ir_limit]} {
    set ir_drop_limit $ir_limit
  }
}
close $handle
foreach master $macro_masters {
  if {![dict exists $macro_mw $master]} {
    error "$limits gives no power for $master"
  }
}
if {![info exists ir_drop_limit]} {
  error "$limits gives no ir_drop_pct"
}

# Read the design and its parasitics
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/$design_top.spef
set block [ord::get_db_block]
set parasitics extracted
if {[info exists ::env(HANDOFF_PARASITICS)]} {
  set parasitics $::env(HANDOFF_PARASITICS)
}

# Read the functional constraints on the built tree
# test_mode and scan_en stay at 0 as in operation.
set ::clock_tree_built 1
utl::teeStringBegin
foreach sdc $func_sdc {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
  error "the SDC did not read cleanly: $line"
}

# Read the summary of the workload run
set activity_dir $build_dir/activity
set summary $activity_dir/workload.txt
set vcd $activity_dir/workload.vcd
foreach path [list $summary $vcd] {
  if {![file exists $path] || [file size $path] == 0} {
    error "no activity file $path, which make workload-activity writes"
  }
}
set handle [open $summary]
set run {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(\w+)\s+(.+)$} $line -> key value]} {
    dict set run $key [string trim $value]
  }
}
close $handle
foreach key {test netlist scope cycles length_ns} {
  if {![dict exists $run $key]} {
    error "$summary gives no $key"
  }
}

# Check the run's length against the last time stamp of the VCD
set handle [open $vcd]
set header [read $handle 65536]
if {![regexp {\$timescale\s+(1|10|100)\s*(fs|ps|ns)\s+\$end} $header -> step unit]} {
  close $handle
  error "$vcd has no time scale in its header"
}
seek $handle [expr {max(0, [file size $vcd] - 65536)}]
set stamps [regexp -all -inline -line {^#(\d+)$} [read $handle]]
close $handle
if {![llength $stamps]} {
  error "$vcd has no time stamp in its last 64 kB"
}
set vcd_ns [expr {[lindex $stamps end] * $step * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
if {abs($vcd_ns - [dict get $run length_ns]) > 1.0} {
  error "$vcd ends at $vcd_ns ns, while $summary gives [dict get $run length_ns] ns"
}

# Annotate the workload's activity
read_vcd -scope [dict get $run scope] $vcd
utl::teeStringBegin
report_activity_annotation
set annotation [utl::teeStringEnd]
set pin_counts {}
foreach {-> source count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
  dict set pin_counts $source $count
}
set pins [tcl::mathop::+ 0 {*}[dict values $pin_counts]]
if {![dict exists $pin_counts vcd] || [dict get $pin_counts vcd] == 0 || $pins == 0} {
  error "the VCD $vcd annotated no pin under [dict get $run scope]"
}
set annotated_share [expr {100.0 * [dict get $pin_counts vcd] / $pins}]

# Propagate the clocks
# The clock trees take the full rate of their SDC clocks, even behind a closed
# gate. analyze_power_grid crashed with the clocks deleted, and the VCD holds
# only two changes of clk.
set_propagated_clock [all_clocks]

# Give the grid its resistances
# The platform's RC table stops at M7, so M8 and M9 take the values of the
# finishing stage.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Fix the power of every macro
set macro_count {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
    dict incr macro_count $master
  }
}
set macro_total 0.0
set macro_text {}
foreach master $macro_masters {
  set count [dict get $macro_count $master]
  set mw [dict get $macro_mw $master]
  set macro_total [expr {$macro_total + $count * $mw}]
  lappend macro_text "$count $master at $mw mW"
}

# Analyse both nets
# The analysis feeds each net at its pins, which are the M9 straps.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
set results {}
set blocks {}
foreach net {VDD VSS} {
  set shapes 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          error "$net has a pin shape on [[$box getTechLayer] getName], expected M9 only"
        }
        incr shapes
      }
    }
  }
  dict set results $net shapes $shapes
  utl::teeStringBegin
  analyze_power_grid -net $net
  set text [utl::teeStringEnd]
  if {![string match "*All shapes on net $net are connected*" $text]} {
    error "the grid of $net has unconnected shapes"
  }
  foreach {field key} {{Total power} power {Worstcase IR drop} worst {Average IR drop} average
      {Percentage drop} share} {
    if {![regexp -line "^$field\\s*: (\\S+) (W|V|%)\$" $text -> value]} {
      error "the IR report of $net has no '$field' line"
    }
    dict set results $net $key $value
  }
  if {abs([dict get $results $net share] - 100.0 * [dict get $results $net worst] / $supply_voltage) > 0.05} {
    error "the percentage drop of $net is not a share of $supply_voltage V"
  }
  set first [string first "##########" $text]
  lappend blocks [string trim [string range $text $first end]]
}

# Write the report
set total_mw [expr {[dict get $results VDD power] * 1e3}]
set report [open $handoff_dir/${design_top}_ir.txt w]
puts $report "# $design_top static IR drop, written by flow/handoff_ir.tcl from final.odb, $design_top.spef and the workload VCD"
puts $report "# Estimate: the SRAM macros have typical views only, and their power is the assumed figure below."
puts $report ""
puts $report [format "Supply          %.2f V at the slow corner (SS cells), %s parasitics" $supply_voltage $parasitics]
puts $report "Sources         the M9 pins, [dict get $results VDD shapes] shapes of VDD and [dict get $results VSS shapes] of VSS"
puts $report [format "Macro power     %s, %.1f mW in all (%s)" [join $macro_text ", "] $macro_total $limits]
puts $report [format "Logic activity  test %s of the testbench on %s, %.1f ns (%d cycles), %.1f %% of %d pins annotated from %s, clock trees at their SDC rates" \
  [dict get $run test] [file tail [dict get $run netlist]] [dict get $run length_ns] [dict get $run cycles] $annotated_share $pins \
  [file join [file tail $activity_dir] [file tail $vcd]]]
puts $report [format "Logic power     %.1f mW" [expr {$total_mw - $macro_total}]]
puts $report [format "Total power     %.1f mW" $total_mw]
puts $report "Limit           $ir_drop_limit % of the supply on each rail ($limits)"
puts $report ""
puts $report [format "%-4s %-11s %-16s %s" Net "Worst drop" "Share of $supply_voltage V" "Average drop"]
foreach net {VDD VSS} {
  puts $report [format "%-4s %-11s %-16s %.1f mV" $net [format "%.1f mV" [expr {[dict get $results $net worst] * 1e3}]] \
    "[dict get $results $net share] %" [expr {[dict get $results $net average] * 1e3}]]
}
puts $report ""
puts $report [join $blocks \n]
close $report
puts [exec cat $handoff_dir/${design_top}_ir.txt]
