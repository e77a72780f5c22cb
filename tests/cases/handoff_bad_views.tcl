# Hand-off with broken views, a cut scan chain and a moved pin

set dir $::env(HANDOFF_DIR)

# Replace a linked view by an edited copy
proc edit_view {path script} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  file delete $path
  set text [apply [list text $script] $text]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "Edited $path"
}

# Drop rtn2_data[17] from the abstract
edit_view $dir/zce_top.lef {
  regsub {\n\s*PIN rtn2_data\[17\]\s.*?\n\s*END rtn2_data\[17\]\s} $text "\n"
}

# Rename drain1_tlast in the netlist
edit_view $dir/zce_top.v {
  regsub -all {\mdrain1_tlast\M} $text drain1_tlast_n
}

# Swap the first two ports of the south edge
edit_view $dir/zce_top_pins.csv {
  set lines [split $text \n]
  join [concat [lrange $lines 0 1] [lindex $lines 3] [lindex $lines 2] [lrange $lines 4 end]] \n
}

# Empty the fast model and drop the functional constraints
file delete $dir/zce_top_fast.lib
close [open $dir/zce_top_fast.lib w]
file delete $dir/zce_func.sdc
puts "Emptied $dir/zce_top_fast.lib and removed $dir/zce_func.sdc"

# Give the IR report the timer's default activity
edit_view $dir/zce_top_ir.txt {
  regsub -line {^Logic activity .*$} $text \
    "Logic activity  the timer's default activity in functional mode, not the workload run, since no activity file of that run is read"
}

# Drop chain 9, lengthen chain 5 and put chain 15 on clk
edit_view $dir/zce_top_scan_chains.csv {
  set lines {}
  foreach line [split $text \n] {
    set fields [split $line ,]
    switch -- [lindex $fields 0] {
      9 {continue}
      5 {lset fields 1 [expr {[lindex $fields 1] + 1}]}
      15 {lset fields 4 clk}
    }
    lappend lines [join $fields ,]
  }
  join $lines \n
}

# Move the first pin of the pin order table by one site
set handle [open doc/pin_order.csv]
set lines [split [read $handle] \n]
close $handle
set first [expr {[lsearch -exact $lines pin,edge,layer,x_um,y_um] + 1}]
set fields [split [lindex $lines $first] ,]
lset fields 3 [format %.3f [expr {[lindex $fields 3] + 0.054}]]
lset lines $first [join $fields ,]
set handle [open $dir/pin_order.csv w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "Moved [lindex $fields 0] in $dir/pin_order.csv"

# Cut chain 2 at its first flop in a copy of the database
read_db $::env(ZCE_BUILD)/final.odb
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[2]}] getNet]
set cut NULL
while {$cut eq "NULL"} {
  set next NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set cut $iterm
      break
    }
    set next [[[$iterm getInst] findITerm Y] getNet]
  }
  if {$cut eq "NULL" && $next eq "NULL"} {
    error "no scan input found behind scan_in\[2\]"
  }
  set net $next
}
$cut disconnect
write_db $dir/final.odb
puts "Disconnected [[$cut getInst] getName]/SI in $dir/final.odb"

# List the failures the check must report, as patterns
set handle [open $dir/expected_failures.txt w]
puts $handle {^FAIL  zce_func\.sdc is missing}
puts $handle {^FAIL  zce_top_ir\.txt rests on the workload activity, but reads: the timer's default activity}
puts $handle {^FAIL  zce_top_fast\.lib is empty}
puts $handle {^FAIL  zce_top\.lef ports: .*missing rtn2_data\[17\]$}
puts $handle {^FAIL  zce_top\.v ports: .*missing drain1_tlast, unexpected or turned drain1_tlast_n$}
puts $handle {^FAIL  zce_top_pins\.csv is in order}
puts $handle {^FAIL  zce_top_scan_chains\.csv lists 15 chains for 16 scan-in ports, missing scan_in\[9\]$}
puts $handle {^FAIL  zce_top_scan_chains\.csv chains reach their scan-out ports, chain 2 ends at 0 successors after 0 flops$}
puts $handle {^FAIL  zce_top_scan_chains\.csv lengths match the database, [0-9]+ flops traced, chain 5 has [0-9]+, not [0-9]+$}
puts $handle {^FAIL  zce_top_scan_chains\.csv clocks and inversion match the database, chain 15 is lite_clk, inverted (yes|no)$}
puts $handle {^FAIL  pin_order\.csv agrees with zce_top_pins\.csv on [0-9]+ pins, 1 differ}
puts $handle {^FAIL  pin_order\.csv pin centres match the database, 1 differ}
close $handle
