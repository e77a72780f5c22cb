# ZCE timing model of one corner

source [file dirname [info script]]/config.tcl
set handoff_dir $build_dir/handoff
set corner $::env(ZCE_CORNER)

# Pick the cell libraries of the corner
# The fast corner reads the FF files of the same flavours and dates as the
# SS files of the flow. The macros have only one timing view, which both
# corners read.
switch -- $corner {
  slow {
    set corner_libs $slow_libs
  }
  fast {
    set corner_libs {}
    foreach lib $slow_libs {
      set fast_lib [file join [file dirname $lib] [regsub {_SS_} [file tail $lib] {_FF_}]]
      if {![file exists $fast_lib]} {
        error "$fast_lib is missing"
      }
      lappend corner_libs $fast_lib
    }
  }
  default {
    error "unknown corner '$corner', expected slow or fast"
  }
}

# Read the design and its parasitics
# The parasitics go in before the constraints, because at_mean_arrival picks
# its reference registers from the arrivals when the SDC is read.
suppress_message STA 1212
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/$design_top.spef

# Copy the functional constraints without input drivers
# write_timing_model adds the driving cell of an input to every arc from it,
# that of a clock port to every arc of the block, and the integrator's timer
# adds its own driver against the pin capacitance of the model again.
set sdc_dir $build_dir/handoff_model/$corner
file mkdir $sdc_dir
set model_sdc {}
set dropped 0
foreach sdc $func_sdc {
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string match {*\\} $line]} {
        error "$sdc continues a set_driving_cell line, which the copy can't drop"
      }
      incr dropped
      continue
    }
    lappend kept $line
  }
  set copy $sdc_dir/[file tail $sdc]
  set handle [open $copy w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  lappend model_sdc $copy
}
puts "Dropped $dropped set_driving_cell lines from $func_sdc"

# Read the functional constraints on the built tree
set ::clock_tree_built 1
utl::teeStringBegin
foreach sdc $model_sdc {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
  error "the SDC did not read cleanly: $line"
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top \
  $handoff_dir/${design_top}_$corner.lib
puts "Wrote $handoff_dir/${design_top}_$corner.lib"
