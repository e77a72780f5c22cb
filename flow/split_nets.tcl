# ZCE post-route net splits

# Loads of a net with their places (um)
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
      [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  return $loads
}

# Place of a net's driving cell (um), or an empty list for a port
proc net_driver_xy {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
    [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Buffer the slow loads of a net
# A data net's buffer sits halfway between the driver and those loads,
# which halves both wires. A clock net's buffer sits among its slow flops,
# since the limit holds at the flops' clock pins.
proc split_far_loads {net slow_pins buffer_cell kind} {
  set driver [net_driver_xy $net]
  if {$driver eq ""} {
    return 0
  }
  lassign $driver dx dy
  set slow [dict create]
  foreach pin $slow_pins {
    dict set slow [get_full_name $pin] 1
  }
  set loads [net_loads $net]
  set far {}
  set sx 0.0
  set sy 0.0
  set reach 0.0
  foreach load $loads {
    lassign $load pin x y
    if {[dict exists $slow [get_full_name $pin]]} {
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  if {[llength $far] == 0 || $reach < 20.0} {
    return 0
  }
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  if {$kind eq "data"} {
    set cx [expr {($cx + $dx) / 2.0}]
    set cy [expr {($cy + $dy) / 2.0}]
  }
  set name split_${kind}_[incr ::split_count]
  set buffer [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far \
    -location [list $cx $cy] -buffer_name ${name}_buffer -net_name ${name}_net]
  if {$kind eq "clock"} {
    set out [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects [get_cells $buffer] -filter "direction==output"]]]
    $out setSigType CLOCK
  }
  puts [format "split %s net %s: %d of %d loads up to %.0f um away to a buffer at %.1f %.1f" \
    $kind [get_full_name $net] [llength $far] [llength $loads] $reach $cx $cy]
  return 1
}

# Split the nets of the pins over a slew threshold (ps)
# repair_design judges the nets that it buffers on its own estimate, and on
# run 16's routes it left pins at up to 423 ps on the extracted parasitics.
# The slew is read here on those parasitics. Clock nets are split only for
# flop clock pins, with their own threshold.
proc split_slow_nets {data_threshold data_buffer clock_threshold clock_buffer} {
  set clock_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_threshold} {
      dict lappend clock_nets [get_nets -of_objects $pin] $pin
    }
  }
  set data_nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] > $data_threshold} {
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        dict lappend data_nets $net $pin
      }
    }
  }
  set count 0
  set ::split_count 0
  dict for {net pins} $clock_nets {
    incr count [split_far_loads $net $pins $clock_buffer clock]
  }
  dict for {net pins} $data_nets {
    incr count [split_far_loads $net $pins $data_buffer data]
  }
  puts "split $count nets: [dict size $clock_nets] clock and [dict size $data_nets] data nets over the thresholds"
  return $count
}
