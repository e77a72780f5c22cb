# Worst slack per staging bank

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set step [setting FIGURES_STEP slow]
set report_file [setting FIGURES_REPORT build/zce/reports/bank_slack.txt]
set results_base [file rootname $report_file]
set estimate_note "placement parasitics: NOT extracted, NOT sign-off figures"

if {$step ne "table"} {
  set results $results_base.$step.tsv
  file delete $results
  if {[catch {
    source [file dirname [info script]]/../flow/config.tcl
    set_thread_count $thread_count
    set database [setting FIGURES_DB $build_dir/final.odb]
    set spef [setting FIGURES_SPEF $build_dir/final.spef]
    set placement [expr {[setting FIGURES_PARASITICS spef] eq "placement"}]
    set extra_sdc [setting FIGURES_EXTRA_SDC ""]
    file mkdir [file dirname $report_file]

    # Pick the corner's cell libraries
    # Each corner has a session of its own, because with both sets of Liberty
    # in one session the fast corner's delays come from the slow cells and
    # hide hold misses. The fast corner takes the FF files of the flavours and
    # dates that the flow reads at SS.
    switch -- $step {
      slow {
        set corner_libs $slow_libs
        set delays min_max
        set label "setup and hold"
      }
      fast {
        set corner_libs {}
        foreach lib $slow_libs {
          set fast_lib [file join [file dirname $lib] [regsub {_SS_} [file tail $lib] {_FF_}]]
          if {![file exists $fast_lib]} {
            error "no FF Liberty $fast_lib"
          }
          lappend corner_libs $fast_lib
        }
        set delays min
        set label hold
      }
      default {
        error "unknown step '$step', expected slow, fast or table"
      }
    }

    # Read the design and its parasitics
    # The parasitics go in before the constraints, because at_mean_arrival
    # picks its reference registers from the arrivals when the SDC is read.
    puts "Reading $database at the $step corner"
    if {![file exists $database]} {
      error "no database $database"
    }
    suppress_message STA 1212
    foreach lib [concat $corner_libs $macro_libs] {
      read_liberty $lib
    }
    read_db $database
    if {$placement} {
      puts "Estimating $estimate_note"
      source $platform_dir/setRC.tcl
      set_wire_rc -clock -layer $cts_wire_layer
      estimate_parasitics -placement
    } else {
      puts "Reading $spef"
      if {![file exists $spef]} {
        error "parasitics not read: no SPEF $spef"
      }
      read_spef $spef
    }

    # Read the func constraints on the built tree, without freeing scan_en
    puts "Reading [concat $func_sdc $extra_sdc]"
    set ::clock_tree_built 1
    utl::teeStringBegin
    foreach sdc [concat $func_sdc $extra_sdc] {
      read_sdc $sdc
    }
    set sdc_messages [utl::teeStringEnd]
    if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
      error "the SDC did not read cleanly: $line"
    }
    set_propagated_clock [all_clocks]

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
    if {!$placement} {
      set missing [unannotated_nets]
      if {[llength $missing]} {
        error "parasitics not read: [llength $missing] or more connected nets have none, first [lindex $missing 0]"
      }
    }

    # Sort the endpoints
    puts "Sorting endpoints by bank"
    set bank_ends {}
    set egress_ends {}
    set drain_ends {}
    foreach pin [sta::endpoints] {
      set name [get_full_name $pin]
      if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.} $name -> index]} {
        dict lappend bank_ends $index $pin
      } elseif {[string match u_egress_xbar.* $name]} {
        lappend egress_ends $pin
      } elseif {[string match {gen_drain\[*\].u_drain.*} $name]} {
        lappend drain_ends $pin
      }
    }
    if {![llength $egress_ends] || ![llength $drain_ends]} {
      error "found [llength $egress_ends] egress and [llength $drain_ends] drain endpoints"
    }

    # Find the worst paths of each kind
    # The result is {setup {slack estimate start end} hold {...} data_hold {...}},
    # where estimate is 1 for a path that starts or ends on a macro. Hold on
    # the scan inputs (SI) counts in the verdict, because the timer checks it
    # in func mode although scan_en is held at 0, and the same checks bind in
    # shift mode. data_hold leaves the SI pins out, and the report also gives
    # the worst hold without them.
    proc on_macro {pin} {
      set cell [get_cells -quiet -of_objects $pin]
      return [expr {$cell ne "" && [string match fakeram* [get_property $cell ref_name]]}]
    }
    proc worst {path_ends {found {}}} {
      foreach path_end $path_ends {
        set end_pin [$path_end pin]
        set start_pin [[[$path_end path] start_path] pin]
        set end [get_full_name $end_pin]
        set slack [sta::time_sta_ui [$path_end slack]]
        set estimate [expr {[on_macro $start_pin] || [on_macro $end_pin]}]
        set path [list $slack $estimate [get_full_name $start_pin] $end]
        set kinds [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
        if {$kinds eq "hold" && ![string match */SI $end]} {
          lappend kinds data_hold
        }
        foreach kind $kinds {
          if {![dict exists $found $kind] || $slack < [lindex [dict get $found $kind] 0]} {
            dict set found $kind $path
          }
        }
      }
      return $found
    }
    proc paths {delays from to} {
      set options [list -path_delay $delays -group_path_count [expr {2 * [llength $to]}] -endpoint_path_count 1]
      if {[llength $from]} {
        lappend options -from $from
      }
      return [find_timing_paths {*}$options -to $to]
    }

    # Time each bank
    set output [open $results.partial w]
    puts $output "session\t$step\t$label, [llength $corner_libs] cell Liberty files and the typical macro views"
    set group_figures {}
    for {set bank 0} {$bank < 16} {incr bank} {
      set prefix "gen_bank\[$bank\].u_bank."
      set macro [get_cells -quiet ${prefix}u_sram.u_macro]
      if {$macro eq ""} {
        error "no macro ${prefix}u_sram.u_macro"
      }
      set request_ends {}
      set owner_ends {}
      if {[dict exists $bank_ends $bank]} {
        foreach pin [dict get $bank_ends $bank] {
          if {[string first ${prefix}read_owner [get_full_name $pin]] == 0} {
            lappend owner_ends $pin
          } else {
            lappend request_ends $pin
          }
        }
      }

      # Request paths
      set request {}
      if {[llength $request_ends]} {
        set request [worst [paths $delays {} $request_ends]]
      }

      # Return paths into the group registers and read_owner
      set macro_clock [get_pins -of_objects $macro -filter "is_clock"]
      if {[llength $macro_clock] != 1} {
        error "found [llength $macro_clock] clock pins on ${prefix}u_sram.u_macro"
      }
      set owner_clocks [get_pins -quiet ${prefix}read_owner*/CLK]
      set return [worst [paths $delays [concat $macro_clock $owner_clocks] $egress_ends]]
      if {[llength $owner_ends]} {
        set return [worst [paths $delays {} $owner_ends] $return]
      }

      # Return paths from the group registers that capture the read data
      set captures {}
      foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] \
          -endpoints_only -flat -trace_arcs enabled] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match u_egress_xbar.* [get_full_name $cell]]} {
          dict set captures [get_full_name $cell] $cell
        }
      }
      set group [lsort [dict keys $captures]]
      if {![llength $group]} {
        error "the read data of bank $bank reaches no egress group register"
      }
      if {![dict exists $group_figures $group]} {
        puts "Timing [llength $group] group registers to the drains"
        set capture_clocks [get_pins -of_objects [dict values $captures] -filter "is_clock"]
        dict set group_figures $group [worst [paths $delays $capture_clocks $drain_ends]]
      }
      dict for {kind path} [dict get $group_figures $group] {
        if {![dict exists $return $kind] || [lindex $path 0] < [lindex [dict get $return $kind] 0]} {
          dict set return $kind $path
        }
      }
      puts "Bank $bank: [llength $request_ends] request and [llength $owner_ends] read_owner endpoints,\
        [llength $group] group registers"

      # Record the figures
      foreach {direction figures} [list request $request return $return] {
        foreach {kind path} $figures {
          puts $output [join [list figure $bank $direction $kind $step {*}$path] \t]
        }
      }
    }
    puts $output complete
    close $output
    file rename -force $results.partial $results
    puts "Figures of the $step corner in $results"
  } message]} {
    puts "FAIL  bank slack: $step corner: $message"
    exit 1
  }
  exit 0
}

# Merge the corners
if {[catch {
  set database [setting FIGURES_DB ""]
  set spef [setting FIGURES_SPEF ""]
  set placement [expr {[setting FIGURES_PARASITICS spef] eq "placement"}]
  set extra_sdc [setting FIGURES_EXTRA_SDC ""]
  set columns {
    request setup slow {request setup SS}
    request hold slow {request hold SS}
    request hold fast {request hold FF}
    return setup slow {return setup SS}
    return hold slow {return hold SS}
    return hold fast {return hold FF}
  }

  # Read the figures of both corners
  set problems {}
  set figures {}
  set sessions {}
  set finished {}
  foreach corner {slow fast} {
    set results $results_base.$corner.tsv
    if {![file exists $results]} {
      lappend problems "the $corner corner gave no figures ($results is missing)"
      continue
    }
    set handle [open $results]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    set complete 0
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        session {
          if {[llength $fields] != 3} {
            error "unparsed line in $results: $line"
          }
          dict set sessions $corner [lindex $fields 2]
        }
        figure {
          lassign $fields - bank direction check line_corner slack estimate start end
          if {[llength $fields] != 9 || ![regexp {^(\d|1[0-5])$} $bank] || $direction ni {request return}
              || $check ni {setup hold data_hold} || $line_corner ne $corner
              || ![string is double -strict $slack] || $estimate ni {0 1}} {
            error "unparsed line in $results: $line"
          }
          dict set figures [list $bank $direction $check $corner] [list $slack $estimate $start $end]
        }
        complete {
          set complete 1
        }
        default {
          error "unparsed line in $results: $line"
        }
      }
    }
    if {$complete} {
      lappend finished $corner
    } else {
      lappend problems "the $corner corner did not finish ($results ends early)"
    }
  }

  # Build the tables
  set slack_rows {}
  set path_rows {}
  set worst_of {}
  set estimates 0
  for {set bank 0} {$bank < 16} {incr bank} {
    set row [format "%4d " $bank]
    foreach {direction check corner title} $columns {
      set key [list $bank $direction $check $corner]
      if {$corner ni $finished} {
        append row [format " %10s" -]
        continue
      }
      if {![dict exists $figures $key]} {
        append row [format " %10s" none]
        lappend problems "bank $bank has no $direction path ($check [expr {$corner eq "slow" ? "SS" : "FF"}])"
        continue
      }
      lassign [dict get $figures $key] slack estimate start end
      set mark [expr {$estimate ? "*" : " "}]
      incr estimates $estimate
      append row [format " %9.1f%s" $slack $mark]
      lappend path_rows [format "%4d  %-17s %8.1f%s  %s  (from %s)" $bank $title $slack $mark $end $start]
      set data_key [list $bank $direction data_hold $corner]
      if {$check eq "hold" && [string match */SI $end] && [dict exists $figures $data_key]} {
        lassign [dict get $figures $data_key] slack estimate start end
        set mark [expr {$estimate ? "*" : " "}]
        lappend path_rows [format "%4d  %-17s %8.1f%s  %s  (from %s)" $bank "  without SI" $slack $mark $end $start]
      }
      lassign [dict get $figures $key] slack estimate start end
      if {$slack < 0} {
        lappend problems [format "bank %d %s misses by %.1f ps at %s" $bank $title [expr {-$slack}] $end]
      }
      if {![dict exists $worst_of $title] || $slack < [lindex [dict get $worst_of $title] 0]} {
        dict set worst_of $title [list $slack $bank]
      }
    }
    lappend slack_rows $row
  }

  # Write and print the report
  set lines {}
  lappend lines "Worst slack per staging bank, func mode, on $database"
  if {$placement} {
    lappend lines "Parasitics: $estimate_note"
  } else {
    lappend lines "Parasitics: extracted, read from $spef"
  }
  foreach corner {slow fast} {
    if {[dict exists $sessions $corner]} {
      lappend lines "[expr {$corner eq "slow" ? "SS" : "FF"}] session: [dict get $sessions $corner]"
    }
  }
  if {$extra_sdc ne ""} {
    lappend lines "Added constraints: $extra_sdc"
  }
  lappend lines "Request columns time every path into the bank input registers (input_store, input_read,"
  lappend lines "  input_read_address, hold_address, hold_data), the enable of the hold clock gate and the macro inputs."
  lappend lines "Return columns time every path into read_owner, from the macro read data and read_owner into the"
  lappend lines "  egress group registers, and from those group registers to the drain input registers. The last"
  lappend lines "  stage is shared by the four banks of a group."
  lappend lines "Hold columns include the SI pins of these registers, as sign-off times them."
  lappend lines ""
  lappend lines [format "%4s  %32s  %32s" "" "request paths (ps)" "return paths (ps)"]
  lappend lines [format "%4s  %10s %10s %10s %10s %10s %10s" bank "setup SS" "hold SS" "hold FF" "setup SS" "hold SS" "hold FF"]
  lappend lines {*}$slack_rows
  if {$estimates} {
    lappend lines "* through a fakeram macro, which has a typical view only, so the figure is an estimate"
  }
  lappend lines ""
  lappend lines "Endpoints of the worst figures (a line \"without SI\" gives the worst hold on data pins)"
  lappend lines [format "%4s  %-17s %9s  %s" bank column slack endpoint]
  lappend lines {*}$path_rows
  file mkdir [file dirname $report_file]
  set report [open $report_file w]
  puts $report [join $lines \n]
  close $report

  # Print line by line
  # A single long puts comes out of openroad with parts of it repeated or lost.
  foreach line $lines {
    puts $line
  }
  puts "Report in $report_file"

  # Give the verdict
  if {[llength $problems]} {
    foreach problem $problems {
      puts "FAIL  bank slack: $problem"
    }
    exit 1
  }
  set worst {}
  dict for {title value} $worst_of {
    lappend worst [format "%s %.1f ps (bank %d)" $title {*}$value]
  }
  set note [expr {$placement ? " -- $estimate_note" : ""}]
  puts "PASS  bank slack: worst [join $worst ", "]$note"
} message]} {
  puts "FAIL  bank slack: $message"
  exit 1
}
