# registers on port paths
# Clock, reset, scan enable and test ports start no port path here, because their registers are
# timed against rules of their own. Clock gates are no registers.

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && [$inst findITerm CLK] != "NULL" && ![string match ICG* [$master getName]] }]
}

# registers reached from the input ports and reaching the output ports through logic alone
proc port_registers { block } {
  set skip_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip_ports [get_full_name $source]
    }
  }
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if { [regexp {rst|^scan_en$|^test_mode$} $name] } {
      lappend skip_ports $name
    }
  }

  set registers {}
  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "INPUT" && [lsearch -exact $skip_ports [$bterm getName]] < 0 && [$bterm getNet] != "NULL" } {
      lappend pending [$bterm getNet]
    }
  }
  while { $pending != {} } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        dict set registers [$inst getName] $inst
      } elseif { ![[$inst getMaster] isBlock] && [$inst findITerm CLK] == "NULL" } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  set seen {}
  set pending {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL" } {
      lappend pending [$bterm getNet]
    }
  }
  while { $pending != {} } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [is_register $inst] } {
      dict set registers [$inst getName] $inst
    } elseif { ![[$inst getMaster] isBlock] && [$inst findITerm CLK] == "NULL" } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $registers
}

# {clock {register seconds}} at one corner, or at the only one
proc port_register_arrivals { registers { corner "" } } {
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if { [dict exists $registers $name] } {
        set key [expr { $corner == "" ? [lindex [dict keys $corners] 0] : $corner }]
        dict set arrivals $clock $name [dict get $corners $key]
      }
    }
  }
  return $arrivals
}
