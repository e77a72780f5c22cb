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
# The buffer sits halfway between the driver and those loads, which halves
# both wires.
proc split_slow_loads {net slow_pins buffer_cell} {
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
  set cx [expr {($sx / [llength $far] + $dx) / 2.0}]
  set cy [expr {($sy / [llength $far] + $dy) / 2.0}]
  set name split_[incr ::split_count]
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far \
    -location [list $cx $cy] -buffer_name ${name}_buffer -net_name ${name}_net
  puts [format "split net %s: %d of %d loads up to %.0f um away to a buffer at %.1f %.1f" \
    [get_full_name $net] [llength $far] [llength $loads] $reach $cx $cy]
  return 1
}

# Split the signal nets of the pins over a slew threshold (ps)
# repair_design judges the nets that it buffers on its own estimate, and on
# run 16's routes it left pins at up to 423 ps on the extracted parasitics.
# The slew is read here on those parasitics. Clock nets are left alone: a
# buffer among the slow flops of a clock leaf added up to 120 ps of latency
# in run 18, which the repairs could not see on the unrouted new net.
proc split_slow_nets {threshold buffer_cell} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] > $threshold} {
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        dict lappend nets $net $pin
      }
    }
  }
  set count 0
  set ::split_count 0
  dict for {net pins} $nets {
    incr count [split_slow_loads $net $pins $buffer_cell]
  }
  puts "split $count of [dict size $nets] nets with a pin over $threshold ps"
  return $count
}
