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
