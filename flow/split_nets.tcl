# ZCE post-route net splits
#
# The post-route repair times on the routed parasitics, but repair_design
# judges the nets it would buffer on its own estimate. On run 16's routes it
# left 12 pins over the slew limit that the extracted routes put at up to
# 423 ps, among them one BUFx5 driving three OA222 select pins over 134 um,
# and two leaf nets of the clock tree whose far flops saw 95 and 122 ps
# (limit 60 ps at TT). These procs find such pins on the extracted
# parasitics and put a buffer in front of the far loads of their nets.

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

# Buffer the far half of a net
# The loads that lie at least half the farthest load's distance from the
# driver go to a new buffer. A data net's buffer sits halfway between the
# driver and those loads, which halves both wires. A clock net's buffer sits
# among its flops, since the limit holds at the flops' clock pins.
proc split_far_loads {net buffer_cell kind} {
  set driver [net_driver_xy $net]
  if {$driver eq ""} {
    return 0
  }
  lassign $driver dx dy
  set loads [net_loads $net]
  set reach 0.0
  foreach load $loads {
    lassign $load pin x y
    set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
  }
  set far {}
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    lassign $load pin x y
    if {abs($x - $dx) + abs($y - $dy) >= $reach / 2.0} {
      lappend far $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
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
  puts [format "split %s net %s: %d of %d loads over %.0f um to a buffer at %.1f %.1f" \
    $kind [get_full_name $net] [llength $far] [llength $loads] $reach $cx $cy]
  return 1
}

# Split the nets of the pins over a slew threshold (ps) at the current corner
# Clock nets are split only for flop clock pins, with their own threshold.
proc split_slow_nets {data_threshold data_buffer clock_threshold clock_buffer} {
  set clock_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_threshold} {
      dict set clock_nets [get_nets -of_objects $pin] 1
    }
  }
  set data_nets [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    if {[get_property $pin slew_max] > $data_threshold} {
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
        dict set data_nets $net 1
      }
    }
  }
  set count 0
  set ::split_count 0
  foreach net [dict keys $clock_nets] {
    incr count [split_far_loads $net $clock_buffer clock]
  }
  foreach net [dict keys $data_nets] {
    incr count [split_far_loads $net $data_buffer data]
  }
  puts "split $count nets: [dict size $clock_nets] clock and [dict size $data_nets] data nets over the thresholds"
  return $count
}
