source flow/pnr_setup.tcl

# routed ECO, tenth round: the eighth round's shorts and outline markers routed again
# The eighth round's router (flow/eco_mend.tcl) ended with two shorts on M2, each at the output of
# a long net's driver that the round had taken from BUFx3 to BUFx12f in a channel between
# partitions (place8553, place8632; runs/top_mend_round.rst), and sign-off's lvs check found both.
# On the ninth round's layout this round:
#   1. reads the eighth round's router report; each short names two nets, and each of those nets
#      whose driver is a BUFx12f and that the eighth round listed as a long net gets its driver
#      back at short_driver_cell of its flavour, the cell that both had;
#   2. legalizes around the locked others;
#   3. clears the wires of every net that a short or a marker against a partition's outline names,
#      and of the input nets of the changed drivers, routes them globally and runs the detailed
#      router on the whole layout (short_iterations); a pin without access point (DRT-1231) names
#      its net in short/access.txt and the step exits with 3, and flow/short_route.sh runs it again
#      with that net cleared too.
# SHORT_STEP = edit, route, report (extraction), timing.

foreach {name value} {short_source 5_11_tune.odb short_output 5_12_short.odb short_driver_cell BUFx3
                      short_iterations 4} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set short_dir $build_dir/short
set mend_report $build_dir/mend/drc.rpt
set mend_long $build_dir/mend/long.txt
source flow/eco_common.tcl

set short_step edit
if { [info exists ::env(SHORT_STEP)] } {
  set short_step $::env(SHORT_STEP)
}

proc short_read_list { path } {
  if { ![file exists $path] } {
    return {}
  }
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [expr { $text eq "" ? {} : [split $text "\n"] }]
}

switch $short_step {
  route {
    read_db $short_dir/edit.odb
    set block [ord::get_db_block]
    set nets [concat [short_read_list $short_dir/nets.txt] [short_read_list $short_dir/access.txt]]
    set cleared 0
    foreach name [lsort -unique $nets] {
      set net [$block findNet $name]
      if { $net == "NULL" } {
        utl::error FLW 691 "routed short: net $name is not in the edited layout"
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "routed short: wires of $cleared nets cleared"
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    set_routing_layers -signal M2-$top_routing_layer
    global_route -congestion_iterations 50 -verbose
    file delete $short_dir/drc.rpt
    utl::teeFileBegin $short_dir/detailed_route.log
    set failed [catch { detailed_route -output_drc $short_dir/drc.rpt -droute_end_iter $short_iterations \
                          -verbose 1 } message]
    utl::teeFileEnd
    if { $failed } {
      set file [open $short_dir/detailed_route.log]
      set text [read $file]
      close $file
      set found {}
      foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
        if { $inst == "NULL" } {
          utl::error FLW 692 "routed short: no instance for pin $pin in the router's message"
        }
        set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
        if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
          utl::error FLW 693 "routed short: pin $pin of the router's message is on no net"
        }
        dict set found [[$iterm getNet] getName] 1
      }
      if { [dict size $found] == 0 } {
        error $message
      }
      set file [open $short_dir/access.txt a]
      foreach name [dict keys $found] {
        puts $file $name
      }
      close $file
      puts "routed short: the router found no access point on a pin of [dict size $found] nets; they are routed again in the next attempt"
      exit 3
    }
    set text ""
    if { [file exists $short_dir/drc.rpt] } {
      set file [open $short_dir/drc.rpt]
      set text [read $file]
      close $file
    }
    set markers [regexp -all -line {^\s*violation type:} $text]
    set shorts [regexp -all -line {^\s*violation type: Short} $text]
    puts "routed short: $markers markers after the detailed route, $shorts of them shorts"
    write_stage_db $short_output
    exit
  }
  report {
    read_db $build_dir/$short_output
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_12_short_after.spef
    exit
  }
  timing {
    read_db $build_dir/$short_output
    set block [ord::get_db_block]
    eco_read_timing 5_12_short_after
    eco_report short_after
    exit
  }
  edit {
  }
  default {
    utl::error FLW 690 "routed short: unknown step $short_step"
  }
}

file mkdir $short_dir
read_db $build_dir/$short_source
set block [ord::get_db_block]
set long {}
foreach name [short_read_list $mend_long] {
  dict set long $name 1
}
if { ![file exists $mend_report] } {
  utl::error FLW 694 "routed short: $mend_report is missing"
}
set file [open $mend_report]
set text [read $file]
close $file
remove_fillers
set places_before [eco_cell_places]
set reroute {}
set drivers 0
foreach {- type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs:([^\n]*)} $text] {
  set type [string trim $type]
  set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  set outline [regexp {inst:u_port[0-9]+(\s|$)} $sources]
  if { $type ne "Short" && !$outline } {
    continue
  }
  foreach name $names {
    if { $name in {VDD VSS} } {
      continue
    }
    dict set reroute $name 1
    set net [$block findNet $name]
    if { $type ne "Short" || ![dict exists $long $name] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^BUFx12f_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] } {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster ${short_driver_cell}_ASAP7_75t_$flavour]
      incr drivers
      set input [[$inst findITerm A] getNet]
      dict set reroute [$input getName] 1
      puts "routed short: driver [$inst getName] of $name back to ${short_driver_cell}_ASAP7_75t_$flavour"
    }
  }
}
puts "routed short: $drivers drivers changed, [dict size $reroute] nets to route again"
lassign [eco_legalize $places_before] added kinds locked
puts "routed short: $locked cells kept in place"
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
  utl::error FLW 695 "supply pins unconnected after the short round"
}
set file [open $short_dir/nets.txt w]
puts $file [join [dict keys $reroute] "\n"]
close $file
write_db $short_dir/edit.odb
