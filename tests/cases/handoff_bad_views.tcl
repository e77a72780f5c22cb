# Hand-off with a dropped pin, a renamed port, an empty model and no IR report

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

# Empty the fast model and drop the IR report
file delete $dir/zce_top_fast.lib
close [open $dir/zce_top_fast.lib w]
file delete $dir/zce_top_ir.txt
puts "Emptied $dir/zce_top_fast.lib and removed $dir/zce_top_ir.txt"

# List the failures the check must report, as patterns
set handle [open $dir/expected_failures.txt w]
puts $handle {^FAIL  zce_top_ir\.txt is missing}
puts $handle {^FAIL  zce_top_fast\.lib is empty}
puts $handle {^FAIL  zce_top\.lef ports: .*missing rtn2_data\[17\]$}
puts $handle {^FAIL  zce_top\.v ports: .*missing drain1_tlast, unexpected or turned drain1_tlast_n$}
puts $handle {^FAIL  zce_top_pins\.csv is in order}
close $handle
