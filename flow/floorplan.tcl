# ZCE floorplan

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count

# Read the netlist
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design_top
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells %.1f um2, %d macros %.1f um2" $cell_area [llength $macros] $macro_area]
if {[llength $macros] != 20} {
  error "expected 20 macros, found [llength $macros]"
}

# Size the core
# Sides are whole multiples of 2.16 um, which is 8 rows, 40 sites and 45 M4
# or M5 tracks, so rows, tracks and pins line up from the die origin.
set grid 2.16
set core_area_target [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [expr {$grid * round(sqrt($core_area_target * $core_aspect) / $grid)}]
set core_height [expr {$grid * round($core_width / $core_aspect / $grid)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Sort the macros
foreach inst $macros {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
        error "no bank index in $name"
      }
      set banks($index) $inst
    }
    fakeram_256x64 {
      if {[string match *u_table_a* $name]} { set group(table_a) $inst } else { set group(table_b) $inst }
    }
    fakeram7_128x64 {
      if {[string match *u_half_lo* $name]} { set group(half_lo) $inst } else { set group(half_hi) $inst }
    }
  }
}
if {[array size banks] != 16 || [array size group] != 4} {
  error "found [array size banks] staging banks and [array size group] zone and extent macros"
}

# Plan the bank row
# Each pair puts its pin edges on a shared channel, so the even bank is
# mirrored (MY) and the odd bank is not. Pairs abut back to back, and the
# supply straps repeat every half pair.
set bank_width 16.72
set bank_height 84.0
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# Give the row's spare width to the channels
# Left east of the row, the spare width was a pocket that the placer filled
# with bank registers up to 275 um from their banks, while the 4 um channels
# overflowed in global routing.
set channel_width [expr {0.048 * floor(($core_width - 16 * $bank_width) / 8 / 0.048)}]
set channel_width [expr {max($bank_channel, $channel_width)}]
set pair_width [expr {2 * $bank_width + $channel_width}]
set row_needed [expr {8 * (2 * $bank_width + $bank_channel)}]
set band_bottom [expr {0.048 * floor(($core_top - $bank_height) / 0.048)}]
set strap_pitch [expr {$pair_width / 2}]
set pairs {}
if {$core_width >= $row_needed} {
  puts [format "Bank row fits: %.2f um of %.2f um" $row_needed $core_width]
  for {set pair 0} {$pair < 8} {incr pair} {
    lappend pairs [list $pair [expr {$core_left + $pair * $pair_width}] $band_bottom]
  }
} else {
  # Move pair 0 under the west end of the row
  # The core is narrower than eight pairs, so pairs 1 to 7 are pushed east
  # and pair 0 sits below the gap that they leave, 10 um down to leave a
  # logic lane into that gap.
  puts [format "Bank row does not fit (%.2f um of %.2f um), pair 0 goes below" $row_needed $core_width]
  set row_left [expr {$core_right - 7 * $pair_width}]
  set pair_bottom [expr {0.048 * floor(($band_bottom - $bank_height - 10.0) / 0.048)}]
  set pair_left [expr {$row_left - $strap_pitch * floor(($row_left - $core_left) / $strap_pitch)}]
  lappend pairs [list 0 $pair_left $pair_bottom]
  for {set pair 1} {$pair < 8} {incr pair} {
    lappend pairs [list $pair [expr {$row_left + ($pair - 1) * $pair_width}] $band_bottom]
  }
}

# Place the staging banks
set channels {}
foreach entry $pairs {
  lassign $entry pair x y
  set even $banks([expr {2 * $pair}])
  set odd $banks([expr {2 * $pair + 1}])
  place_macro -macro_name [$even getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$odd getName] -location [list [expr {$x + $bank_width + $channel_width}] $y] -orientation R0
  lappend channels [list [expr {$x + $bank_width}] $y [expr {$x + $bank_width + $channel_width}] [expr {$y + $bank_height}]]
}

# Place the zone tables and extent queue
# Each unit stands back to back, pins out, so every pin edge faces open logic.
# The units are split by a logic lane of at least 20 um, and every macro
# starts on the strap lattice of the banks, so a VDD and a VSS strap cross it
# at the same place as they cross an even bank.
set lane 20.0
set lattice_origin [lindex $pairs end 1]
set group_width [expr {2 * $strap_pitch + 2 * $bank_width + $lane}]
set group_left [expr {($core_left + $core_right - $group_width) / 2}]
set group_left [expr {$lattice_origin + $strap_pitch * round(($group_left - $lattice_origin) / $strap_pitch)}]
set group_middle [expr {($core_margin + $band_bottom) / 2}]
set table_y [expr {0.048 * round(($group_middle - 21.0) / 0.048)}]
set half_y [expr {0.048 * round(($group_middle - 10.8) / 0.048)}]
place_macro -macro_name [$group(table_a) getName] -location [list $group_left $table_y] -orientation R0
place_macro -macro_name [$group(table_b) getName] -location [list [expr {$group_left + $strap_pitch}] $table_y] -orientation MY
set half_left [expr {$group_left + $strap_pitch + $bank_width + $lane}]
set half_left [expr {$lattice_origin + $strap_pitch * ceil(($half_left - $lattice_origin) / $strap_pitch - 1e-6)}]
place_macro -macro_name [$group(half_lo) getName] -location [list $half_left $half_y] -orientation R0
place_macro -macro_name [$group(half_hi) getName] -location [list [expr {$half_left + $strap_pitch}] $half_y] -orientation MY

# Record the strap lattice for the power grid
set lattice_offset [expr {$lattice_origin - $core_left}]
set lattice_offset [expr {$lattice_offset - $strap_pitch * floor($lattice_offset / $strap_pitch + 1e-6)}]
odb::dbDoubleProperty_create $block strap_lattice_origin $lattice_offset
odb::dbDoubleProperty_create $block strap_lattice_pitch $strap_pitch
odb::dbDoubleProperty_create $block bank_channel_width $channel_width
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# Block the bank channels softly and the macro keep-outs hard
# The bank row is one block of macros 84 um tall, and a repair buffer left
# over it can reach no legal row within the legalizer's window except in a
# channel. With hard channel blockages 594 such buffers stopped the first
# legalization. The placer does not hold to soft blockages, so the channels
# also take logic.
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Insert taps and end caps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Order the ports
set south {}
for {set link 0} {$link < 4} {incr link} {
  lappend south rtn${link}_valid rtn${link}_slot rtn${link}_index rtn${link}_error rtn${link}_data rtn${link}_credit
}
lappend south app_tvalid app_tdata app_tlast app_tready
lappend south desc_tvalid desc_tdata desc_tlast desc_tready
lappend south rdreq_valid rdreq_data rdreq_active rdreq_ready
for {set lane_index 0} {$lane_index < 2} {incr lane_index} {
  set prefix drain$lane_index
  lappend south ${prefix}_tvalid ${prefix}_tdata ${prefix}_tlast ${prefix}_tuser ${prefix}_tready
}
set west {
  clk lite_clk rst_n lite_rst_n test_mode scan_en scan_in scan_out irq
  s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb
  s_axil_bvalid s_axil_bready s_axil_bresp s_axil_arvalid s_axil_arready s_axil_araddr
  s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp
}

# Expand buses, LSB first
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}
proc expand_ports {signals port_bits} {
  set names {}
  foreach signal $signals {
    if {![dict exists $port_bits $signal]} {
      error "port $signal is not in the netlist"
    }
    foreach bit [lsort -integer -index 0 [dict get $port_bits $signal]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}
set south_pins [expand_ports $south $port_bits]
set west_pins [expand_ports $west $port_bits]
set port_count [llength [$block getBTerms]]
puts "Ports: [llength $south_pins] south, [llength $west_pins] west, $port_count in the netlist"
if {[llength $south_pins] + [llength $west_pins] != $port_count} {
  error "the pin plan does not cover every port"
}

# Place the south pins on M5 tracks
set pitch 0.048
set offset 0.012
set step [expr {$core_width / [llength $south_pins]}]
set index 0
foreach name $south_pins {
  set x [expr {$core_margin + ($index + 0.5) * $step}]
  set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
  place_pin -pin_name $name -layer $pin_layer_south -location [list $x 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
  incr index
}

# Place the west pins on M4 tracks, south to north
set step [expr {$core_height / [llength $west_pins]}]
set index 0
foreach name $west_pins {
  set y [expr {$core_margin + ($index + 0.5) * $step}]
  set y [expr {$offset + $pitch * round(($y - $offset) / $pitch)}]
  place_pin -pin_name $name -layer $pin_layer_west -location [list 0.1 $y] -pin_size {0.2 0.024} -force_to_die_boundary
  incr index
}

# Save
write_db $build_dir/2_floorplan.odb
puts "Wrote $build_dir/2_floorplan.odb"
