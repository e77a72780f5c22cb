# ZCE clock tree

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the functional constraints
# Any message while the SDC is read stops the stage, as in placement, and
# scan_en is freed again as placement does.
proc read_constraints {files} {
  utl::teeStringBegin
  foreach sdc $files {
    read_sdc $sdc
  }
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages line]} {
    error "the SDC did not read cleanly: $line"
  }
  uplevel #0 {source $flow_dir/scan_enable.tcl}
}
read_constraints $func_sdc

# Set wire models and layers
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $cts_route_layers
set_dont_use $place_dont_use

# Take the macro clock pins off the clock net
# The tree builder gives macro sinks a tree of their own, which arrives far
# earlier than the register tree. Each pin gets a buffer after the build.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $cts_macro_clock_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    error "[$inst getName] has no connected $cts_macro_clock_pin pin"
  }
  lappend macro_pins $pin
  $pin disconnect
}
puts "Disconnected [llength $macro_pins] macro clock pins"

# Build the trees
# The tree builder puts the clock gates on a tree of their own and delays
# both trees by its own estimate; the gates are trimmed to measured arrivals
# below. The clock NDR is assigned to every clock net at the end of this stage.
pad_cells
set start [clock seconds]
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
puts [format "clock_tree_synthesis %d s" [expr {[clock seconds] - $start}]]

# Legalize the tree buffers
# The tree builder leaves buffers in macro halos and bank channels, and
# legalization moves some of them 30 um, which shifts whole gated subtrees
# by 50 ps. Arrivals are measured only on a legal placement.
detailed_placement

# Walk the clock network
# A clock net's sinks are the flop clock pins reached through buffers; clock
# gates, the clock mux and macros end the walk. Dummy loads have no output.
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc clock_walk {net} {
  set flops {}
  set gates {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst]} {
        lappend flops $iterm
      } elseif {[is_buffer $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[output_net $inst] ne "NULL" && ![[$inst getMaster] isBlock]} {
        lappend gates $inst
      }
    }
  }
  return [list $flops $gates $nets]
}

# Measure clock arrivals
# A pin's latency is the mean of its early and late rising arrival, as the
# port budgets take it.
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc latency {iterm} {
  set pin [sta_pin $iterm]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
proc mean_latency {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [latency $iterm]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Bring far leaf flops near a buffer
# The tree builder leaves each leaf buffer at its tap of the H-tree, and in a
# small gated tree that tap can stand far from the leaf's flops. In run 17
# one BUFx12f drove four link 0 head_entry flops 65 um east of it and one
# 48 um west, and another eight bank 14 hold_address flops 74 um away; their
# routed clock pins slewed 92 to 117 ps at TT, against a limit of 60 ps.
# Flops farther than cts_leaf_reach from their leaf buffer are grouped, and
# each group gets a copy of that buffer, on the same input net, at the
# group's centre. A leaf whose flops are all in one far group, with only
# dummy loads beside them, moves its buffer and dummy loads there instead.
# The copies keep the leaf's stage count, and the trims below measure them.
proc leaf_centre {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}
proc leaf_distance {inst iterm} {
  lassign [$inst getLocation] x1 y1
  lassign [[$iterm getInst] getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set leaf_reach [expr {round($cts_leaf_reach * [$block getDefUnits])}]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![is_buffer $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      lappend leaf_nets $net
      break
    }
  }
}
set leaf_copies 0
set leaf_moves 0
set leaf_flops 0
foreach net $leaf_nets {
  set driver [net_driver $net]
  set near {}
  set far {}
  set others {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_flop [$iterm getInst]]} {
      lappend others $iterm
    } elseif {[leaf_distance $driver $iterm] > $leaf_reach} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  incr leaf_flops [llength $far]
  set groups {}
  while {[llength $far]} {
    set seed [lindex $far 0]
    foreach iterm $far {
      if {[leaf_distance $driver $iterm] > [leaf_distance $driver $seed]} {
        set seed $iterm
      }
    }
    set group {}
    set rest {}
    foreach iterm $far {
      if {[leaf_distance [$seed getInst] $iterm] <= $leaf_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set far $rest
  }
  set dummies_only 1
  foreach iterm $others {
    if {![string match clkload* [[$iterm getInst] getName]]} {
      set dummies_only 0
    }
  }
  if {![llength $near] && [llength $groups] == 1 && $dummies_only} {
    lassign [leaf_centre [lindex $groups 0]] x y
    foreach inst [concat [list $driver] [lmap iterm $others {$iterm getInst}]] {
      $inst setLocation $x $y
    }
    incr leaf_moves
    continue
  }
  foreach group $groups {
    lassign [leaf_centre $group] x y
    set copy [odb::dbInst_create $block [$driver getMaster] clock_leaf_buffer_$leaf_copies]
    set copy_net [odb::dbNet_create $block clock_leaf_net_$leaf_copies]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [input_net $driver]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
}
puts "Far leaf flops: $leaf_flops, leaf buffers copied $leaf_copies, moved $leaf_moves"
global_connect
detailed_placement

# Find the register tree and the clock gates
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_net [[$block findBTerm clk] getNet]
lassign [clock_walk $root_net] free_flops gates register_nets
set icgs {}
foreach gate $gates {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    lappend icgs $gate
  }
}
set gated_flops [dict create]
foreach icg $icgs {
  dict set gated_flops [$icg getName] [lindex [clock_walk [output_net $icg]] 0]
}

# Measure one delay stage
set delay_master [$db findMaster $cts_buffer]
set stage_delay 17.0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set stage_delay [expr {[latency [$inst findITerm Y]] - [latency [$inst findITerm A]]}]
    break
  }
}
puts [format "Delay stage %.1f ps" $stage_delay]

# Add or skip delay buffers in front of a clock pin
# Skipping walks up through delay buffers, and through a tree buffer only
# when it stands within cts_skip_distance of the pin, so no long wire is
# added. Buffers left without a load are removed.
proc skippable {driver pin} {
  global cts_skip_distance
  if {[regexp {^(delaybuf_|clock_delay_buffer_)} [$driver getName]]} {
    return 1
  }
  if {![string match clkbuf_* [$driver getName]]} {
    return 0
  }
  lassign [$driver getLocation] x1 y1
  lassign [[$pin getInst] getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2) <= $cts_skip_distance * [[$pin getBlock] getDefUnits]}]
}
proc skip_delay_buffers {pin count} {
  set net [$pin getNet]
  set skipped 0
  while {$skipped < $count} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![skippable $driver $pin]} {
      break
    }
    set net [input_net $driver]
    incr skipped
  }
  if {$skipped} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    while {$old ne $net && [llength [$old getITerms]] == 1} {
      set driver [net_driver $old]
      set next [input_net $driver]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
  }
  return $skipped
}
set delay_index 0
proc add_delay_buffers {pin count} {
  global block delay_master delay_index
  lassign [[$pin getInst] getLocation] x y
  set net [$pin getNet]
  $pin disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create $block $delay_master clock_delay_buffer_$delay_index]
    set next [odb::dbNet_create $block clock_delay_net_$delay_index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
    incr delay_index
  }
  $pin connect $net
  return $count
}
proc delay_pin {pin shift} {
  global stage_delay
  set stages [expr {round($shift / $stage_delay)}]
  if {$stages > 0} {
    return [add_delay_buffers $pin $stages]
  } elseif {$stages < 0} {
    return [expr {-[skip_delay_buffers $pin [expr {-$stages}]]}]
  }
  return 0
}

# Give each macro clock pin a buffer of its own
# The buffer stands just outside the pin edge, or under the bank pair when
# the pin faces the channel of another macro, and taps the register or gate
# tree at or before its target. The target is cts_macro_clock_lead before
# the register mean, because the fakeram inputs need 50 ps of hold.
set dbu [$block getDefUnits]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set channel_width [[odb::dbDoubleProperty_find $block bank_channel_width] getValue]
set reach [expr {round(($macro_halo * 2 + $channel_width) * $dbu)}]
set buffer_master [$db findMaster $cts_buffer]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
proc faces_macro {x y self} {
  global macro_pins reach
  foreach pin $macro_pins {
    set box [[$pin getInst] getBBox]
    if {[$pin getInst] ne $self && $x > [$box xMin] - $reach && $x < [$box xMax] + $reach \
          && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      return 1
    }
  }
  return 0
}
set taps {}
foreach net $register_nets {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [is_buffer $driver]} {
    lassign [$driver getLocation] x y
    lappend taps [list $net [latency [$driver findITerm Y]] $x $y]
  }
}
proc pick_tap {x y arrival radius} {
  global taps
  set best {}
  set best_cost 0
  foreach tap $taps {
    lassign $tap net tap_latency tap_x tap_y
    if {$tap_latency > $arrival} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set cost [expr {$arrival - $tap_latency + ($distance > $radius ? 1e6 + $distance : 0)}]
    if {![llength $best] || $cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return [lindex $best 0]
}
set target [mean_latency $free_flops]
set macro_target [expr {$target - $cts_macro_clock_lead}]
set radius [expr {$cts_macro_tap_radius * $dbu}]
set macro_buffers {}
set index 0
foreach pin $macro_pins {
  set macro [$pin getInst]
  set box [$pin getBBox]
  set macro_box [$macro getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - $buffer_width}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }
  set y [expr {min($pin_y, [$macro_box yMax] - $buffer_height)}]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  $pin connect $net
  if {[faces_macro [expr {$x + $buffer_width / 2}] $y $macro]} {
    # A bank pin faces the channel of its pair at the top of the bank, 87 um
    # from the bank registers below. Driven from below, that wire ends on the
    # pin's 25 fF and took 70 ps at FF in run 9, a delay that does not scale
    # with the corner, so the SRAMs were clocked late at FF. A second buffer
    # in the channel beside the pin drives the pin, and the long wire ends on
    # its input.
    set pin_buffer [odb::dbInst_create $block $buffer_master macro_clock_pin_buffer_$index]
    [$pin_buffer findITerm Y] connect $net
    $pin_buffer setLocation $x $y
    $pin_buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_feed_$index]
    $net setSigType CLOCK
    [$pin_buffer findITerm A] connect $net
    set x [expr {$pin_x - $buffer_width / 2}]
    set y [expr {[$macro_box yMin] - $halo - $buffer_height}]
  }
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [pick_tap $x $y [expr {$macro_target - $cts_macro_clock_delay}] $radius]
  lappend macro_buffers [list $buffer $pin $x $y]
  incr index
}
global_connect

# Tap again by the measured buffer and channel wire
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer pin x y
  set input [$buffer findITerm A]
  set through [expr {[latency $pin] - [latency $input]}]
  set tap [pick_tap $x $y [expr {$macro_target - $through}] $radius]
  if {$tap ne [$input getNet]} {
    $input disconnect
    $input connect $tap
  }
}

# Trim each gated subtree to the register tree, then pad the macro clocks
# The tree builder places its delay buffers by an estimate and leaves gated
# means up to 110 ps off. The macro taps load the trees, so
# the mean is taken again after them. Each pass ends legalized.
detailed_placement
estimate_parasitics -placement
set target [mean_latency $free_flops]
set macro_target [expr {$target - $cts_macro_clock_lead}]
puts [format "Register tree: %d flops at %.1f ps, %d clock gates" [llength $free_flops] $target [llength $icgs]]
foreach pass {1 2 3} {
  set changed 0
  set worst 0.0
  foreach icg $icgs {
    set shift [expr {$target - [mean_latency [dict get $gated_flops [$icg getName]]]}]
    set worst [expr {max($worst, abs($shift))}]
    incr changed [expr {abs([delay_pin [$icg findITerm CLK] $shift])}]
  }
  set macro_worst 0.0
  foreach entry $macro_buffers {
    lassign $entry buffer pin
    set shift [expr {$macro_target - [latency $pin]}]
    set macro_worst [expr {max($macro_worst, abs($shift))}]
    incr changed [expr {abs([delay_pin [$buffer findITerm A] $shift])}]
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "Trim %d: worst gate %.1f ps off, worst macro %.1f ps off, %d delay stages changed" \
    $pass $worst $macro_worst $changed]
}

# Delay the lite tree to the core tree
# lite_clk is divided from core_clk and timed against it, but its tree is
# far shallower, so every crossing would need hold buffers. A chain of
# buffers at the lite root brings its mean register arrival to the core mean.
# Each round adds 80% of the buffers that the last step predicts, since the
# first step underestimates a buffer in the chain, and a full count overshot
# the core mean by 41 ps.
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival lite_clk]}]
puts [format "Lite tree is %.1f ps early" $gap]
set mux [net_driver [$block findNet $cts_lite_root]]
lassign [$mux getLocation] mux_x mux_y
set location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set stage 0
set step 0.0
while {$gap > $cts_balance_tolerance} {
  set count [expr {$step > 0 ? max(1, int(0.8 * $gap / $step)) : 1}]
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -net $cts_lite_root -buffer_cell $cts_buffer -location $location \
      -buffer_name lite_delay_buffer_$stage -net_name lite_delay_net_$stage
    incr stage
  }
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival core_clk] - [mean_clock_arrival lite_clk]}]
  set step [expr {($previous - $gap) / $count}]
  puts [format "%d delay buffers, lite tree %.1f ps early" $stage $gap]
  if {$step <= 0} {
    error "delay buffers at the lite root do not delay the lite tree"
  }
}

# Legalize the lite delay buffers
detailed_placement
estimate_parasitics -placement

# Feed the test leg of the clock mux from its own buffer at the clock port
# In shift mode clk reaches the lite registers through the mux and the lite
# delay chain, which already matches the core tree. The tree builder hangs
# the test leg on a core tree buffer, which adds that tree's latency again
# (run 7 clocked the lite registers in shift mode at 1.15 ns against a core
# mean of 0.45 ns). The mux stands over 100 um from clk, and that wire on the
# port itself would delay the whole core tree by 67 ps, so a buffer beside
# the port drives it.
set test_leg [$mux findITerm A1]
set old [$test_leg getNet]
puts "Moving the clock mux test leg from [$old getName] to a buffer at clk"
$test_leg disconnect
while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
  set driver [net_driver $old]
  set next [input_net $driver]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $old
  set old $next
}
set port_box [[$block findBTerm clk] getBBox]
set core_box [$block getCoreArea]
set test_buffer [odb::dbInst_create $block $buffer_master test_clock_buffer]
set test_net [odb::dbNet_create $block test_clock_net]
$test_net setSigType CLOCK
[$test_buffer findITerm A] connect [[$block findBTerm clk] getNet]
[$test_buffer findITerm Y] connect $test_net
$test_leg connect $test_net
$test_buffer setLocation [expr {[$core_box xMin] + 2 * $halo}] [$port_box yMin]
$test_buffer setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

# Report arrivals by sink kind
proc spread {name values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [format "%-22s %6d %8.1f %8.1f %8.1f" $name $count [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}] [lindex $sorted end]]
}
set free_latencies {}
foreach iterm $free_flops {
  lappend free_latencies [latency $iterm]
}
set gated_latencies {}
set gate_means {}
set gate_lines {}
foreach icg $icgs {
  set group {}
  foreach iterm [lindex [clock_walk [output_net $icg]] 0] {
    lappend group [latency $iterm]
  }
  lappend gated_latencies {*}$group
  set mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
  lappend gate_means $mean
  lappend gate_lines [list $mean [format "%-60s %5d %8.1f %8.1f" [$icg getName] [llength $group] \
    $mean [tcl::mathfunc::max {*}$group]]]
}
set lite_latencies {}
foreach iterm [lindex [clock_walk [$block findNet $cts_lite_root]] 0] {
  lappend lite_latencies [latency $iterm]
}
set macro_latencies {}
set macro_lines {}
foreach pin $macro_pins {
  lappend macro_latencies [latency $pin]
  lappend macro_lines [format "%-40s %8.1f" [[$pin getInst] getName] [latency $pin]]
}
set report [open $report_dir/6_cts_arrivals.txt w]
puts $report [format "%-22s %6s %8s %8s %8s" "sink kind (ps)" count min mean max]
puts $report [spread "register tree flops" $free_latencies]
puts $report [spread "gated flops" $gated_latencies]
puts $report [spread "gated subtree means" $gate_means]
puts $report [spread "lite flops" $lite_latencies]
puts $report [spread "macro clock pins" $macro_latencies]
puts $report ""
puts $report [join $macro_lines \n]
puts $report ""
foreach line [lsort -real -index 0 $gate_lines] {
  puts $report [lindex $line 1]
}
close $report
puts [exec head -7 $report_dir/6_cts_arrivals.txt]

# Read the constraints again on the built tree
# With the tree marked as built, at_mean_arrival gives the port delays a
# reference pin at the mean register clock arrival.
read_constraints $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "Endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

# Repair setup, then hold
# A single hold call stopped with 584 endpoints left, and a second call on
# the same database closed them, so hold repair is called again while the
# count of failing endpoints falls.
repair_timing -setup -skip_last_gasp -skip_buffer_removal
set hold_failing [sta::endpoint_violation_count min]
foreach pass {1 2 3} {
  repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
  set failing [sta::endpoint_violation_count min]
  puts "Hold repair $pass: $failing endpoints failing"
  if {$failing == 0 || $failing >= $hold_failing} {
    break
  }
  set hold_failing $failing
}

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing and skew at the slow corner
set timing_report $report_dir/6_cts_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
set endpoints [open $timing_report a]
puts $endpoints "endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
close $endpoints
puts [exec cat $timing_report]
report_clock_skew -setup -digits 1 > $report_dir/6_cts_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/6_cts_skew.txt
puts [exec cat $report_dir/6_cts_skew.txt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/6_cts_hold_paths.txt
report_cts -out_file $report_dir/6_cts_tree.txt

# Double the clock spacing on the upper layers
create_ndr -name clock_double -width *1 \
  -spacing [list M1:M9 *1 [string map {- :} $cts_route_layers] *2]
assign_ndr -ndr clock_double -all_clocks

# Keep the completion queue's record clocks at default spacing
# Its 64 gated records pack 880 short clock nets (median 21 um) into one
# area. With the rule on them, global route left overflow there and then
# took the rule off one net per ten extra iterations, for 45 minutes in run
# 13 and a varying count of rounds from run to run.
set record_clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *u_completion_queue.gen_record* [$net getName]]} {
    $net setNonDefaultRule NULL
    incr record_clock_nets
  }
}
puts "Record clock nets at default spacing: $record_clock_nets"

write_db $build_dir/6_cts.odb
puts "Wrote $build_dir/6_cts.odb"
