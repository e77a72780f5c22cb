# ZCE power grid

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count

read_db $build_dir/3_scan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# The M9 straps are the supply pins of the block. Rails reach them through
# stacks from M2, so M3 to M8 lose only the stack footprint under each strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch $strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch $strap_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the macro grids
# Every macro gets its own VDD and VSS strap on M9 at a fixed offset, so no
# macro falls between the core straps. The stacks land on each M4 pin of the
# macro and stay two columns wide to leave M5 to M7 open above it.
foreach orientation {R0 MY} offset {3.0 3.0} {
  define_pdn_grid -name macros_$orientation -macro -voltage_domains CORE \
    -cells $macro_masters -orient $orientation -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
  add_pdn_stripe -grid macros_$orientation -layer M9 -width 1.6 -spacing 6.0 -pitch 16.0 -offset $offset -number_of_straps 1
  add_pdn_connect -grid macros_$orientation -layers {M4 M9} -max_columns 2 -cut_pitch 0.078
  add_pdn_connect -grid macros_$orientation -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# Check each supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/4_pdn.odb
puts "Wrote $build_dir/4_pdn.odb"
