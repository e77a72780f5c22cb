# ZCE global placement and scan chains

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

# Find each scan flop's clock group
# A group is the clock gate that clocks the flop, or the ungated clock. The
# tree builder gives each gate a subtree of its own, and two neighbours on
# different subtrees differ in clock arrival by up to 90 ps at SS and by more
# at FF, where the wires of the gated subtrees do not speed up with the cells.
# Run 11's band-ordered chains changed group on 15,154 of 23,544 links, which
# took about 13,400 hold buffers at SS and still missed hold at FF on 3,677
# scan inputs (placement parasitics).
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  error "the clock of [$inst getName] is more than 64 cells deep"
}

# Cluster the core flops
# A gated group is one cluster; the ungated flops form clusters by square
# tiles of scan_cluster_tile.
set tile [expr {round($scan_cluster_tile * [$block getDefUnits])}]
set clusters [dict create]
set groups [dict create]
foreach entry $core_flops {
  lassign $entry inst x y
  set group [clock_group $inst]
  dict set groups [$inst getName] $group
  if {$group eq ""} {
    set group "free [expr {$x / $tile}] [expr {$y / $tile}]"
  }
  dict lappend clusters $group $entry
}

# Order the clusters in horizontal bands by their centres
# Even bands run east, odd bands west, so the order snakes up the core.
set centres {}
dict for {key members} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $members {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $members]
  lappend centres [list $key [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set low [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 2}]]
set high [tcl::mathfunc::max {*}[lmap centre $centres {lindex $centre 2}]]
set band_height [expr {($high - $low) / $scan_cluster_bands + 1.0}]
set keyed {}
foreach centre $centres {
  lassign $centre key x y
  set band [expr {int(($y - $low) / $band_height)}]
  lappend keyed [list $key $band [expr {$band % 2 ? -$x : $x}]]
}
set keyed [lsort -real -index 2 $keyed]
set keyed [lsort -integer -index 1 $keyed]

# Walk each cluster from the nearest flop to the last one taken
set sequence {}
set core_box [$block getCoreArea]
set last_x [$core_box xMin]
set last_y $low
foreach entry $keyed {
  set rest [dict get $clusters [lindex $entry 0]]
  while {[llength $rest]} {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $rest {
      set distance [expr {abs([lindex $flop 1] - $last_x) + abs([lindex $flop 2] - $last_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $rest $best]
    set rest [lreplace $rest $best $best]
    lappend sequence $flop
    lassign $flop -> last_x last_y
  }
}

# Cut the sequence into chains of equal count
# No chain may end on a synchronizer's first stage, so such a flop trades
# places with the one before it.
set chains {}
set core_chains [expr {$scan_chains - 1}]
set total [llength $sequence]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $total / $core_chains}]
  set last [expr {($k + 1) * $total / $core_chains - 1}]
  set chain [lrange $sequence $first $last]
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match *sync* [[lindex $chain $end 0] getName]]} {
    incr end -1
  }
  if {$end < [llength $chain] - 1} {
    set tail [lindex $chain $end]
    set chain [lreplace $chain $end $end]
    lappend chain $tail
  }
  lappend chains $chain
}

# Count the links that change clock group
set changes 0
set scan_wire 0.0
foreach chain $chains {
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    if {[dict get $groups [[lindex $a 0] getName]] ne [dict get $groups [[lindex $b 0] getName]]} {
      incr changes
    }
    set scan_wire [expr {$scan_wire + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
  }
}
puts [format "Scan order: %d clusters, %d of %d links change clock group, %.0f um between flops" \
  [dict size $clusters] $changes [expr {$total - $core_chains}] [expr {$scan_wire / [$block getDefUnits]}]]

# The lite_clk registers run east along the lower half of their area and back
# west along the upper half, so both ends sit near the scan pins.
set lite_flops [lsort -integer -index 2 $lite_flops]
set half [expr {[llength $lite_flops] / 2}]
lappend chains [concat \
  [lsort -integer -index 1 [lrange $lite_flops 0 [expr {$half - 1}]]] \
  [lsort -integer -decreasing -index 1 [lrange $lite_flops $half end]]]

# Stitch a chain from scan_in to scan_out in the given order
# SDFHx1 has only QN, so every stage inverts the shifted data.
proc stitch_chain {block index order} {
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

# Check constraints and supplies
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

# Connect the supplies of the buffers added since the grid was built
# Timing-driven placement keeps the buffers of its virtual repair, and
# these and the port buffers come with their supply pins on no net.
global_connect

# Check the grid with its fixed cells, and every cell's supply pins
# Globally placed cells are not on their rows yet, so their rails cannot
# touch the grid (check_power_grid reports about 1,000 loose shapes until
# legalization), and placement repeats the full check.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend problems "check_power_grid -floorplanning $net: $message"
  }
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  lappend problems "$loose supply pins of cells are on no net"
}
if {[llength $problems]} {
  write_db $build_dir/5_1_gplace_failed.odb
  error "global placement checks failed:\n[join $problems \n]"
}
puts "check_setup, the grid and the supply pins are clean"

write_db $build_dir/5_1_gplace.odb
puts "Wrote $build_dir/5_1_gplace.odb"
