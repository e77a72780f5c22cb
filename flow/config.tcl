# ZCE flow settings

set design_top zce_top
set build_dir $::env(ZCE_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [file dirname [info script]]
# Thread counts are pinned, since a stage repeats exactly only at a fixed
# count; ZCE_THREADS and ZCE_ROUTE_THREADS set them for runs side by side.
set thread_count 8
if {[info exists ::env(ZCE_THREADS)]} {
  set thread_count $::env(ZCE_THREADS)
}

# Libraries
# Liberty is read from the copies that make unpacks into the build folder.
set lib_dir $build_dir/lib
foreach flavour {LVT RVT SLVT} {
  set libs($flavour) [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_SS_*.lib]]
}
set slow_libs [concat $libs(LVT) $libs(RVT) $libs(SLVT)]
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $platform_dir/lib/NLDM/$master.lib
  lappend macro_lefs $platform_dir/lef/$master.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Synthesis
set synth_target_ps 900
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN*
}

# Floorplan
set start_utilization 0.52
set core_aspect 1.6
set core_margin 4.32
set bank_channel 4.0
set macro_halo 2.0
set tap_distance 25
set pin_layer_south M5
set pin_layer_west M4

# Constraints
set func_sdc {constraints/zce_func.sdc constraints/zce_scan.sdc}
set async_inputs {rst_n lite_rst_n}
set flow_free_inputs {scan_en}

# Placement
# RVT stays out of the netlist, and SLVT is left to timing repair.
# Run 7 placed at 0.60 and left about a third of the free core nearly empty
# (the standard cells take 33% of it), while its first detailed routing
# iteration ended with 51,142 violations spread evenly over the packed logic,
# most of them end-of-line and short violations on M2 and M3 beside the cell
# pins. A target of 0.50 spreads the logic over most of the free core, and
# one site of padding on each side of every cell keeps neighbouring pins
# apart, in global placement and in every legalization after it.
set place_density 0.50
set cell_padding_sites 1
proc pad_cells {} {
  set_placement_padding -global -left $::cell_padding_sites -right $::cell_padding_sites
}
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* *_ASAP7_75t_R}
set scan_chains 16
# Scan order keeps each clock gate's flops together; ungated flops are
# grouped by tiles of this size (um), and the groups snake up the core in
# this many bands.
set scan_cluster_tile 40
set scan_cluster_bands 6
set signal_layers M2-M7
set clock_layers M4-M7

# Clock tree
set cts_buffer BUFx12f_ASAP7_75t_L
set cts_wire_layer M5
set cts_route_layers M5-M7
set cts_macro_clock_pin clk
set cts_macro_clock_lead 50
set cts_macro_clock_delay 75
set cts_macro_tap_radius 60
set cts_skip_distance 10
# A leaf flop farther than this from its leaf buffer gets a buffer nearer
# (um, Manhattan, between cell origins)
set cts_leaf_reach 40
set cts_hold_margin 10
# Hold repair may spend up to 40% of the instance count on buffers, twice
# the default, because the scan chains' shift paths alone take about 14,000.
set cts_hold_buffer_percent 40
set cts_lite_root lite_domain_clk
set cts_balance_tolerance 20

# Routing
# At a flat 0.15 the router filled M2 and M3 (39% and 44%) and left M7 at 8%.
# Long nets then ran on the thin layers at up to 46 ohm/um, and the first
# detailed routing iteration ended with 85,191 violations, most on M2 and M3.
# Derating M2 and M3 harder moved setup at global route from -538 to -251 ps
# with no overflow.
# M6 is derated by 0.10. Run 22 ended the global route's ten congestion
# iterations at 0.15 with 68 gcell overflows on M6 (at most one track over,
# in three gcells under the bank row), where run 21 had none from the same
# tree figures. With 50 iterations it took 30 of them and 14.1 minutes, and
# the repair stage then buffered 1,042 slew nets and added 2,035 hold
# buffers in its first window. At 0.10 the same tree routed in 18
# iterations and 7.1 minutes, and that window buffered 441 slew nets and
# added 463 hold buffers (setup -35.2 ps after it, against -111.4 ps).
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.2 M5 0.15 M6 0.10 M7 0.15}
set route_congestion_iterations 50
set route_antenna_iterations 3
# Detailed routing is the longest stage and runs alone, so it takes all but
# one of the machine's 15 cores.
set route_thread_count 14
if {[info exists ::env(ZCE_ROUTE_THREADS)]} {
  set route_thread_count $::env(ZCE_ROUTE_THREADS)
}

# Repair after global route
# A margin of 10% keeps the repaired nets clear of the limits once the
# detailed route adds its own detours.
set grepair_slew_margin 10
set grepair_cap_margin 10

# Repair rounds on the final global routes
set grepair_final_rounds 1

# Post-route repair
# Every net is routed again after the repairs, so the margins allow for the
# wiring to change a little on every path.
# Run 17 (margins 8 and 5 ps) ended at +2.7 ps hold at FF and -2.7 ps
# setup at SS: the new routes cost up to 5.3 ps of hold and 8.2 ps of setup.
set eco_hold_margin 10
set eco_setup_margin 12
# Before the repairs, signal nets with a pin over 288 ps (the 320 ps limit
# less 10%) on the extracted routes get a buffer halfway to their slow loads.
set eco_split_slew 288
set eco_split_buffer BUFx6f_ASAP7_75t_L

# Setup touch-up on the routed database by threshold-voltage swaps, which
# move no wire; the margin covers the timer's estimate of the swapped nets
set vtswap_setup_margin 5
set vtswap_max_swaps 200

# Stop detailed routing after some iterations
# The first detailed route stops after its first iteration, since the
# post-route repair takes every wire off and routes again. Its routes serve
# only for extraction, so the later iterations are left out. They took 107
# of the 135 minutes of run 16's first route and cleared the 49,720 local
# violations that the first one left. ZCE_DROUTE_END_ITER ends the route
# after the repair at the given iteration (0 for the first only), for
# development only.
set draft_route_end_iter 0
set droute_end_iter 64
if {[info exists ::env(ZCE_DROUTE_END_ITER)]} {
  set droute_end_iter $::env(ZCE_DROUTE_END_ITER)
}

# Finish
# The placer fills beside each threshold flavour only with fillers of that
# flavour, so the SLVT cells that timing repair adds need their own set.
set filler_masters {}
foreach flavour {L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_$flavour
  }
}
set rcx_rules $platform_dir/rcx_patterns.rules
# Give the cuts their resistance in ohms before extraction
# The technology LEF gives the cuts none, so extraction took every via as
# ideal. These are the platform's estimate figures, which sign-off also
# sets before it extracts.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set supply_voltage 0.63
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach flavour {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
