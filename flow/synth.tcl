# ZCE synthesis

yosys -import
source [file dirname [info script]]/config.tcl

# Read cells and macros as black boxes
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# Elaborate
read_slang --top $design_top -G NUM_BANKS=$::env(NUM_BANKS) {*}$::env(DESIGN_FILES)
hierarchy -check -top $design_top

# Map memories word by word
# Unpacked arrays become flops here, one word for each RTL element, so that
# they keep their RTL names. Inside synth, memory_dff would fold nearby
# flops into the read ports and opt_mem_widen would merge elements into wide
# words, and the RTL proof could then no longer pair those flops with the RTL's.
yosys proc
flatten
memory -nordff -nowiden

# Run the generic passes, flattened
# FSM extraction stays off, so every state register keeps its RTL encoding.
synth -flatten -top $design_top -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name registers after their RTL signals
yosys rename -wire
opt -purge

# Map latches and flops
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
techmap -map $platform_dir/yoSys/cells_latch_L.v
set seq_lib [lsearch -inline $libs(LVT) *_SEQ_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# Map logic to LVT at the slow corner
setundef -zero
set constr $build_dir/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $libs(LVT) {
  lappend liberty_args -liberty $lib
}
abc -D $synth_target_ps {*}$liberty_args {*}$dont_use -constr $constr

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report cells and area
set stat_args {}
foreach lib [concat $slow_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $build_dir/synth_stat.txt stat {*}$stat_args
tee -q -o $build_dir/synth_cells.txt stat {*}$stat_args t:*fakeram* %n
tee -q -o $build_dir/synth_logic.txt stat {*}$stat_args t:*fakeram* t:BUF* t:TIE* %u %u %n

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $build_dir/synth.v
