# Fault injection for the checks of the threshold-voltage touch-up
#
# Runs flow/vtswap.tcl on the build's repaired database with one fault
# that its checks must catch. ZCE_SWAP_FAULT names the fault:
#   flavour   the swap takes another drive strength of the cell
#   instance  the swap also deletes one physical-only instance
#   wire      the database loses the wires of one connected net when read
# ZCE_BUILD points at a scratch folder that holds links to the database,
# its parasitics and the Liberty copies, so the real reports stay as they
# are. Every case raises the setup margin to 10 ns and stops after one
# swap, so that the swap loop runs on any database. The stage must stop
# with an error; make swap-selftest checks that it stops with the expected
# one.

set fault $::env(ZCE_SWAP_FAULT)
if {[lsearch {flavour instance wire} $fault] < 0} {
  error "unknown fault '$fault'"
}

# Force one swap whatever the database's slack
proc force_margin {args} {
  set ::vtswap_setup_margin 10000
}
proc force_max_swaps {args} {
  set ::vtswap_max_swaps 1
}
trace add variable ::vtswap_setup_margin write force_margin
trace add variable ::vtswap_max_swaps write force_max_swaps

# Another drive strength of the same function in the SLVT flavour
proc other_drive {master} {
  if {![regexp {^(.*)x(p?[0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> function drive]} {
    error "self-test: cannot read the drive strength of $master"
  }
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_SL] {
    set name [get_name $cell]
    if {[regexp "^${function}x(p?\[0-9\]+)_ASAP7_75t_SL\$" $name -> other] && $other ne $drive} {
      return $name
    }
  }
  error "self-test: no other drive strength of $master"
}

switch $fault {
  flavour {
    rename replace_cell zce_replace_cell
    proc replace_cell {inst master} {
      set old [get_property [get_cells $inst] ref_name]
      set wrong [other_drive $old]
      puts "self-test: swapping $inst to $wrong instead of $master"
      zce_replace_cell $inst $wrong
    }
  }
  instance {
    rename replace_cell zce_replace_cell
    proc replace_cell {inst master} {
      zce_replace_cell $inst $master
      foreach victim [[ord::get_db_block] getInsts] {
        if {[llength [$victim getITerms]] == 0 || [string match TAP* [[$victim getMaster] getName]]} {
          puts "self-test: deleting [$victim getName] ([[$victim getMaster] getName])"
          odb::dbInst_destroy $victim
          return
        }
      }
      error "self-test: no physical-only instance to delete"
    }
  }
  wire {
    rename read_db zce_read_db
    proc read_db {args} {
      zce_read_db {*}$args
      foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getWire] ne "NULL"} {
          puts "self-test: taking the wires off [$net getName]"
          odb::dbWire_destroy [$net getWire]
          return
        }
      }
      error "self-test: no routed net to take the wires off"
    }
  }
}

source [file join [file dirname [info script]] .. flow vtswap.tcl]
