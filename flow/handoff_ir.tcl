# ZCE IR drop report

source [file dirname [info script]]/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Collect the IR reports of the finishing log
# The finishing stage prints the drop of each net only to its log. The error
# files that it names in reports/ hold connectivity faults and are not written
# for a connected grid.
set log $build_dir/9_finish.log
set handle [open $log]
set lines [split [read $handle] \n]
close $handle
set report "# $design_top static IR drop, written by flow/handoff_ir.tcl from [file tail $log]\n"
foreach net {VDD VSS} {
  if {[lsearch -exact $lines "\[INFO PSM-0040\] All shapes on net $net are connected."] < 0} {
    error "$log does not report that every shape of $net is connected"
  }
  set blocks {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![string match "#*IR report*" [lindex $lines $index]]} {
      continue
    }
    set last [lsearch -start [expr {$index + 1}] -regexp $lines {^#+$}]
    if {$last < 0} {
      error "$log has an IR report without its closing line"
    }
    set block [lrange $lines $index $last]
    if {[lsearch -regexp $block "^Net\\s+: $net\$"] >= 0} {
      lappend blocks [join $block \n]
    }
    set index $last
  }
  if {[llength $blocks] != 1} {
    error "$log has [llength $blocks] IR reports of $net, expected one"
  }
  foreach field {{Worstcase IR drop} {Percentage drop}} {
    if {![regexp -line "^$field\\s*: \\S+" [lindex $blocks 0]]} {
      error "the IR report of $net in $log has no '$field' line"
    }
  }
  append report [lindex $blocks 0] \n
  puts [lindex $blocks 0]
}

# Write the report
set handle [open $handoff_dir/${design_top}_ir.txt w]
puts -nonewline $handle $report
close $handle
puts "Wrote $handoff_dir/${design_top}_ir.txt"
