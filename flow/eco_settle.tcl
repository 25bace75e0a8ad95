source flow/pnr_setup.tcl

# routed ECO, twelfth round: the endpoints that the top's sign-off found short, by threshold
# flavours alone, no wire moved
# The flow times the top with two corners in one session and counts the port budgets from a
# reference register (constraints/rbe_top.sdc); sign-off counts them from the mean clock arrival as
# a number at each corner (constraints/rbe_top_signoff.sdc), and its extraction is its own. The two
# views differ by a few ps on the paths at the edge, so a layout that the flow's rounds leave at a
# few ps can miss at sign-off: on outputs the flow reads setup about 45 ps looser (design review
# E37). flow/rbe_top/settle_endpoints.tcl lists each endpoint that sign-off or flat timing found
# short on a rebuild, with the check and its slack; flow/settle_view.tcl adds each endpoint under
# its margin in sign-off's view of this extraction, so that a rebuild whose layout differs is
# mended where it is short. For each one, on the eleventh round's extraction:
#   - the endpoint's slack in this session is read, and the round asks for that slack plus the
#     sign-off miss plus settle_margin ps;
#   - the cells of the endpoint's worst path are taken, from the endpoint back, to the next flavour
#     in the needed direction (setup: RVT to LVT to SLVT; hold: SLVT to LVT to RVT), registers
#     included; clock cells, macros and partitions are not touched;
#   - each swap is timed from scratch (the timer's incremental update after a swap is not trusted,
#     design review E32) and kept only if the endpoint gains and the cell's other check stays at
#     settle_other_margin ps or more, or no worse than it was; a register's data pin must also stay
#     at or above its slack before the swap, or the margin;
#   - the round stops on an endpoint when it reaches what was asked or its path has no cell left.
# The kit's LVT, RVT and SLVT flavours of a cell share one outline and pin layout, so no cell moves
# and the eleventh round's wires and extraction stay valid.

foreach {name value} {settle_source 5_13_repeat.odb settle_parasitics 5_13_repeat_after
                      settle_output 5_14_settle.odb settle_margin 4.0 settle_other_margin 8.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
source flow/eco_common.tcl
source flow/rbe_top/settle_endpoints.tcl

# The endpoints under the margin in sign-off's view (flow/settle_view.tcl: the sign-off SDC, one
# mode and one corner a session, on this extraction) join the listed ones, worst first, up to
# settle_view_limit of them; an endpoint in both keeps the lower slack. Every view file must be
# there: a missing one stops the round.
if { ![info exists settle_view_limit] } {
  set settle_view_limit 40
}
set listed {}
foreach entry $settle_endpoints {
  lassign $entry kind end slack
  dict set listed "$kind $end" $slack
}
set viewed {}
foreach mode $sdc_modes {
  foreach corner {slow fast} {
    set path $build_dir/settle/${mode}_$corner.txt
    if { ![file exists $path] } {
      error "settle: no sign-off view $path"
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if { [string trim $line] eq "" } {
        continue
      }
      if { [llength $line] != 3 || [lindex $line 0] ni {setup hold} || ![string is double [lindex $line 2]] } {
        error "settle: line of $path not read: $line"
      }
      lassign $line kind end slack
      set key "$kind $end"
      if { ![dict exists $viewed $key] || $slack < [dict get $viewed $key] } {
        dict set viewed $key $slack
      }
    }
    close $file
  }
}
set view_entries {}
dict for {key slack} $viewed {
  lassign $key kind end
  if { [dict exists $listed $key] } {
    continue
  }
  lappend view_entries [list $kind $end $slack]
}
set view_entries [lsort -real -index 2 $view_entries]
set left_out [expr { max(0, [llength $view_entries] - $settle_view_limit) }]
set view_entries [lrange $view_entries 0 [expr { $settle_view_limit - 1 }]]
set merged {}
foreach entry $settle_endpoints {
  lassign $entry kind end slack
  set key "$kind $end"
  if { [dict exists $viewed $key] && [dict get $viewed $key] < $slack } {
    set slack [dict get $viewed $key]
  }
  lappend merged [list $kind $end $slack]
}
set settle_endpoints [concat $merged $view_entries]
puts "settle: [dict size $listed] listed endpoints, [llength $view_entries] more from sign-off's view, $left_out under the margin left out"

read_db $build_dir/$settle_source
set block [ord::get_db_block]
eco_read_timing $settle_parasitics
eco_report settle_before

set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # a register's clock pin is on a clock net, and the register stays a candidate
      if { [$inst findITerm CLK] != "NULL" && [[$iterm getMTerm] getName] eq "CLK" } {
        continue
      }
      dict set clock_cells [$inst getName] 1
    }
  }
}

proc settle_split { master_name } {
  if { [regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] } {
    return [list $stem $flavour]
  }
  return {}
}

proc settle_candidate { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [dict exists $::clock_cells [$inst getName]] } {
    return {}
  }
  return [settle_split [$master getName]]
}

proc settle_to { inst master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" || [llength [get_lib_cells -quiet */$master_name]] == 0 } {
    return 0
  }
  $inst swapMaster $master
  sta::delays_invalid
  return 1
}

# the worst slack of one kind over a cell's connected output pins
proc settle_output_slack { inst kind } {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr { min($worst, [get_property $pin slack_$kind]) }]
  }
  return $worst
}

proc settle_data_slack { inst kind } {
  if { [$inst findITerm D] == "NULL" } {
    return 1e9
  }
  return [get_property [sta::find_pin [$inst getName]/D] slack_$kind]
}

proc settle_endpoint_pins { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
  }
  return $pins
}

proc settle_path { kind end } {
  set delay [expr { $kind eq "setup" ? "max" : "min" }]
  set scene [expr { $kind eq "setup" ? "slow" : "fast" }]
  return [find_timing_paths -path_delay $delay -scenes $scene -to [settle_endpoint_pins $end] -endpoint_path_count 1]
}

# the instances of a path's output pins, endpoint first
proc settle_path_insts { path } {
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

set next_flavours {setup {R {L SL} L {SL} SL {}} hold {SL {L R} L {R} R {}}}
set changed 0
set short 0
foreach entry $settle_endpoints {
  lassign $entry kind end signoff_slack
  if { [llength [settle_endpoint_pins $end]] == 0 } {
    error "settle: no pin or port $end"
  }
  set other [expr { $kind eq "setup" ? "min" : "max" }]
  set path [settle_path $kind $end]
  if { $path == {} } {
    # sign-off's view can time a path that the flow's mode does not; it is counted short
    puts "settle: $kind $end, sign-off $signoff_slack ps; no $kind path in this session, left as it is"
    incr short
    continue
  }
  set start [get_property $path slack]
  set goal [expr { $start + max(0.0, -$signoff_slack) + $settle_margin }]
  set swaps {}
  foreach inst [settle_path_insts $path] {
    if { [get_property [settle_path $kind $end] slack] >= $goal } {
      break
    }
    lassign [settle_candidate $inst] stem flavour
    if { $stem eq "" } {
      continue
    }
    foreach choice [dict get $next_flavours $kind $flavour] {
      set before_name [[$inst getMaster] getName]
      set end_before [get_property [settle_path $kind $end] slack]
      set other_before [settle_output_slack $inst $other]
      set data_before_max [settle_data_slack $inst max]
      set data_before_min [settle_data_slack $inst min]
      if { ![settle_to $inst ${stem}$choice] } {
        continue
      }
      set end_after [get_property [settle_path $kind $end] slack]
      set other_after [settle_output_slack $inst $other]
      set keep [expr { $end_after > $end_before
                       && ($other_after >= $settle_other_margin || $other_after >= $other_before)
                       && [settle_data_slack $inst max] >= min($data_before_max, $settle_other_margin)
                       && [settle_data_slack $inst min] >= min($data_before_min, $settle_other_margin) }]
      if { $keep } {
        lappend swaps "[$inst getName] $before_name>$choice"
        incr changed
        if { $end_after >= $goal } {
          break
        }
      } else {
        settle_to $inst $before_name
        break
      }
    }
  }
  set final [get_property [settle_path $kind $end] slack]
  if { $final < $goal } {
    incr short
  }
  puts [format "settle: %s %s, sign-off %.1f ps; here %.1f -> %.1f ps, asked %.1f ps; %s" $kind $end \
    $signoff_slack $start $final $goal [expr { [llength $swaps] ? [join $swaps {, }] : "no swap" }]]
}
puts "settle: $changed cells took another flavour, [llength $settle_endpoints] endpoints, $short short of what was asked"
eco_report settle_after
write_stage_db $settle_output
