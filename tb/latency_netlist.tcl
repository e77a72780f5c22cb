# Netlist of a database for simulation

set database $::env(LATENCY_DB)
set netlist $::env(LATENCY_NETLIST)

read_db $database
set block [ord::get_db_block]
puts "Read $database: [llength [$block getInsts]] instances"

# Leave out the cells without signal pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $master
  }
}
puts "Leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $netlist
puts "Wrote $netlist"
