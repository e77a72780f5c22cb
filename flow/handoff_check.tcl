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
  ${design_top}_scan_chains.csv ${design_top}_ir.txt]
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
set database $build_dir/final.odb
if {[info exists ::env(HANDOFF_DATABASE)]} {
  set database $::env(HANDOFF_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set all_ports {}
set signal_ports {}
set supply_ports {}
set port_layers {}
set port_centres {}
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
      dict set port_centres $name [list \
        [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}] \
        [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]]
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
set pin_rows {}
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
    dict set pin_rows $name [list $edge $layer $position]
    if {[dict exists $last $edge] && $position <= [dict get $last $edge]} {
      lappend unordered $name
    }
    dict set last $edge $position
  }
  compare_ports ${design_top}_pins.csv $signal_ports $csv_ports
  verdict [expr {![llength $unordered]}] "${design_top}_pins.csv is in order along each edge"
}

# Compare the pin order table of the documents
# The table gives the centre of each pin, the pin order view its position
# along the edge.
set table doc/pin_order.csv
if {[info exists ::env(HANDOFF_PIN_TABLE)]} {
  set table $::env(HANDOFF_PIN_TABLE)
}
set table_name [file tail $table]
if {![usable $table]} {
  verdict 0 "$table is missing or empty"
} else {
  set table_rows {}
  foreach line [split [string trim [read_file $table]] \n] {
    if {[string match #* $line] || $line eq "pin,edge,layer,x_um,y_um"} {
      continue
    }
    lassign [split $line ,] name edge layer x y
    dict set table_rows $name [list $edge $layer $x $y]
  }
  set differ {}
  dict for {name row} $table_rows {
    lassign $row edge layer x y
    if {![dict exists $pin_rows $name]} {
      lappend differ "$name not in the view"
      continue
    }
    lassign [dict get $pin_rows $name] view_edge view_layer position
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$edge ne $view_edge || $layer ne $view_layer || abs($along - $position) > 0.0005} {
      lappend differ "$name at $edge $layer $along against $view_edge $view_layer $position"
    }
  }
  dict for {name row} $pin_rows {
    if {![dict exists $table_rows $name]} {
      lappend differ "$name not in the table"
    }
  }
  verdict [expr {[dict size $pin_rows] && ![llength $differ]}] \
    "$table_name agrees with ${design_top}_pins.csv on [dict size $table_rows] pins[expr {[llength $differ] ? ", [llength $differ] differ: [join [lrange $differ 0 2] {, }]" : ""}]"
  set moved {}
  dict for {name row} $table_rows {
    lassign $row edge layer x y
    if {![dict exists $port_centres $name]} {
      lappend moved "$name not a port"
      continue
    }
    lassign [dict get $port_centres $name] port_x port_y
    if {abs($x - $port_x) > 0.0005 || abs($y - $port_y) > 0.0005} {
      lappend moved [format "%s at (%s %s) against (%.3f %.3f)" $name $x $y $port_x $port_y]
    }
  }
  verdict [expr {[dict size $table_rows] && ![llength $moved]}] \
    "$table_name pin centres match the database[expr {[llength $moved] ? ", [llength $moved] differ: [join [lrange $moved 0 2] {, }]" : ""}]"
}

# Tell buffers and inverters by name
proc passes_scan {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

# Step from a net to the scan inputs and scan-out ports behind its repeaters
proc scan_steps {net inverted} {
  set steps {}
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      lappend steps [list [$bterm getName] "" $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend steps [list "" $inst $inverted]
    } elseif {[passes_scan [$inst getMaster]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend steps {*}[scan_steps [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $steps
}

# Find the clock of a flop from its clock pin back to a port
# The test leg of the lite clock mux brings clk to every flop, so lite_clk
# takes precedence.
proc flop_clock {inst} {
  set nets [list [[$inst findITerm CLK] getNet]]
  set ports {}
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[info exists ::net_clock($net)]} {
      lappend ports {*}$::net_clock($net)
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set gate_clock [$driver findITerm CLK]
      foreach input [expr {$gate_clock ne "NULL" ? [list $gate_clock] : [$driver getITerms]}] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  set clock [expr {"lite_clk" in $ports ? "lite_clk" : "clk" in $ports ? "clk" : "none"}]
  set ::net_clock([[$inst findITerm CLK] getNet]) [list $clock]
  return $clock
}

# Hold the scan chains to the database
# Each chain is traced from its scan-in port through its flops and the
# repeaters between them, and must end at the scan-out port that it lists.
set path $handoff_dir/${design_top}_scan_chains.csv
if {[usable $path]} {
  set chain_rows {}
  foreach line [lrange [split [string trim [read_file $path]] \n] 2 end] {
    lassign [split $line ,] chain length scan_in scan_out clock inverted
    dict set chain_rows $scan_in [list $chain $length $scan_out $clock $inverted]
  }
  set database_inputs {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      lappend database_inputs [$bterm getName]
    }
  }
  set unlisted {}
  foreach port [lsort -dictionary $database_inputs] {
    if {![dict exists $chain_rows $port]} {
      lappend unlisted $port
    }
  }
  set unknown {}
  foreach port [dict keys $chain_rows] {
    if {$port ni $database_inputs} {
      lappend unknown $port
    }
  }
  verdict [expr {[llength $database_inputs] && ![llength $unlisted] && ![llength $unknown]}] \
    "${design_top}_scan_chains.csv lists [dict size $chain_rows] chains for [llength $database_inputs] scan-in ports[expr {[llength $unlisted] ? ", missing [join $unlisted]" : ""}][expr {[llength $unknown] ? ", not ports [join $unknown]" : ""}]"

  set unreached {}
  set wrong_lengths {}
  set wrong_clocks {}
  set flops 0
  dict for {scan_in row} $chain_rows {
    lassign $row chain length scan_out clock inverted
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set parity 0
    set count 0
    set clocks {}
    set end ""
    while {$count <= $logical_cells} {
      set steps [scan_steps $net $parity]
      if {[llength $steps] != 1} {
        set end "[llength $steps] successors after $count flops"
        break
      }
      lassign [lindex $steps 0] port flop parity
      if {$port ne ""} {
        set end $port
        break
      }
      incr count
      dict set clocks [flop_clock $flop] 1
      set output [$flop findITerm QN]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        set end "no scan output on [$flop getName]"
        break
      }
      set parity [expr {!$parity}]
      set net [$output getNet]
    }
    if {$end ne $scan_out} {
      lappend unreached "chain $chain ends at [expr {$end eq "" ? "a loop" : $end}]"
      continue
    }
    incr flops $count
    if {$count != $length} {
      lappend wrong_lengths "chain $chain has $count, not $length"
    }
    set traced [join [lsort [dict keys $clocks]] " "]
    set traced_inversion [expr {$parity ? "yes" : "no"}]
    if {$traced ne $clock || $traced_inversion ne $inverted} {
      lappend wrong_clocks "chain $chain is $traced, inverted $traced_inversion"
    }
  }
  verdict [expr {![llength $unreached]}] \
    "${design_top}_scan_chains.csv chains reach their scan-out ports[expr {[llength $unreached] ? ", [join [lrange $unreached 0 3] {, }]" : ""}]"
  verdict [expr {![llength $wrong_lengths]}] \
    "${design_top}_scan_chains.csv lengths match the database, $flops flops traced[expr {[llength $wrong_lengths] ? ", [join [lrange $wrong_lengths 0 3] {, }]" : ""}]"
  verdict [expr {![llength $wrong_clocks]}] \
    "${design_top}_scan_chains.csv clocks and inversion match the database[expr {[llength $wrong_clocks] ? ", [join [lrange $wrong_clocks 0 3] {, }]" : ""}]"
}

# Check that the IR report rests on the workload activity
# A report that the timer's default activity fed would still list both nets.
set path $handoff_dir/${design_top}_ir.txt
if {[usable $path]} {
  set activity "no Logic activity line"
  regexp -line {^Logic activity\s+(.*)$} [read_file $path] -> activity
  if {[regexp {^test (\S+) of the testbench on \S+, ([0-9.]+) ns \(\d+ cycles\), ([0-9.]+) % of (\d+) pins annotated from \S+,} \
      $activity -> test length share pins] && $length > 0 && $share > 0} {
    verdict 1 "${design_top}_ir.txt rests on the workload activity, test $test, $length ns, $share % of $pins pins annotated"
  } else {
    verdict 0 "${design_top}_ir.txt rests on the workload activity, but reads: $activity"
  }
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
