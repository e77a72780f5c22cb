# ZCE hand-off check

source [file dirname [info script]]/config.tcl
set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)]} {
  set handoff_dir $::env(HANDOFF_DIR)
}
set failures 0

proc verdict {ok message} {
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc usable {path} {
  expr {[file exists $path] && [file size $path] > 0}
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Tell fillers, decaps and taps, which carry no signal pin
proc physical_only {master} {
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

# Compare a view's ports with the database's
proc compare_ports {view expected found} {
  set missing {}
  set extra {}
  dict for {port direction} $expected {
    if {![dict exists $found $port]} {
      lappend missing $port
    } elseif {[dict get $found $port] ne $direction} {
      lappend extra "$port as [dict get $found $port]"
    }
  }
  dict for {port direction} $found {
    if {![dict exists $expected $port]} {
      lappend extra $port
    }
  }
  set summary "[dict size $found] ports against [dict size $expected]"
  if {[llength $missing]} {
    append summary ", missing [join [lrange $missing 0 4]]"
  }
  if {[llength $extra]} {
    append summary ", unexpected or turned [join [lrange $extra 0 4]]"
  }
  verdict [expr {![llength $missing] && ![llength $extra]}] "$view ports: $summary"
}

# Check that every view is there
puts "Checking $handoff_dir"
set views [list $design_top.gds $design_top.lef ${design_top}_slow.lib ${design_top}_fast.lib \
  $design_top.v $design_top.spef zce_func.sdc zce_shift.sdc zce_scan.sdc ${design_top}_pins.csv \
  ${design_top}_ir.txt]
foreach view $views {
  set path $handoff_dir/$view
  if {![file exists $path]} {
    verdict 0 "$view is missing"
  } elseif {[file size $path] == 0} {
    verdict 0 "$view is empty"
  } else {
    verdict 1 "$view has [file size $path] bytes"
  }
}

# List the database's ports
read_db $build_dir/final.odb
set block [ord::get_db_block]
set all_ports {}
set signal_ports {}
set supply_ports {}
set port_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  dict set all_ports $name $direction
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signal_ports $name $direction
  } else {
    lappend supply_ports $name
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  dict set port_layers $name [lsort -unique $layers]
}
set logical_cells 0
foreach inst [$block getInsts] {
  if {![physical_only [$inst getMaster]]} {
    incr logical_cells
  }
}
puts "Database: [dict size $all_ports] ports, [dict size $signal_ports] of them signals, $logical_cells cells besides fillers, decaps and taps"

# Compare the abstract's pins and layers
set path $handoff_dir/$design_top.lef
if {[usable $path]} {
  set lef_ports {}
  set lef_layers {}
  set macro ""
  set pin ""
  foreach line [split [read_file $path] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set macro [lindex $words 1]
      }
      PIN {
        set pin [lindex $words 1]
        if {$macro eq $design_top} {
          dict set lef_ports $pin ""
          dict set lef_layers $pin {}
        }
      }
      DIRECTION {
        if {$macro eq $design_top && $pin ne ""} {
          dict set lef_ports $pin [string tolower [lindex $words 1]]
        }
      }
      LAYER {
        if {$macro eq $design_top && $pin ne ""} {
          dict lappend lef_layers $pin [lindex $words 1]
        }
      }
      OBS -
      END {
        if {[lindex $words 0] eq "OBS" || [lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  compare_ports $design_top.lef $all_ports $lef_ports
  set wrong_layers {}
  dict for {name layers} $lef_layers {
    set layers [lsort -unique $layers]
    if {[dict exists $port_layers $name] && $layers ne [dict get $port_layers $name]} {
      lappend wrong_layers "$name on $layers"
    }
  }
  verdict [expr {![llength $wrong_layers]}] \
    "$design_top.lef pin layers[expr {[llength $wrong_layers] ? ", [join [lrange $wrong_layers 0 4] ", "]" : ""}]"
}

# Compare the netlist's ports and cells
set path $handoff_dir/$design_top.v
if {[usable $path]} {
  set text [read_file $path]
  set start [string first "module $design_top (" $text]
  set body [string range $text [string first ";" $text $start] [string first "\nendmodule" $text $start]]
  set netlist_ports {}
  foreach {-> direction high low name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $body] {
    if {$high eq ""} {
      dict set netlist_ports $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set netlist_ports "$name\[$bit\]" $direction
    }
  }
  compare_ports $design_top.v $signal_ports $netlist_ports
  set cells 0
  set wrong_cells {}
  foreach {-> master} [regexp -all -inline -line {^\s*(\w+)\s+(?:\\\S+\s+|[\w$]+\s*)\(} $body] {
    incr cells
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL" || [physical_only $found]} {
      lappend wrong_cells $master
    }
  }
  set wrong_cells [lsort -unique $wrong_cells]
  verdict [expr {$cells == $logical_cells && ![llength $wrong_cells]}] \
    "$design_top.v has $cells cells against $logical_cells in the database[expr {[llength $wrong_cells] ? ", and physical-only or unknown [join [lrange $wrong_cells 0 4]]" : ""}]"
}

# Compare the models' pins and count their arcs
# write_timing_model lists the supply ports as inputs.
set model_expected $signal_ports
foreach port $supply_ports {
  dict set model_expected $port input
}
foreach corner {slow fast} {
  set path $handoff_dir/${design_top}_$corner.lib
  if {![usable $path]} {
    continue
  }
  set text [read_file $path]
  set model_ports {}
  foreach {-> name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
    dict set model_ports $name $direction
  }
  set arcs [regexp -all {timing\(\)} $text]
  compare_ports ${design_top}_$corner.lib $model_expected $model_ports
  verdict [expr {$arcs > 0}] "${design_top}_$corner.lib has $arcs arcs"
}

# Compare the pin order
set path $handoff_dir/${design_top}_pins.csv
if {[usable $path]} {
  set lines [split [string trim [read_file $path]] \n]
  verdict [string match "# *flow/handoff.tcl*" [lindex $lines 0]] \
    "${design_top}_pins.csv names its generator"
  set csv_ports {}
  set unordered {}
  set last {}
  foreach line [lrange $lines 2 end] {
    lassign [split $line ,] name direction edge layer position
    dict set csv_ports $name $direction
    if {[dict exists $last $edge] && $position <= [dict get $last $edge]} {
      lappend unordered $name
    }
    dict set last $edge $position
  }
  compare_ports ${design_top}_pins.csv $signal_ports $csv_ports
  verdict [expr {![llength $unordered]}] "${design_top}_pins.csv is in order along each edge"
}

# Warn of estimated parasitics
set setting $build_dir/handoff_model/parasitics.txt
set parasitics unknown
if {[file exists $setting]} {
  set parasitics [string trim [read_file $setting]]
}
if {$parasitics ne "extracted"} {
  puts "WARNING: the SPEF and the models rest on $parasitics parasitics and are not for delivery"
}

# Sum up
if {$failures} {
  puts "handoff check: $failures failed"
  exit 1
}
puts "handoff check: every view passed"
