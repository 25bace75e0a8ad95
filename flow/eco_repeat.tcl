source flow/pnr_setup.tcl

# routed ECO, eleventh round: the last slew misses
# On the tenth round's layout and extraction (flow/eco_short.tcl), sign-off's electrical check found
# three input pins over their slew limit at SS (runs/top_mend_round.rst): two partition inputs
# against the views' 150 ps, each at the end of 100 to 115 um of M5 from a driver 100 to 200 um
# away in a channel, and one cell input at 321.7 ps against the cells' 320 ps. A stronger driver
# does not mend the first two, because the wire's own resistance and capacitance set their slew: a
# scratch session that gave both drivers SLVT left 159.6 and 158.8 ps, and the eighth round had
# already given them BUFx12f and BUFx24. The same session took the third pin to 309.1 ps. This
# round:
#   1. finds, on the tenth round's extraction, every input pin over its slew limit at SS;
#   2. gives each partition input among them a repeater of its own (repeat_cell), placed in the
#      channel repeat_reach um outside the partition's edge at the pin, so that the pin's slew
#      comes from a few um of wire; the net from the driver to the repeater is a long net, routed
#      globally on repeat_long_bottom and above as in the eighth round;
#   3. gives the driver of each other pin over its limit the SLVT flavour, which keeps the cell's
#      outline and pins, so that no wire changes;
#   4. legalizes the repeaters around the locked others.
# Ahead of these, the clock nets (repeat_clock_mend): on the tenth round's extraction the tree
# builder's copies of two ring-clock gates in the west strip left two gates (ICGx1) each driving
# two registers 121 um apart (up to 328.9 ps of slew at SS on their clock pins, against the 320 ps
# of the cells and the sign-off's 60 ps at TT on register clock pins) and one gate's clock input
# at the end of 245 um of wire from its BUFx12 driver (338.9 ps). Neither a faster flavour nor a
# stronger gate mends them: a scratch session that gave the gate ICGx2 left 176 ps at its
# registers, and a BUFx24 driver left 328 ps at the end of the long wire. So, before step 2:
#   0a. every net that drives a register clock pin over repeat_register_clock_slew ps at SS, and
#       every clock net among the pins of step 1, is taken out of steps 2 and 3;
#   0b. such a net driven by a clock gate gets one clock buffer (repeat_clock_cell) beside the
#       gate's output, which drives all the gate's loads, so that the gate drives a few um of
#       wire and the buffer the long one;
#   0c. such a net driven by a buffer with one load gets clock repeaters evenly along the line from
#       the driver to the load, one for each repeat_clock_span um beyond the first; a clock net of
#       another kind stops the round (FLW-0734).
#   The new nets longer than repeat_clock_long um are routed globally on repeat_long_bottom and
#   above, as the long nets of step 2. The registers behind these nets are clocked earlier than
#   before (about 110 ps at SS in the scratch session on placement estimates); on the tenth
#   round's extraction their hold slack at FF was 59.8 ps or more on every path that they launch,
#   the gate's own delay there being 58 ps, and the ring clock's port-register window is 5% of its
#   10 ns period. The timing step reports the register clock pins still over the bound.
# The route step clears the wires of the split nets, routes the long ones globally on the upper
# layers and the rest on every routing layer, and runs the detailed router on the whole layout
# (repeat_iterations); a pin without access point (DRT-1231) names its net in repeat/access.txt
# and the step exits with 3, and flow/repeat_route.sh runs it again with that net cleared too.
# REPEAT_STEP = edit, route, report (extraction), timing.

foreach {name value} {repeat_source 5_12_short.odb repeat_parasitics 5_12_short_after repeat_output 5_13_repeat.odb
                      repeat_cell BUFx4f_ASAP7_75t_SL repeat_reach 4.0 repeat_long_bottom M4
                      repeat_iterations 4 repeat_clock_cell BUFx12f_ASAP7_75t_SL
                      repeat_register_clock_slew 60.0 repeat_clock_span 130.0 repeat_clock_long 40.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set repeat_dir $build_dir/repeat
source flow/eco_common.tcl

set repeat_step edit
if { [info exists ::env(REPEAT_STEP)] } {
  set repeat_step $::env(REPEAT_STEP)
}

proc repeat_read_list { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [expr { $text eq "" ? {} : [split $text "\n"] }]
}

proc repeat_write_list { path names } {
  set file [open $path w]
  puts $file [join $names "\n"]
  close $file
}

# a guide file as {net {lines}}, in the order written
proc repeat_read_guides { path } {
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
        utl::error FLW 721 "routed repeat: unreadable guide line '$line' in $path"
      }
      lappend body $line
    }
  }
  if { $net ne "" } {
    utl::error FLW 722 "routed repeat: guide of $net in $path has no end"
  }
  return $guides
}

# the register clock pins (not clock gates, not macros) over a slew at SS, as {pin slew net}
proc repeat_register_clock_pins { bound } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match ICG* [$master getName]] } {
      continue
    }
    set clk [$inst findITerm CLK]
    if { $clk == "NULL" || [$clk getNet] == "NULL" } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    if { $pin == "NULL" || $pin eq "" } {
      utl::error FLW 735 "routed repeat: the timer has no pin [$inst getName]/CLK"
    }
    set slew [get_property $pin slew_max]
    if { $slew > $bound } {
      lappend found [$inst getName]/CLK $slew [[$clk getNet] getName]
    }
  }
  return $found
}

# half the perimeter of the pins of a net, in um
proc repeat_net_span { net } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  return [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu }]
}

switch $repeat_step {
  route {
    read_db $repeat_dir/edit.odb
    set block [ord::get_db_block]
    set long [repeat_read_list $repeat_dir/long.txt]
    set nets [lsort -unique [concat [repeat_read_list $repeat_dir/nets.txt] [repeat_read_list $repeat_dir/access.txt]]]
    set cleared 0
    foreach name [lsort -unique [concat $nets $long]] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 723 "routed repeat: net $name is not in the edited layout"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "routed repeat: wires of $cleared nets cleared"
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # the long nets first, on the upper layers; only their guides are kept from this route
    set long_guides {}
    if { [llength $long] > 0 } {
      set_routing_layers -signal $repeat_long_bottom-$top_routing_layer
      global_route -congestion_iterations 50 -verbose
      write_guides $repeat_dir/long.guide
      set first {}
      foreach {name body} [repeat_read_guides $repeat_dir/long.guide] {
        dict set first $name $body
      }
      foreach name $long {
        if { ![dict exists $first $name] } {
          utl::error FLW 724 "routed repeat: the first global route gave long net $name no guide"
        }
        dict set long_guides $name [dict get $first $name]
      }
    }
    # then every net without wires on all routing layers, the long ones keeping their guides
    set_routing_layers -signal M2-$top_routing_layer
    global_route -congestion_iterations 50 -verbose
    write_guides $repeat_dir/all.guide
    set file [open $repeat_dir/merged.guide w]
    set merged 0
    set routed 0
    foreach {name body} [repeat_read_guides $repeat_dir/all.guide] {
      if { [dict exists $long_guides $name] } {
        set body [dict get $long_guides $name]
        incr merged
      }
      incr routed
      puts $file $name
      puts $file "("
      foreach line $body {
        puts $file $line
      }
      puts $file ")"
    }
    close $file
    if { $merged != [llength $long] } {
      utl::error FLW 725 "routed repeat: $merged of [llength $long] long nets found in the second global route"
    }
    puts "routed repeat: $routed nets routed globally, $merged of them on $repeat_long_bottom and above"
    read_guides $repeat_dir/merged.guide
    set_routing_layers -signal M2-$top_routing_layer
    file delete $repeat_dir/drc.rpt
    utl::teeFileBegin $repeat_dir/detailed_route.log
    set failed [catch { detailed_route -output_drc $repeat_dir/drc.rpt -droute_end_iter $repeat_iterations \
                          -drc_report_iter_step 1 -verbose 1 } message]
    utl::teeFileEnd
    if { $failed } {
      set file [open $repeat_dir/detailed_route.log]
      set text [read $file]
      close $file
      set found {}
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
        if { $inst == "NULL" } {
          utl::error FLW 726 "routed repeat: no instance for pin $pin in the router's message"
        }
        set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
          utl::error FLW 727 "routed repeat: pin $pin of the router's message is on no net"
        }
        dict set found [[$iterm getNet] getName] 1
      }
      if { [dict size $found] == 0 } {
        error $message
      }
      set file [open $repeat_dir/access.txt a]
      foreach name [dict keys $found] {
        puts $file $name
      }
      close $file
      puts "routed repeat: the router found no access point on a pin of [dict size $found] nets ([dict keys $found]); they are routed again in the next attempt"
      exit 3
    }
    set text ""
    if { [file exists $repeat_dir/drc.rpt] } {
      set file [open $repeat_dir/drc.rpt]
      set text [read $file]
      close $file
    }
    set markers [regexp -all -line {^\s*violation type:} $text]
    set shorts [regexp -all -line {^\s*violation type: Short} $text]
    puts "routed repeat: $markers markers after the detailed route, $shorts of them shorts"
    write_stage_db $repeat_output
    exit
  }
  report {
    read_db $build_dir/$repeat_output
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_13_repeat_after.spef
    exit
  }
  timing {
    read_db $build_dir/$repeat_output
    set block [ord::get_db_block]
    eco_read_timing 5_13_repeat_after
    eco_report repeat_after
    report_check_types -max_slew -violators > $repeat_dir/slew_after.rpt
    set still [repeat_register_clock_pins $repeat_register_clock_slew]
    puts [format "routed repeat: %d register clock pins over %.1f ps at SS after the round" \
      [expr { [llength $still] / 3 }] $repeat_register_clock_slew]
    foreach {name slew net} $still {
      puts [format "routed repeat: register clock pin %s at %.1f ps (net %s)" $name $slew $net]
    }
    foreach name [repeat_read_list $repeat_dir/clock_pins.txt] {
      set pin [sta::find_pin $name]
      puts [format "routed repeat: mended clock pin %s at %.1f ps of slew, arrival %.1f ps at SS" $name \
        [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
    }
    exit
  }
  edit {
  }
  default {
    utl::error FLW 720 "routed repeat: unknown step $repeat_step"
  }
}

file mkdir $repeat_dir
read_db $build_dir/$repeat_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_read_timing $repeat_parasitics

# 1. the input pins over their slew limit at SS, from the checker's own list
report_check_types -max_slew -violators > $repeat_dir/slew_before.rpt
set file [open $repeat_dir/slew_before.rpt]
set text [read $file]
close $file
set over {}
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack] } {
    lappend over $pin $limit $slew
  } elseif { [regexp {VIOLATED} $line] } {
    utl::error FLW 728 "routed repeat: unread line '$line' in $repeat_dir/slew_before.rpt"
  }
}
puts "routed repeat: [expr { [llength $over] / 3 }] input pins over their slew limit"

# 0a. the clock nets to mend: those behind register clock pins over the bound, and those of the
# pins over their limit that lie on a clock net
set clock_nets {}
set clock_pins {}
foreach {name slew net_name} [repeat_register_clock_pins $repeat_register_clock_slew] {
  dict lappend clock_nets $net_name $name
  lappend clock_pins $name
  puts [format "routed repeat: register clock pin %s at %.1f ps at SS (net %s)" $name $slew $net_name]
}
set rest {}
foreach {name limit slew} $over {
  set pin [get_pins $name]
  set load [sta::sta_to_db_inst [$pin instance]]
  set iterm [$load findITerm [string range $name [expr { [string last / $name] + 1 }] end]]
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
    utl::error FLW 733 "routed repeat: no pin for $name"
  }
  if { [[$iterm getNet] getSigType] eq "CLOCK" } {
    # the database's name, as the register pins above have it
    set db_name [$load getName]/[[$iterm getMTerm] getName]
    if { $db_name ni $clock_pins } {
      dict lappend clock_nets [[$iterm getNet] getName] $db_name
      lappend clock_pins $db_name
    }
  } else {
    lappend rest $name $limit $slew
  }
}
set over $rest
puts "routed repeat: [dict size $clock_nets] clock nets to mend"

remove_fillers
set places_before [eco_cell_places]
set split {}
set long {}
set swapped 0
set repeated 0
set clock_added 0
dict for {net_name pins} $clock_nets {
  set net [$block findNet $net_name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $driver] != 1 || [llength [$net getBTerms]] > 0 } {
    utl::error FLW 734 "routed repeat: clock net $net_name has [llength $driver] driving cells and [llength [$net getBTerms]] ports; no mend for it"
  }
  set driver_inst [[lindex $driver 0] getInst]
  set driver_master [[$driver_inst getMaster] getName]
  lassign [[lindex $driver 0] getAvgXY] found dx dy
  set new_nets {}
  if { [string match ICG* $driver_master] } {
    # 0b. one clock buffer beside the gate's output
    set load_pins [lmap iterm $loads { sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeat_clock_cell -load_pins $load_pins \
      -location [list [expr { double($dx) / $dbu }] [expr { double($dy) / $dbu }]] \
      -buffer_name eco_repeat_clock_${clock_added}_ -net_name eco_repeat_clock_net_${clock_added}_]]
    lappend new_nets [[[$buffer findITerm Y] getNet] getName]
    puts [format "routed repeat: clock net %s (pins %s) driven by gate %s (%s): %s beside its output drives its %d loads" \
      $net_name [join $pins " "] [$driver_inst getName] $driver_master [$buffer getName] [llength $loads]]
    incr clock_added
  } elseif { [llength $loads] == 1 && [regexp {^BUF} $driver_master] } {
    # 0c. clock repeaters along the line from the driver to its one load
    set load [lindex $loads 0]
    lassign [$load getAvgXY] found lx ly
    set length [expr { double(abs($lx - $dx) + abs($ly - $dy)) / $dbu }]
    set count [expr { max(1, int(ceil($length / $repeat_clock_span)) - 1) }]
    set target [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
    for { set k $count } { $k >= 1 } { incr k -1 } {
      set t [expr { double($k) / ($count + 1) }]
      set px [expr { ($dx + $t * ($lx - $dx)) / double($dbu) }]
      set py [expr { ($dy + $t * ($ly - $dy)) / double($dbu) }]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeat_clock_cell -load_pins $target \
        -location [list $px $py] -buffer_name eco_repeat_clock_${clock_added}_ -net_name eco_repeat_clock_net_${clock_added}_]]
      lappend new_nets [[[$buffer findITerm Y] getNet] getName]
      puts [format "routed repeat: clock net %s (pins %s, %.1f um from %s, %s): repeater %s of %d at (%.2f, %.2f)" \
        $net_name [join $pins " "] $length [$driver_inst getName] $driver_master [$buffer getName] $count $px $py]
      set target [sta::find_pin [$buffer getName]/A]
      incr clock_added
    }
  } else {
    utl::error FLW 734 "routed repeat: clock net $net_name is driven by $driver_master with [llength $loads] loads; no mend for it"
  }
  foreach name [concat [list $net_name] $new_nets] {
    lappend split $name
    set span [repeat_net_span [$block findNet $name]]
    if { $span > $repeat_clock_long } {
      lappend long $name
    }
    puts [format "routed repeat: clock net %s spans %.1f um%s" $name $span \
      [expr { $span > $repeat_clock_long ? ", routed on $repeat_long_bottom and above" : "" }]]
  }
}
puts "routed repeat: $clock_added clock buffers and repeaters"
foreach {name limit slew} $over {
  set pin [get_pins $name]
  # the instance through OpenSTA itself, since a name split at / misses escaped brackets
  set load [sta::sta_to_db_inst [$pin instance]]
  set iterm [$load findITerm [string range $name [expr { [string last / $name] + 1 }] end]]
  if { $iterm == "NULL" } {
    utl::error FLW 733 "routed repeat: no pin for $name"
  }
  set net [$iterm getNet]
  set driver {}
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver $other
    }
  }
  if { $driver == {} } {
    utl::error FLW 729 "routed repeat: net [$net getName] of $name has no driving cell"
  }
  if { [[$load getMaster] isBlock] } {
    # 2. a repeater outside the partition's edge at the pin
    set box [$iterm getBBox]
    set outline [$load getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set reach [expr { round($repeat_reach * $dbu) }]
    set sides [list [expr { $x - [$outline xMin] }] [list [expr { [$outline xMin] - $reach }] $y] \
                    [expr { [$outline xMax] - $x }] [list [expr { [$outline xMax] + $reach }] $y] \
                    [expr { $y - [$outline yMin] }] [list $x [expr { [$outline yMin] - $reach }]] \
                    [expr { [$outline yMax] - $y }] [list $x [expr { [$outline yMax] + $reach }]]]
    set best {}
    foreach {distance place} $sides {
      if { $best == {} || $distance < [lindex $best 0] } {
        set best [list $distance $place]
      }
    }
    lassign [lindex $best 1] px py
    set old [$net getName]
    set index [expr { 800000 + $repeated }]
    set new [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeat_cell -load_pins $pin \
      -location [list [expr { double($px) / $dbu }] [expr { double($py) / $dbu }]] \
      -buffer_name eco_repeat_$index -net_name eco_repeat_net_$index]]
    lappend split $old [[[$new findITerm Y] getNet] getName]
    lappend long $old
    incr repeated
    puts [format "routed repeat: %s (%.1f ps against %.1f) gets %s at (%.2f, %.2f), driven from %s" \
      $name $slew $limit [$new getName] [expr { double($px) / $dbu }] [expr { double($py) / $dbu }] \
      [[$driver getInst] getName]]
  } else {
    # 3. the driver's flavour
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} slvt] } {
      utl::error FLW 730 "routed repeat: driver [$inst getName] of $name is $master, with no faster flavour"
    }
    $inst swapMaster [[ord::get_db] findMaster $slvt]
    incr swapped
    puts [format "routed repeat: %s (%.1f ps against %.1f): driver %s from %s to %s" $name $slew $limit \
      [$inst getName] $master $slvt]
  }
}
puts "routed repeat: $repeated repeaters, $swapped drivers to SLVT"
lassign [eco_legalize $places_before] added kinds locked
puts "routed repeat: $added cells added ($kinds), $locked cells kept in place"
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] ne [$inst getLocation] } {
    incr moved
  }
}
if { $moved > 0 } {
  utl::error FLW 731 "routed repeat: $moved cells that were kept moved in legalization"
}
foreach inst [$block getInsts] {
  if { [string match eco_repeat_* [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts [format "routed repeat: %s placed at (%.2f, %.2f)" [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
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
if { [open_supply_pins $block] > 0 } {
  utl::error FLW 732 "supply pins unconnected after the repeat round"
}
repeat_write_list $repeat_dir/clock_pins.txt $clock_pins
repeat_write_list $repeat_dir/nets.txt $split
repeat_write_list $repeat_dir/long.txt $long
write_db $repeat_dir/edit.odb
