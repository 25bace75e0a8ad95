source flow/pnr_setup.tcl

# routed ECO, seventh round: threshold flavours of data cells, no wire moved
# The kit's LVT, RVT and SLVT flavours of a cell share one outline and pin layout, so a swap
# between them needs no new placement and no new wire, and the extracted wires of the round before
# stay valid: the timing that this round reads after each swap is the routed layout's. On the sixth
# round's extraction (flow/eco_close.tcl):
#   - setup: each endpoint that misses setup at SS by less than swap_setup_target ps, worst first,
#     has the cells on its worst path taken to a faster flavour (LVT to RVT or SLVT, RVT to SLVT),
#     one cell at a time from the endpoint back, until it meets the target; a swap that takes the
#     worst hold slack through the cell below zero, or below what it was, is undone;
#   - hold: each endpoint short of hold at FF or SS has the cells on its worst hold path taken to a
#     slower flavour (SLVT to RVT or LVT, RVT to LVT) where the setup slack through the cell
#     stays above swap_setup_margin ps, one cell at a time from the endpoint back;
#   - clock cells, registers, macros and partitions are not touched.
# Each pass reports the slacks; the round stops when a pass changes nothing.

foreach {name value} {swap_source 5_8_close.odb swap_parasitics 5_8_close_after swap_output 5_9_swap.odb
                      swap_passes 4 swap_setup_target 2.0 swap_hold_target 2.0 swap_setup_margin 8.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
source flow/eco_common.tcl

read_db $build_dir/$swap_source
set block [ord::get_db_block]
eco_read_timing $swap_parasitics
eco_report swap_before

proc swap_split { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] } {
    return [list $stem $flavour]
  }
  return {}
}

# the cells on the clock network, which keep their flavours
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
}

proc swap_candidate { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst findITerm CLK] != "NULL" || [dict exists $::clock_cells [$inst getName]] } {
    return {}
  }
  return [swap_split [$master getName]]
}

proc swap_to { inst master_name } {
  set master [[ord::get_db] findMaster $master_name]
  # a flavour that the timing libraries lack is not taken
  if { $master == "NULL" || [llength [get_lib_cells -quiet */$master_name]] == 0 } {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# the worst slack through a cell's output pin: max (setup) or min (hold)
proc swap_slack { inst kind } {
  set output [$inst getFirstOutput]
  if { $output == "NULL" } {
    return 1e9
  }
  set pin [sta::find_pin [$inst getName]/[[$output getMTerm] getName]]
  return [get_property $pin slack_$kind]
}

# the instances of a path's output pins, endpoint first
proc swap_path_insts { path } {
  set insts {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] == 1 || [get_property $pin direction] ne "output" } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst ne "NULL" } {
      lappend insts $inst
    }
  }
  return $insts
}

set faster {L {R SL} R {SL} SL {}}
set slower {SL {R L} R {L} L {}}

proc swap_setup_pass { } {
  set changed 0
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $::swap_setup_target]
  foreach entry [lsort -real -index 1 [lmap path $paths { list [get_full_name [get_property $path endpoint]] [get_property $path slack] }]] {
    set end [lindex $entry 0]
    set path [find_timing_paths -path_delay max -scenes slow -to [get_pins $end] -endpoint_path_count 1]
    if { $path == {} } {
      continue
    }
    foreach inst [swap_path_insts $path] {
      set path [find_timing_paths -path_delay max -scenes slow -to [get_pins $end] -endpoint_path_count 1]
      if { [get_property $path slack] >= $::swap_setup_target } {
        break
      }
      lassign [swap_candidate $inst] stem flavour
      if { $stem eq "" } {
        continue
      }
      set before_name [[$inst getMaster] getName]
      set hold_before [swap_slack $inst min]
      set setup_before [swap_slack $inst max]
      foreach choice [dict get $::faster $flavour] {
        if { ![swap_to $inst ${stem}$choice] } {
          continue
        }
        set hold_after [swap_slack $inst min]
        if { [swap_slack $inst max] > $setup_before && ($hold_after >= 0.0 || $hold_after >= $hold_before) } {
          incr changed
          break
        }
        swap_to $inst $before_name
      }
    }
  }
  return $changed
}

proc swap_hold_pass { } {
  set changed 0
  set worst {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::swap_hold_target] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $worst $end] || [lindex [dict get $worst $end] 0] > $slack } {
        dict set worst $end [list $slack $corner]
      }
    }
  }
  foreach entry [lsort -real -index 1 [lmap {end value} $worst { list $end [lindex $value 0] [lindex $value 1] }]] {
    lassign $entry end - corner
    set path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $end] -endpoint_path_count 1]
    if { $path == {} } {
      continue
    }
    foreach inst [swap_path_insts $path] {
      set path [find_timing_paths -path_delay min -scenes $corner -to [get_pins $end] -endpoint_path_count 1]
      if { [get_property $path slack] >= $::swap_hold_target } {
        break
      }
      lassign [swap_candidate $inst] stem flavour
      if { $stem eq "" } {
        continue
      }
      set before_name [[$inst getMaster] getName]
      set hold_before [swap_slack $inst min]
      foreach choice [dict get $::slower $flavour] {
        if { ![swap_to $inst ${stem}$choice] } {
          continue
        }
        if { [swap_slack $inst max] >= $::swap_setup_margin && [swap_slack $inst min] > $hold_before } {
          incr changed
          break
        }
        swap_to $inst $before_name
      }
    }
  }
  return $changed
}

for { set pass 1 } { $pass <= $swap_passes } { incr pass } {
  set setup_changed [swap_setup_pass]
  set hold_changed [swap_hold_pass]
  puts "swap pass $pass: $setup_changed cells faster for setup, $hold_changed cells slower for hold"
  eco_report swap_pass$pass
  if { $setup_changed + $hold_changed == 0 } {
    break
  }
}
set counts {}
foreach inst [$block getInsts] {
  lassign [swap_split [[$inst getMaster] getName]] stem flavour
  if { $stem ne "" } {
    dict incr counts $flavour
  }
}
puts "swap: cells by flavour [lsort -stride 2 -index 0 $counts]"
write_stage_db $swap_output
