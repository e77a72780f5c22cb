# Scan chains and netlist from a database

set database $::env(SCAN_DB)
set out_dir $::env(SCAN_DIR)
set chain_count 16

read_db $database
set block [ord::get_db_block]
puts "Read $database: [llength [$block getInsts]] instances"

# Scan inputs and scan_out ports reached from a net, with the inversions on the way
proc next_stages {net} {
  set found {}
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending end] current inverted
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set flip [expr {$inverted ^ [string match INV* $master]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $flip]
          }
        }
      }
    }
  }
  return $found
}

# Trace each chain from scan_in to scan_out
set summary [open $out_dir/chains.txt w]
set order [open $out_dir/chain_order.txt w]
set failed 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "chain $index: scan_in\[$index\] is not connected"
    incr failed
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set inversions 0
  while {1} {
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      puts "chain $index: forks or stops after $flops flops"
      incr failed
      break
    }
    lassign [lindex $stages 0] kind stage inverted
    incr inversions $inverted
    if {$kind eq "port"} {
      if {$stage ne "scan_out\[$index\]"} {
        puts "chain $index: ends on $stage"
        incr failed
      } else {
        puts $summary "$index $flops $inversions"
        puts "chain $index: $flops flops, $inversions inversions"
      }
      break
    }
    puts $order "$index $flops [$stage getName]"
    incr flops
    incr inversions
    set net [[$stage findITerm QN] getNet]
    if {$net eq "NULL" || $flops > 1000000} {
      puts "chain $index: [$stage getName] has no scan output"
      incr failed
      break
    }
  }
}
close $summary
close $order
if {$failed > 0} {
  puts "Tracing failed on $failed chain(s)"
  exit 1
}

# Write the netlist without cells that carry no signal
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
write_verilog -remove_cells $physical $out_dir/zce_top.v
puts "Wrote $out_dir/zce_top.v"
