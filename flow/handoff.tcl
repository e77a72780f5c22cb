# ZCE hand-off views

source [file dirname [info script]]/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Read the design
read_db $build_dir/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]

# Write the abstract
write_abstract_lef $handoff_dir/$design_top.lef
puts "Wrote $handoff_dir/$design_top.lef"

# Write the netlist without physical-only cells
# Fillers, decaps and taps carry only supply pins, so any master without a
# signal pin is left out with them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
        || $signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff_dir/$design_top.v
puts "Wrote $handoff_dir/$design_top.v without [llength $physical_only] physical-only masters"

# Find the edge, layer and position of each port
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "port $name has [llength $bpins] pins, expected one pin with one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box yMin] == $bottom} {
    set edge south
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - $left}]
  } elseif {[$box xMin] == $left} {
    set edge west
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - $bottom}]
  } elseif {[$box yMax] == $top} {
    set edge north
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 - $left}]
  } elseif {[$box xMax] == $right} {
    set edge east
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 - $bottom}]
  } else {
    error "port $name at ([$box xMin] [$box yMin]) is not on the die edge"
  }
  set rank [lsearch {south west north east} $edge]
  lappend rows [list $rank $offset $name [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName]]
}

# Write the pin order
# The south and north edges run west to east, the west and east edges south
# to north.
set csv [open $handoff_dir/${design_top}_pins.csv w]
puts $csv "# $design_top pin order, written by flow/handoff.tcl from $build_dir/final.odb"
puts $csv "port,direction,edge,layer,position_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank offset name direction edge layer
  puts $csv [format "%s,%s,%s,%s,%.3f" $name $direction $edge $layer [expr {$offset / $dbu}]]
}
close $csv
puts "Wrote $handoff_dir/${design_top}_pins.csv with [llength $rows] ports"

# Tell buffers and inverters, which pass a scan bit on
proc repeater {master} {
  if {![info exists ::repeaters($master)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch -- [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    set ::repeaters($master) [expr {$inputs == 1 && $outputs == 1}]
  }
  return $::repeaters($master)
}

# Find the scan inputs and scan-out ports that a net reaches through repeaters
# Each result is {flop instance inverted} or {port name inverted}.
proc scan_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set flip [string match INV* [[$inst getMaster] getName]]
            lappend queue [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

# Find the clock ports behind a net
# A cell with a clock pin is followed through that pin only, any other cell
# through all of its inputs.
proc clock_ports {net} {
  if {[info exists ::clock_ports($net)]} {
    return $::clock_ports($net)
  }
  set ::clock_ports($net) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    set clock_inputs {}
    foreach pin [[$iterm getInst] getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      lappend inputs $pin
      if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
        lappend clock_inputs $pin
      }
    }
    if {[llength $clock_inputs]} {
      set inputs $clock_inputs
    }
    foreach pin $inputs {
      lappend ports {*}[clock_ports [$pin getNet]]
    }
  }
  set ::clock_ports($net) [lsort -unique $ports]
  return $::clock_ports($net)
}

# Trace each scan chain from its scan-in port
# clk reaches every flop through the test leg of the lite clock mux, so a
# flop that lite_clk reaches belongs to the lite_clk domain.
set scan_inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend scan_inputs [list $chain $bterm]
  }
}
set scan_rows {}
foreach entry [lsort -integer -index 0 $scan_inputs] {
  lassign $entry chain bterm
  set net [$bterm getNet]
  set length 0
  set inverted 0
  set domains {}
  set visited {}
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain reaches [llength $next] scan inputs or ports after $length flops, at net [$net getName]"
    }
    lassign [lindex $next 0] kind target flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $visited $target]} {
      error "chain $chain returns to [$target getName] after $length flops"
    }
    dict set visited $target 1
    incr length
    set ports [clock_ports [[$target findITerm CLK] getNet]]
    if {"lite_clk" in $ports} {
      dict set domains lite_clk 1
    } elseif {"clk" in $ports} {
      dict set domains clk 1
    } else {
      dict set domains none 1
    }
    foreach pin [$target getITerms] {
      if {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    if {[[$output getMTerm] getName] eq "QN"} {
      set inverted [expr {!$inverted}]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      error "chain $chain ends at the unconnected output of [$target getName]"
    }
  }
  lappend scan_rows [list $chain $length [$bterm getName] $target [join [lsort [dict keys $domains]] " "] \
    [expr {$inverted ? "yes" : "no"}]]
}

# Write the scan chains
set csv [open $handoff_dir/${design_top}_scan_chains.csv w]
puts $csv "# $design_top scan chains, written by flow/handoff.tcl from $build_dir/final.odb"
puts $csv "chain,length,scan_in,scan_out,clock,inverted"
foreach row $scan_rows {
  puts $csv [join $row ,]
}
close $csv
puts "Wrote $handoff_dir/${design_top}_scan_chains.csv with [llength $scan_rows] chains of\
  [tcl::mathfunc::min {*}[lmap row $scan_rows {lindex $row 1}]] to\
  [tcl::mathfunc::max {*}[lmap row $scan_rows {lindex $row 1}]] flops"

# Estimate the parasitics for development
# A clock tree or placement database has no routing to extract, so the
# hand-off of such a database carries placement estimates and is never
# delivered.
if {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) eq "placement"} {
  suppress_message STA 1212
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $handoff_dir/$design_top.spef
  puts "Wrote $handoff_dir/$design_top.spef from placement estimates, not for delivery"
}
