# Worst slack per staging bank

# Count the scan inputs too
# The timer checks hold on SI pins in func mode although scan_en is held
# at 0, and the same checks bind in shift mode, so they stay in the verdict.
# The report also gives the worst hold without them.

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
  set extra_sdc [setting FIGURES_EXTRA_SDC ""]
  set report_file [setting FIGURES_REPORT $build_dir/reports/bank_slack.txt]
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
  puts "Reading the func constraints on the built tree [concat $extra_sdc]"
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
    error "parasitics not read: [llength $missing] or more connected nets have none, first [lindex $missing 0]"
  }

  # Sort startpoints and endpoints by bank; index -1 is outside every bank
  puts "Sorting startpoints and endpoints by bank"
  proc bank_of {pin} {
    if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.} [get_full_name $pin] -> index]} {
      return $index
    }
    return -1
  }
  set starts {}
  set ends {}
  foreach pin [concat [all_registers -clock_pins] [all_inputs -no_clocks]] {
    dict lappend starts [bank_of $pin] $pin
  }
  foreach pin [sta::endpoints] {
    dict lappend ends [bank_of $pin] $pin
  }

  # Worst slack of paths, as {setup {slack start end} hold {...} data_hold {...}},
  # where data_hold leaves out the scan inputs (SI); paths that end on a name
  # starting with skip are left out
  proc worst {path_ends {skip ""}} {
    set found {}
    foreach path_end $path_ends {
      set end [get_full_name [$path_end pin]]
      if {$skip ne "" && [string first $skip $end] == 0} {
        continue
      }
      set slack [sta::time_sta_ui [$path_end slack]]
      set path [list $slack [get_full_name [[[$path_end path] start_path] pin]] $end]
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
  set problems {}
  set table {}
  set paths {}
  set worst_of {}
  for {set bank 0} {$bank < 16} {incr bank} {
    set prefix "gen_bank\[$bank\].u_bank."
    if {[get_cells -quiet ${prefix}u_sram.u_macro] eq ""} {
      error "no macro ${prefix}u_sram.u_macro"
    }
    set from {}
    dict for {index pins} $starts {
      if {$index != $bank} {
        lappend from {*}$pins
      }
    }
    set inside_ends [expr {[dict exists $ends $bank] ? [dict get $ends $bank] : {}}]
    set inside_starts [expr {[dict exists $starts $bank] ? [dict get $starts $bank] : {}}]
    puts "Bank $bank: [llength $inside_starts] startpoints and [llength $inside_ends] endpoints inside"
    set request {}
    if {[llength $inside_ends]} {
      set request [worst [find_timing_paths -from $from -to $inside_ends -path_delay min_max \
        -group_path_count [llength $inside_ends] -endpoint_path_count 1]]
    }
    # Every endpoint reached from the bank, so that those outside it are all seen
    set return {}
    if {[llength $inside_starts]} {
      set return [worst [find_timing_paths -from $inside_starts -path_delay min_max \
        -group_path_count [sta::endpoint_count] -endpoint_path_count 1] $prefix]
    }
    set row [format "%4d" $bank]
    foreach {direction figures} [list request $request return $return] {
      foreach check {setup hold data_hold} {
        if {![dict exists $figures $check]} {
          lappend problems "bank $bank has no $direction path ($check)"
          append row [format " %9s" none]
          continue
        }
        lassign [dict get $figures $check] slack start end
        append row [format " %9.1f" $slack]
        lappend paths [format "%4d %-7s %-9s %8.1f  %s -> %s" $bank $direction $check $slack $start $end]
        if {$check eq "data_hold"} {
          continue
        }
        if {$slack < 0} {
          lappend problems [format "bank %d %s %s slack %.1f ps" $bank $direction $check $slack]
        }
        set key "$direction $check"
        if {![dict exists $worst_of $key] || $slack < [lindex [dict get $worst_of $key] 0]} {
          dict set worst_of $key [list $slack $bank]
        }
      }
    }
    lappend table $row
  }

  # Report
  set lines {}
  lappend lines "Worst slack per staging bank on $database"
  lappend lines "slow corner, propagated clocks, [expr {$placement ? $estimate_note : "extracted parasitics from $spef"}]"
  if {$extra_sdc ne ""} {
    lappend lines "with the added constraints $extra_sdc"
  }
  lappend lines ""
  lappend lines [format "%4s %29s %29s" "" "request paths (ps)" "return paths (ps)"]
  lappend lines [format "%4s %9s %9s %9s %9s %9s %9s" bank setup hold "data hold" setup hold "data hold"]
  lappend lines {*}$table
  lappend lines "(data hold leaves out the scan inputs SI, which the timer checks although scan_en is held at 0;"
  lappend lines "setup and hold take all paths and give the verdict)"
  set summary [join $lines \n]
  set report [open $report_file w]
  puts $report $summary
  puts $report "\nWorst paths\n[format "%4s %-7s %-9s %8s  %s" bank paths check slack "start -> end"]"
  puts $report [join $paths \n]
  close $report
  puts $summary
  puts "Report in $report_file"
  if {[llength $problems]} {
    puts [join $problems \n]
    error "[llength $problems] problems, first [lindex $problems 0]"
  }
  set figures {}
  dict for {key value} $worst_of {
    lappend figures [format "%s %.1f ps (bank %d)" $key {*}$value]
  }
  set note [expr {$placement ? " -- $estimate_note" : ""}]
  puts "PASS  bank slack: worst [join $figures ", "]$note"
} message]} {
  puts "FAIL  bank slack: $message"
  exit 1
}
