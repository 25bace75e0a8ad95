source flow/pnr_setup.tcl

# routed ECO, eighth round: capture flops' flavours, hold padding, long nets on the upper layers,
# and the router's own incremental route
# The rounds from the fourth on routed their changed nets in a scratch layout where every other
# net was special wiring, and the router does not hold a new wire to the corner-spacing and
# end-of-line rules against special wiring (design review E22); the sixth round's seam passes left
# five such violations that sign-off's routing check reports (runs/top_close_round.rst). This round
# lets the router route the changed nets among the other nets as normal nets, on the database
# itself: the nets whose wires it clears are routed again, and every marker of its own check,
# seams included, is repaired by its search and repair, which may move neighbouring wires.
# On the seventh round's layout and extraction (flow/eco_swap.tcl), the edit step:
#   1. chooses the flavour of each register short of hold or setup at its data pin: on the host
#      input registers the SLVT flop has both less setup and less hold time than the LVT one at the
#      corners that bind (a scratch measurement: setup at SS +4.5 ps and hold at FF +2.0 ps at
#      g_port_regs[5].u_host_rsp.out_data[33]), so each register takes the flavour with the best
#      of its data pin's setup and hold slack and its output's slacks less a margin;
#   2. pads the endpoints still short of hold within their setup room (flow/eco_hold.tcl);
#   3. strengthens the small drivers of nets with a load over mend_slew_share of its slew limit
#      at SS, and lists those nets as long nets;
#   4. legalizes the new and changed cells around the locked others.
# The route step clears the wires of the changed nets and the long nets, routes the long nets
# globally on M4 to the top routing layer (their M2 and M3 detours in the west strip set their
# slew: place7881's input had 502 ps over 250 um, mostly M2 and M3), the rest on every routing
# layer, and runs the detailed router on the whole layout for mend_route_iterations iterations.
# On the seventh round's layout the router's first pass over the whole layout finds some 630
# markers, and its first repair iteration left 217 metal-spacing markers on M1 and 305 on M2
# unchanged (a scratch run with seven seam nets cleared): markers that its repair does not reduce,
# on a layout whose sign-off routing check found 5 violations. Each iteration then passes over the
# whole layout (15 minutes at 8 threads), so the round stops after six, the count after which the
# full route of the first ECO had no marker left, and leaves the judgement to sign-off's routing
# and drc checks.
# MEND_STEP = edit, route, report (extraction), timing.

foreach {name value} {mend_source 5_9_swap.odb mend_parasitics 5_8_close_after mend_output 5_10_mend.odb
                      mend_flop_target 1.0 mend_flop_q_margin 10.0 mend_slew_share 0.8
                      mend_long_bottom M4 mend_route_iterations 6
                      vt_setup_margin 8.0 vt_hold_margin 3.0 vt_max_chain 6} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set mend_dir $build_dir/mend
set vt_hold_cells {
  {HB1xp67_ASAP7_75t_SL 15.7 18.4 9.1}
  {HB2xp67_ASAP7_75t_SL 23.6 30.2 14.0}
  {HB3xp67_ASAP7_75t_SL 32.4 44.0 19.5}
  {HB4xp67_ASAP7_75t_SL 42.4 59.4 25.7}
}
set hold_label "routed mend"
source flow/eco_common.tcl
source flow/kept_route.tcl

set mend_step edit
if { [info exists ::env(MEND_STEP)] } {
  set mend_step $::env(MEND_STEP)
}

proc mend_read_list { path } {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  if { $text eq "" } {
    return {}
  }
  return [split $text "\n"]
}

proc mend_write_list { path names } {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}

# a guide file as {net {lines}}, in the order written
proc mend_read_guides { path } {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set guides {}
  set net ""
  set body {}
  foreach line $lines {
    set line [string trim $line]
    if { $line eq "" } {
      continue
    }
    if { $net eq "" } {
      set net $line
      set body {}
    } elseif { $line eq "(" } {
      continue
    } elseif { $line eq ")" } {
      lappend guides $net $body
      set net ""
    } else {
      if { [llength $line] != 5 } {
        utl::error FLW 671 "routed mend: unreadable guide line '$line' in $path"
      }
      lappend body $line
    }
  }
  if { $net ne "" } {
    utl::error FLW 672 "routed mend: guide of $net in $path has no end"
  }
  return $guides
}

switch $mend_step {
  route {
    read_db $mend_dir/edit.odb
    set block [ord::get_db_block]
    set changed [mend_read_list $mend_dir/changed.txt]
    set long [mend_read_list $mend_dir/long.txt]
    # nets on whose pins an earlier attempt's router found no access point lose their wires too
    set access {}
    if { [file exists $mend_dir/access.txt] } {
      set access [lsort -unique [mend_read_list $mend_dir/access.txt]]
    }
    foreach name $access {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 680 "routed mend: net $name of access.txt is not in the edited layout"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      if { [lsearch -exact $changed $name] < 0 && [lsearch -exact $long $name] < 0 } {
        lappend changed $name
      }
    }
    if { [llength $access] > 0 } {
      puts "routed mend: [llength $access] nets of earlier attempts' pins without access point routed again"
    }
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # the long nets first, alone, on the upper layers
    foreach name $long {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 673 "routed mend: long net $name is not in the edited layout"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set long_guides {}
    if { [llength $long] > 0 } {
      set_routing_layers -signal $mend_long_bottom-$top_routing_layer
      global_route -congestion_iterations 50 -verbose
      write_guides $mend_dir/long.guide
      # the first route also routes the changed nets, whose wires the edit step cleared; only the
      # long nets' guides are taken from it
      set first {}
      foreach {name body} [mend_read_guides $mend_dir/long.guide] {
        dict set first $name $body
      }
      foreach name $long {
        if { ![dict exists $first $name] } {
          utl::error FLW 674 "routed mend: the first global route gave long net $name no guide"
        }
        lappend long_guides $name [dict get $first $name]
      }
    }
    # then every net without wires, the long ones again, on all routing layers; the long nets
    # keep their guides of the first route
    foreach name $changed {
      set net [$block findNet $name]
      if { $net == "NULL" || [$net getWire] != "NULL" } {
        utl::error FLW 677 "routed mend: changed net $name is missing or still has wires"
      }
    }
    set_routing_layers -signal M2-$top_routing_layer
    global_route -congestion_iterations 50 -verbose
    write_guides $mend_dir/all.guide
    set guides [mend_read_guides $mend_dir/all.guide]
    set long_names {}
    foreach {name body} $long_guides {
      dict set long_names $name $body
    }
    set file [open $mend_dir/merged.guide w]
    set merged 0
    foreach {name body} $guides {
      if { [dict exists $long_names $name] } {
        set body [dict get $long_names $name]
        incr merged
      }
      puts $file $name
      puts $file "("
      foreach line $body {
        puts $file $line
      }
      puts $file ")"
    }
    close $file
    if { $merged != [llength $long] } {
      utl::error FLW 675 "routed mend: $merged of [llength $long] long nets found in the second global route"
    }
    puts "routed mend: [expr { [llength $guides] / 2 }] nets routed globally, $merged of them on $mend_long_bottom and above"
    read_guides $mend_dir/merged.guide
    set_routing_layers -signal M2-$top_routing_layer
    file delete $mend_dir/drc.rpt
    # The router can stop with DRT-1231 on a pin that has no access point, on a net that it did not
    # route but that its repair tries to route again. Each such net is written to access.txt, and
    # the next attempt (flow/mend_route.sh) clears its wires before the global route, so that it
    # is routed with the others.
    utl::teeFileBegin $mend_dir/detailed_route.log
    set failed [catch { detailed_route -output_drc $mend_dir/drc.rpt -droute_end_iter $mend_route_iterations \
                          -drc_report_iter_step 1 -verbose 1 } message]
    utl::teeFileEnd
    if { $failed } {
      set file [open $mend_dir/detailed_route.log]
      set text [read $file]
      close $file
      set nets {}
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
        if { $inst == "NULL" } {
          utl::error FLW 678 "routed mend: no instance for pin $pin in the router's message"
        }
        set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
          utl::error FLW 679 "routed mend: pin $pin of the router's message is on no net"
        }
        dict set nets [[$iterm getNet] getName] 1
      }
      if { [dict size $nets] == 0 } {
        error $message
      }
      set file [open $mend_dir/access.txt a]
      foreach name [dict keys $nets] {
        puts $file $name
      }
      close $file
      puts "routed mend: the router found no access point on a pin of [dict size $nets] nets ([dict keys $nets]); they are routed again in the next attempt"
      exit 3
    }
    set markers 0
    if { [file exists $mend_dir/drc.rpt] } {
      set report [open $mend_dir/drc.rpt]
      set markers [regexp -all -line {^\s*violation type:} [read $report]]
      close $report
    }
    puts "routed mend: $markers markers after the detailed route"
    write_stage_db $mend_output
    exit
  }
  report {
    read_db $build_dir/$mend_output
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_10_mend_after.spef
    exit
  }
  timing {
    read_db $build_dir/$mend_output
    set block [ord::get_db_block]
    eco_read_timing 5_10_mend_after
    eco_report mend_after
    set worst 0.0
    foreach inst [$block getInsts] {
      set clk [$inst findITerm CLK]
      if { $clk == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set worst [expr { max($worst, [get_property [sta::find_pin [$inst getName]/CLK] slew_max]) }]
    }
    puts [format "routed mend: register clock pins' slew at SS up to %.1f ps" $worst]
    exit
  }
  edit {
  }
  default {
    utl::error FLW 670 "routed mend: unknown step $mend_step"
  }
}

file mkdir $mend_dir
read_db $build_dir/$mend_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the earlier rounds' pads are named from 0 to 500000
set eco_hold_index 600000
eco_read_timing $mend_parasitics
eco_report mend_before

remove_fillers

# 1. register flavours
# Each register whose data pin is within mend_flop_target ps of a setup or hold miss at either
# corner takes the flavour with the best of that pin's setup and hold slack, where its output's
# setup and hold slack stay at mend_flop_q_margin ps or more (or no worse than they were). A
# flavour keeps the cell's outline and pins, so no wire changes.
proc mend_pin_slack { inst pin_name } {
  set pin [sta::find_pin [$inst getName]/$pin_name]
  return [expr { min([get_property $pin slack_max], [get_property $pin slack_min]) }]
}

proc mend_flop_outputs { inst } {
  set worst 1e9
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [[$inst findITerm [$mterm getName]] getNet] == "NULL" } {
      continue
    }
    set worst [expr { min($worst, [mend_pin_slack $inst [$mterm getName]]) }]
  }
  return $worst
}

proc mend_flop_flavours { } {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst findITerm CLK] == "NULL" || [$inst findITerm D] == "NULL"
         || ![regexp {^(SDF[A-Za-z0-9]+_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] } {
      continue
    }
    if { [mend_pin_slack $inst D] < $::mend_flop_target } {
      lappend candidates [list $inst $stem $flavour]
    }
  }
  set changed 0
  set by_flavour {}
  foreach candidate $candidates {
    lassign $candidate inst stem flavour
    set best_name [[$inst getMaster] getName]
    set best [mend_pin_slack $inst D]
    set floor [expr { min($::mend_flop_q_margin, [mend_flop_outputs $inst]) }]
    foreach choice {L R SL} {
      if { $choice eq $flavour } {
        continue
      }
      set master [[ord::get_db] findMaster ${stem}$choice]
      if { $master == "NULL" || [llength [get_lib_cells -quiet */${stem}$choice]] == 0 } {
        continue
      }
      $inst swapMaster $master
      set score [mend_pin_slack $inst D]
      if { $score > $best + 0.5 && [mend_flop_outputs $inst] >= $floor } {
        set best $score
        set best_name ${stem}$choice
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_name]
    if { $best_name ne "${stem}$flavour" } {
      incr changed
      dict incr by_flavour "$flavour>[regsub {^.*_} $best_name {}]"
    }
  }
  puts "routed mend: [llength $candidates] registers within $::mend_flop_target ps of a miss at the data pin, $changed took another flavour ([lsort -stride 2 -index 0 $by_flavour])"
  return $changed
}
mend_flop_flavours
eco_report mend_flops
# from here on, the cells and nets as they are are the reference for what changed
set signatures [kept_signatures]
set places_before [eco_cell_places]

# 2. hold padding within the setup room
unset_dont_use [get_lib_cells [lmap cell $vt_hold_cells { lindex $cell 0 }]]
source flow/eco_hold.tcl
for { set round 1 } { $round <= 3 } { incr round } {
  if { [vt_pad_endpoints] == 0 } {
    break
  }
}
eco_report mend_padded

# 3. long nets: each net with a load over mend_slew_share of its slew limit at SS (the cells'
# 320 ps, the partition views' 150 ps)
proc mend_long_nets { } {
  set block [ord::get_db_block]
  set long {}
  set strengthened 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set driver {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        lappend driver $inst
        continue
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      set limit [expr { [[$inst getMaster] isBlock] ? 150.0 : 320.0 }]
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin eq "NULL" || $pin eq "" } {
        continue
      }
      set worst [expr { max($worst, [get_property $pin slew_max] / $limit) }]
    }
    if { $worst <= $::mend_slew_share || [llength $driver] != 1 } {
      continue
    }
    lappend long [$net getName]
    set inst [lindex $driver 0]
    set note ""
    if { [regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> - flavour] } {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
      if { $master != "NULL" } {
        $inst swapMaster $master
        incr strengthened
        set note ", driver [$inst getName] to [$master getName]"
      }
    }
    puts [format "routed mend: long net %s (a load at %.0f%% of its slew limit)%s" [$net getName] \
      [expr { $worst * 100.0 }] $note]
  }
  puts "routed mend: [llength $long] long nets, $strengthened drivers strengthened"
  return $long
}
set long [mend_long_nets]
eco_report mend_long

# 4. placement of the new and changed cells
lassign [eco_legalize $places_before] added kinds locked
puts "routed mend: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_10_mend_placement.rpt

set filler_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $filler_masters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 676 "$unconnected supply pins unconnected after the mend round"
}

# the nets whose pins changed or moved lose their wires; the long nets are cleared by the route step
set changed [kept_changed_nets $signatures]
mend_write_list $mend_dir/changed.txt $changed
mend_write_list $mend_dir/long.txt $long
puts "routed mend: [llength $changed] changed nets and [llength $long] long nets to route"
write_db $mend_dir/edit.odb
