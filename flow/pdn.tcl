# ZCE power grid

source [file dirname [info script]]/config.tcl
set_thread_count $thread_count

read_db $build_dir/3_scan.odb
set block [ord::get_db_block]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Read the strap lattice of the floorplan
# Straps repeat every half bank pair (21.45 um), so one VDD and one VSS strap
# cross each macro at a fixed place in the lattice. The rails then run at most
# 10.7 um to a stack. The pair starts 8 um into an even bank, and so 3.3 um
# into an odd bank, clear of the pins on the channel edges, where pdngen
# dropped the stacks at an offset of 4.8 um.
set pitch [[odb::dbDoubleProperty_find $block strap_lattice_pitch] getValue]
set offset [expr {[[odb::dbDoubleProperty_find $block strap_lattice_origin] getValue] + 8.0}]
puts [format "Straps every %.2f um from %.2f um" $pitch $offset]

# Build the core grid
# M9 carries the supply pins. Rails climb to M7 straps under the M9 straps,
# because a stack straight to M9 would cross M8 straps of the other net.
# The cut pitches keep V6 and V8 arrays at the spacing the rule deck wants.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.056 -pitch $pitch -offset $offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch $pitch -offset 4.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macro pins to the M7 straps
# Stacks stay two cuts wide to leave M5 to M7 open over the macros. They end
# on M7, which the core grid joins to M8 and M9, because at this cut pitch a
# stack through V8 breaks the V8 spacing rule (57 nm, 861 markers).
define_pdn_grid -name macros -macro -voltage_domains CORE -cells $macro_masters \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M7} -max_columns 2 -cut_pitch 0.078

# Generate
# check_power_grid runs in the placement stage, where it also sees the cells.
pdngen

write_db $build_dir/4_pdn.odb
puts "Wrote $build_dir/4_pdn.odb"
