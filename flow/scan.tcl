# ZCE scan flop swap

source [file dirname [info script]]/config.tcl

read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set plain [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by its scan twin
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the same CLK, D and QN nets. SI stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $plain} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops to SDFHx1_ASAP7_75t_L"

# Count what stays out of scan
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
puts "Flops left out of scan: [llength $left]"
foreach entry $left {
  puts "  $entry"
}

write_db $build_dir/3_scan.odb
puts "Wrote $build_dir/3_scan.odb"
