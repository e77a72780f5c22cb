# ZCE setup touch-up by threshold-voltage swap on the routed database
#
# Routing every net again after the post-route repair moves setup slack by
# up to 16 ps (run 19 ended at -4.1 ps on one endpoint after a 12 ps
# margin). This stage takes the repaired and routed database with the
# parasitics extracted from it and repairs setup and slew at SS only by
# swapping cells to a faster threshold voltage of the same cell. The flavours of a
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

# Read the parasitics extracted from these routes before the constraints
# The constraints give each input port a reference register near the mean
# clock arrival (at_mean_arrival), measured when they are read. Read before
# the parasitics, as in run 21, that register differed from sign-off's and
# the stage read +2.9 ps where sign-off read -15.4 ps on desc_tvalid.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/8_eco.spef
}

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
# repair_timing crashed on its first swap (in the global router's callback)
# unless an incremental global route was open, and closing that route tore
# up the detailed wires of 35 nets. The swaps are therefore made here: on
# the worst path, the combinational cell with the longest stage that has a
# faster flavour allowed in placement takes it, and the path is timed
# again, until setup reaches the margin. Flops and clock cells stay.
proc faster_flavour {master} {
  global place_dont_use
  if {![regexp {^(.*)_L$} $master -> base]} {
    return ""
  }
  set twin ${base}_SL
  foreach pattern $place_dont_use {
    if {[string match $pattern $twin]} {
      return ""
    }
  }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}
# Slacks read by get_property are in the timer's display unit (ps here).
set margin [expr {$vtswap_setup_margin * 1e-12}]
set swapped [dict create]
while {[dict size $swapped] < $vtswap_max_swaps} {
  # One path comes for each path group; the worst of them is taken.
  set path ""
  foreach candidate [find_timing_paths -path_delay max -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  if {$path eq "" || [sta::time_ui_sta [get_property $path slack]] >= $margin} {
    break
  }
  set best ""
  set best_delay -1
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set delay [expr {$arrival - $previous}]
      if {![regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
          && ![dict exists $swapped [get_full_name $inst]]
          && [faster_flavour $master] ne "" && $delay > $best_delay} {
        set best $inst
        set best_delay $delay
      }
    }
    set previous $arrival
  }
  if {$best eq ""} {
    puts "No cell left to swap on the path to [get_full_name [get_property $path endpoint]]"
    break
  }
  set name [get_full_name $best]
  set twin [faster_flavour [get_property $best ref_name]]
  replace_cell $name $twin
  dict set swapped $name $twin
}

# Swap the drivers of the pins over the slew limit at SS
# The post-route repair meets slew before it routes every net again, and
# the new routes left one pin over the limit in run 21. A faster flavour
# drives the same wire with a sharper edge.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -corner slow
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swaps 0
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    continue
  }
  # The driver of the pin's net, if the pin is a load
  if {[get_property $pin direction] ne "output"} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $other
    }
    if {$driver eq ""} {
      continue
    }
    set pin $driver
  }
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set twin [faster_flavour [get_property $inst ref_name]]
  if {$twin eq "" || [dict exists $swapped $name]} {
    puts "No faster flavour for the driver $name of $pin_name"
    continue
  }
  replace_cell $name $twin
  dict set swapped $name $twin
  incr slew_swaps
}
puts "Slew swaps: $slew_swaps"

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
# Check that every connected signal net still has its wires
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired]} {
  error "[llength $unwired] connected nets have no wires after the swaps, among them [lrange $unwired 0 4]"
}
set swap_file [open $report_dir/8_swap_cells.txt w]
puts $swap_file [join $swaps \n]
close $swap_file
puts "Threshold voltage swaps: [llength $swaps]"

report_slack "after [llength $swaps] swaps"
set left [slew_violators]
puts "Pins over the slew limit at SS after the swaps: [llength $left] [lrange $left 0 4]"
report_check_types -max_slew -max_capacitance -violators > $report_dir/8_swap_electrical_after.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap} -digits 1 > $report_dir/8_swap_setup_after.txt
puts [exec cat $report_dir/8_swap_timing.txt]

write_db $build_dir/8_swap.odb
puts "Wrote $build_dir/8_swap.odb"
