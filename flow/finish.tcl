# ZCE finishing

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count
set report_dir $build_dir/reports
file mkdir $report_dir

# Read the design
suppress_message STA 1212
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/8_swap.odb

# Fill the empty sites
filler_placement $filler_masters
check_placement -verbose

# Connect supplies of the cells added since the power grid
global_connect

# Save the layout
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "Wrote $build_dir/final.odb and $build_dir/final.def"

# Stream out
# The LEF paths handed to KLayout are absolute, because the build folder is
# reached through a link and the relative paths of the stock flow would then
# point elsewhere, which only warns and drops every via.
exec $::env(PYTHON_EXE) [file dirname [info script]]/gds.py \
  --def $build_dir/final.def --top $design_top \
  --tech $klayout_tech --lef $tech_lef {*}$cell_lefs {*}$macro_lefs \
  --gds {*}$cell_gds --allow_empty {fakeram.*} \
  --out $build_dir/final.gds --png $report_dir/final.png >@ stdout 2>@ stderr

# Extract parasitics
source $platform_dir/setRC.tcl
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# Read the functional constraints on the built tree
# scan_en is freed again as placement does. The constraints come after the
# parasitics, which set the reference register of each input port
# (at_mean_arrival). Read before them, as up to run 21, this report read
# -41.0 ps of setup where sign-off read -15.4 ps; a session at SS that read
# the parasitics of run 21 first gave sign-off's -15.4 ps.
set ::clock_tree_built 1
utl::teeStringBegin
foreach sdc $func_sdc {
  read_sdc $sdc
}
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $sdc_messages line]} {
  error "the SDC did not read cleanly: $line"
}
source $flow_dir/scan_enable.tcl
set_propagated_clock [all_clocks]

# Report timing and skew at the slow corner
set timing_report $report_dir/final_timing.txt
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_tns -min -digits 1 >> $timing_report
puts [exec cat $timing_report]
report_clock_skew -setup -digits 1 > $report_dir/final_skew.txt
report_clock_skew -hold -digits 1 >> $report_dir/final_skew.txt
puts [exec cat $report_dir/final_skew.txt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold_paths.txt
report_design_area

# Give M8 and M9 a resistance
# The platform's RC table stops at M7, and the IR analysis stops with
# PSM-0021 on the M8 and M9 straps without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Report power and IR drop
report_power -digits 3 > $report_dir/final_power.txt
puts [exec cat $report_dir/final_power.txt]
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $report_dir/final_ir_$net.txt
}
