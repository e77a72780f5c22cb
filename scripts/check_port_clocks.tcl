# Clock arrivals at the port registers

if {[catch {
  source [file dirname [info script]]/../flow/config.tcl
  set_thread_count $thread_count
  proc setting {name default} {
    if {[info exists ::env($name)]} {
      return $::env($name)
    }
    return $default
  }
  set database [setting FIGURES_DB $build_dir/final.odb]
  set spef [setting FIGURES_SPEF $build_dir/final.spef]
  set placement [expr {[setting FIGURES_PARASITICS spef] eq "placement"}]
  set report_file [setting FIGURES_REPORT $build_dir/reports/port_clocks.txt]
  file mkdir [file dirname $report_file]
  set estimate_note "placement parasitics: NOT extracted, NOT sign-off figures"

  # Read the design as finish.tcl times it, without freeing scan_en
  puts "Reading $database"
  if {![file exists $database]} {
    error "no database $database"
  }
  suppress_message STA 1212
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  read_db $database
  puts "Reading the func constraints on the built tree"
  set ::clock_tree_built 1
  utl::teeStringBegin
  foreach sdc $func_sdc {
    read_sdc $sdc
  }
  set sdc_messages [utl::teeStringEnd]
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
    error "the SDC did not read cleanly: $line"
  }
  set_propagated_clock [all_clocks]
  if {$placement} {
    puts "Estimating $estimate_note"
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
  } else {
    puts "Reading $spef"
    if {![file exists $spef]} {
      error "parasitics missing: no SPEF $spef"
    }
    read_spef $spef
  }

  # Find drivers of connected nets that have no parasitics, up to 20
  proc unannotated_nets {} {
    utl::redirectStringBegin
    set status [catch {report_parasitic_annotation -report_unannotated} text]
    if {!$status} {
      set text [utl::redirectStringEnd]
    } else {
      utl::redirectStringEnd
      error $text
    }
    set found {}
    foreach line [split $text \n] {
      if {![regexp {^\s+(\S+)$} $line -> name] || [llength $found] >= 20} {
        continue
      }
      set pin [get_pins -quiet $name]
      set net [expr {$pin ne "" ? [[sta::sta_to_db_pin $pin] getNet] : [[sta::sta_to_db_port [get_ports $name]] getNet]}]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend found $name
      }
    }
    return $found
  }
  set missing [unannotated_nets]
  if {[llength $missing]} {
    error "parasitics missing: [llength $missing] or more connected nets have none, first [lindex $missing 0]"
  }

  # Map each register's name to its clock pin, leaving out the macros
  puts "Tracing the port registers"
  set register_clock {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      dict set register_clock [get_full_name $inst] $pin
    }
  }

  # Instance name of a pin, empty for a port
  proc instance_of {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {$cell eq "" ? "" : [get_full_name $cell]}]
  }
  # Clock arrival at a register clock pin, midway between early and late
  proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  # A built tree drives every register from a buffer or inverter
  proc on_tree {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      return [regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $driver] ref_name]]
    }
    return 0
  }

  set groups {
    rtn0 core_clk {rtn0_*}
    rtn1 core_clk {rtn1_*}
    rtn2 core_clk {rtn2_*}
    rtn3 core_clk {rtn3_*}
    app core_clk {app_t*}
    desc core_clk {desc_t*}
    rdreq core_clk {rdreq_*}
    drain0 core_clk {drain0_*}
    drain1 core_clk {drain1_*}
    s_axil/irq lite_clk {s_axil_* irq}
  }
  set means [dict create core_clk [mean_clock_arrival core_clk] lite_clk [mean_clock_arrival lite_clk]]
  set problems {}
  set off_trees {}
  set skews {}
  set table {}
  set details {}
  foreach {group clock patterns} $groups {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set capture {}
    set launch {}
    set others 0
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
        set inst [instance_of $pin]
        if {[dict exists $register_clock $inst]} {
          dict set capture $inst [dict get $register_clock $inst]
        } else {
          incr others
        }
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
        set inst [instance_of $pin]
        if {[dict exists $register_clock $inst]} {
          dict set launch $inst [dict get $register_clock $inst]
        } elseif {$inst ne ""} {
          incr others
        }
      }
    }
    set registers [dict merge $capture $launch]
    if {![dict size $registers]} {
      lappend problems "$group has no port register"
      lappend table [format "%-10s %-8s %5d %7d %6d %5d" $group $clock [llength [concat $inputs $outputs]] 0 0 0]
      continue
    }
    set arrivals {}
    set off_tree 0
    set clocks {}
    dict for {inst pin} $registers {
      set time [arrival $pin]
      lappend arrivals $time
      set kind [expr {[dict exists $capture $inst] ? ([dict exists $launch $inst] ? "both" : "capture") : "launch"}]
      set pin_clocks [lsort [get_name [get_property $pin clocks]]]
      lappend clocks {*}$pin_clocks
      lappend details [format "%-10s %-8s %-9s %8.1f  %s" $group $kind [join $pin_clocks ,] $time [get_full_name $pin]]
      if {![on_tree $pin]} {
        incr off_tree
      }
    }
    if {$off_tree} {
      dict set off_trees $group $off_tree
    }
    set clocks [lsort -unique $clocks]
    if {$clocks ne $clock} {
      lappend details "$group: registers on [join $clocks ,], the budget is on $clock"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend skews [expr {$high - $low}]
    lappend table [format "%-10s %-8s %5d %7d %6d %5d %7.1f %7.1f %7.1f %6.1f %+8.1f %+8.1f" $group $clock \
      [llength [concat $inputs $outputs]] [dict size $capture] [dict size $launch] [dict size $registers] \
      $low $mean $high [expr {$high - $low}] [expr {$mean - [dict get $means core_clk]}] \
      [expr {$mean - [dict get $means $clock]}]]
    if {$others} {
      lappend details "$group: $others further fan-out ends or fan-in starts are no registers (clock gates, macros, ports) and are left out"
    }
  }

  # Report
  set lines {}
  lappend lines "Clock arrival at the port registers of $database"
  lappend lines "slow corner, propagated clocks, [expr {$placement ? $estimate_note : "extracted parasitics from $spef"}]"
  lappend lines ""
  dict for {clock mean} $means {
    set reference ""
    foreach name [array names ::clock_arrival::chosen $clock,*] {
      set pin $::clock_arrival::chosen($name)
      set reference [format ", budget reference pin %s at %.1f ps" [get_full_name $pin] [arrival $pin]]
    }
    lappend lines [format "%-9s mean arrival over all its registers %.1f ps%s" $clock $mean $reference]
  }
  lappend lines ""
  lappend lines [format "%-10s %-8s %5s %7s %6s %5s %7s %7s %7s %6s %8s %8s" \
    group clock ports capture launch regs min mean max skew "vs core" "vs clock"]
  lappend lines {*}$table
  lappend lines "(ps; 'vs core' and 'vs clock' are the group mean less the mean over all registers on core_clk"
  lappend lines "and on the group's own clock, from which its budgets count)"
  set summary [join $lines \n]
  set report [open $report_file w]
  puts $report $summary
  puts $report "\nPort registers\n[format "%-10s %-8s %-9s %8s  %s" group kind clock arrival pin]"
  puts $report [join $details \n]
  close $report
  puts $summary
  puts "Report in $report_file"

  # Give the verdict without a skew limit
  # The timer already times each port path with the arrival of its own
  # register, so the check fails only on missing data.
  if {[dict size $off_trees]} {
    lappend problems "no clock tree: [tcl::mathop::+ {*}[dict values $off_trees]] port registers\
      ([join [dict keys $off_trees] ", "]) hang from no tree buffer"
  }
  if {[llength $problems]} {
    error [join $problems "; "]
  }
  set note [expr {$placement ? " -- $estimate_note" : ""}]
  puts [format "PASS  port clocks: 10 groups, skew %.1f to %.1f ps, reported without a limit%s" \
    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $note]
} message]} {
  puts "FAIL  port clocks: $message"
  exit 1
}
