source flow/pnr_setup.tcl

# routed ECO, sixth round: the fourth round's seams routed again, long clock leaves split, slew,
# setup and hold repaired, only the changed nets routed
# The fourth round (flow/eco_vt.tcl) left three kinds of sign-off miss on a layout whose clock groups
# it had aligned (runs/top_vt_round.rst):
#   - 214 routing violations, each between a net that its kept route routed and a net whose wires it
#     kept: the router holds new wires to the spacing rules against special wiring, but not to the
#     corner-spacing and end-of-line rules (design review E22);
#   - 19 ring_clk register clock pins over the 60 ps clock slew limit at TT, on leaf nets whose wire
#     is long enough to slow the edge by 30 ps or more at the far registers (design review E23);
#   - 31 pins over the slew limit, most of them partition inputs of the coordinator's broadcast.
# This round, on the fourth round's extraction:
#   1. splits each clock leaf net with a register clock pin over close_clock_pin_slew ps at SS in
#      two halves along the longer side of its registers' spread: a buffer of the driver's cell at
#      the centre of each half drives that half, and the driver drives the two buffers;
#   2. repairs slew, capacitance and setup, strengthens the small drivers of long nets that still
#      exceed the slew limit, and pads the endpoints still short of hold within their setup room,
#      as the fifth round does (flow/eco_hold.tcl);
#   3. routes the changed nets with every other wire kept (flow/kept_route.tcl);
#   4. runs the router's design rule check on the result and compares its markers with those of
#      the layout that the fourth round started from (the first ECO's, which sign-off's routing and
#      drc checks passed); each marker that is new names the nets on both sides of a seam, and
#      both are routed again together with every other wire kept, as many times as the make rule
#      allows (CLOSE_SEAM_PASSES, six).
#      The check reads every net as a normal net, so it sees the rules that the router skips
#      against special wiring.
# CLOSE_STEP = baseline (the first ECO's markers), edit (steps 1 and 2, writes pass 1 of the kept
# route), seam (CLOSE_PASS = n: checks pass n's spliced layout and writes pass n + 1 where markers
# are new), report (extracts the last pass), timing (reports it). flow/close_route.sh runs them.

foreach {name value} {close_source 5_6_vt.odb close_parasitics 5_6_vt_after close_output 5_8_close.odb
                      close_baseline 5_3_eco.odb close_clock_pin_slew 50.0
                      vt_setup_margin 10.0 vt_hold_margin 5.0 vt_max_chain 6} {
  if { ![info exists $name] } {
    set $name $value
  }
}
if { ![info exists close_dir] } {
  set close_dir $build_dir/kept_close
}
set vt_hold_cells {
  {HB1xp67_ASAP7_75t_SL 15.7 18.4 9.1}
  {HB2xp67_ASAP7_75t_SL 23.6 30.2 14.0}
  {HB3xp67_ASAP7_75t_SL 32.4 44.0 19.5}
  {HB4xp67_ASAP7_75t_SL 42.4 59.4 25.7}
}
set hold_label "routed close"
source flow/eco_common.tcl
source flow/kept_route.tcl

set close_step edit
if { [info exists ::env(CLOSE_STEP)] } {
  set close_step $::env(CLOSE_STEP)
}

# the router's markers as {type layer {nets} bbox}, from its report
proc close_read_markers { path } {
  set file [open $path]
  set text [read $file]
  close $file
  set markers {}
  foreach {- type sources box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    set nets [lsort [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]]
    lappend markers [list [string trim $type] $layer $nets [string trim $box]]
  }
  set count [regexp -all -line {^\s*violation type:} $text]
  if { $count != [llength $markers] } {
    utl::error FLW 651 "routed close: $count markers in $path, [llength $markers] read"
  }
  return $markers
}

proc close_check { path } {
  file delete $path
  drt::check_drc -output_file $path -marker_name close
  if { ![file exists $path] } {
    # the router writes no report when it finds nothing
    set file [open $path w]
    close $file
  }
  return [close_read_markers $path]
}

switch $close_step {
  baseline {
    file mkdir $close_dir
    read_db $build_dir/$close_baseline
    set markers [close_check $close_dir/baseline.rpt]
    puts "routed close: [llength $markers] markers of the router's check on $close_baseline"
    exit
  }
  seam {
    set pass $::env(CLOSE_PASS)
    set dir $close_dir/pass$pass
    read_db $dir/spliced.odb
    set block [ord::get_db_block]
    set baseline {}
    foreach marker [close_read_markers $close_dir/baseline.rpt] {
      dict set baseline $marker 1
    }
    set new {}
    set nets {}
    set by_kind {}
    foreach marker [close_check $dir/check.rpt] {
      if { [dict exists $baseline $marker] } {
        continue
      }
      lappend new $marker
      dict incr by_kind "[lindex $marker 0]/[lindex $marker 1]"
      foreach name [lindex $marker 2] {
        set net [$block findNet $name]
        if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
          dict set nets $name 1
        }
      }
    }
    puts "routed close, seam check of pass $pass: [llength $new] markers not in the first ECO's layout ([lsort -stride 2 -index 0 $by_kind]), on [dict size $nets] signal nets"
    set file [open $dir/new_markers.txt w]
    foreach marker $new {
      puts $file $marker
    }
    close $file
    if { [dict size $nets] > 0 && [info exists ::env(CLOSE_NEXT)] } {
      set changed {}
      foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if { [$net getWire] != "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        lappend changed $name
      }
      set kept [kept_write $close_dir/pass[expr { $pass + 1 }] $changed]
      puts "routed close: pass [expr { $pass + 1 }] routes [llength $changed] nets again, $kept routed nets kept"
    }
    exit
  }
  report {
    set pass $::env(CLOSE_PASS)
    read_db $close_dir/pass$pass/spliced.odb
    write_stage_db $close_output
    define_corners slow fast
    foreach corner {slow fast} {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
    source $platform_dir/setRC.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_8_close_after.spef
    exit
  }
  timing {
    read_db $build_dir/$close_output
    set block [ord::get_db_block]
    eco_read_timing 5_8_close_after
    eco_report close_after
    set worst 0.0
    set over 0
    foreach inst [$block getInsts] {
      set clk [$inst findITerm CLK]
      if { $clk == "NULL" || [string match ICG* [[$inst getMaster] getName]] } {
        continue
      }
      set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
      set worst [expr { max($worst, $slew) }]
      if { $slew > $close_clock_pin_slew } {
        incr over
      }
    }
    puts [format "routed close: register clock pins' slew at SS up to %.1f ps, %d over %.0f ps" $worst $over $close_clock_pin_slew]
    exit
  }
  edit {
  }
  default {
    utl::error FLW 650 "routed close: unknown step $close_step"
  }
}

read_db $build_dir/$close_source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the earlier rounds' pads are named from 0, 100000, 200000, 300000 and 400000
set eco_hold_index 500000
eco_read_timing $close_parasitics
eco_report close_before

remove_fillers
set signatures [kept_signatures]
set places_before [eco_cell_places]

# 1. clock leaves: each net that drives a register clock pin over the bound is split in two
proc close_split_leaves { bound } {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if { $clk == "NULL" || [string match ICG* [[$inst getMaster] getName]] || [$clk getNet] == "NULL" } {
      continue
    }
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
    if { $slew > $bound } {
      set net [$clk getNet]
      if { ![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew } {
        dict set nets [$net getName] $slew
      }
    }
  }
  set split 0
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend driver $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend sinks $iterm
      }
    }
    if { [llength $driver] != 1 || [llength $sinks] < 2 || [llength [$net getBTerms]] > 0 } {
      puts "routed close: clock net $name ([format %.1f $slew] ps) has no single driver, left as it is"
      continue
    }
    set driver_inst [[lindex $driver 0] getInst]
    set master [$driver_inst getMaster]
    if { ![regexp {^BUF} [$master getName]] } {
      puts "routed close: clock net $name ([format %.1f $slew] ps) is driven by [$master getName], left as it is"
      continue
    }
    set points {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2 }]
    set sorted [lsort -integer -index $axis $points]
    set half [expr { [llength $sorted] / 2 }]
    # each half gets a buffer of the driver's cell at its centre, and the driver drives the two
    # buffers only: its long wire then carries two inputs and each half's wire is short
    set counts {}
    foreach part [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]] suffix {a b} {
      set sx 0
      set sy 0
      foreach point $part {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      set count [llength $part]
      set new_inst [odb::dbInst_create $block $master close_split_$split$suffix]
      $new_inst setLocation [expr { $sx / $count }] [expr { $sy / $count }]
      $new_inst setPlacementStatus PLACED
      set new_net [odb::dbNet_create $block close_split_net_$split$suffix]
      $new_net setSigType CLOCK
      if { [$net getNonDefaultRule] != "NULL" } {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
      }
      foreach point $part {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $new_net
      }
      [$new_inst findITerm A] connect $net
      [$new_inst findITerm Y] connect $new_net
      lappend counts $count
    }
    puts [format "routed close: clock net %s (%.1f ps at its worst register) split, its %d registers driven by close_split_%da and close_split_%db (%d and %d)" \
      $name $slew [llength $sinks] $split $split {*}$counts]
    incr split
  }
  return $split
}
set split [close_split_leaves $close_clock_pin_slew]
puts "routed close: $split clock leaf nets split"
eco_report close_split

# 2. slew, capacitance and setup, then hold within the setup room
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing_checked -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
    -max_buffer_percent $eco_max_buffer_percent -verbose
}
eco_report close_repaired

# the repair leaves long point-to-point nets that cross a partition, where no buffer can stand,
# driven by small buffers (wire12, a BUFx2, drove 112 um to place7881 at 512.9 ps of slew at SS in
# the fourth round's sign-off): the driver of each net with a load over 90% of its slew limit at SS
# (the cells' 320 ps, the partition views' 150 ps) takes the BUFx12f of its flavour, which has the
# same pins
proc close_strengthen_drivers { } {
  set block [ord::get_db_block]
  set count 0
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
    if { $worst <= 0.9 || [llength $driver] != 1 } {
      continue
    }
    set inst [lindex $driver 0]
    if { ![regexp {^BUFx(2|3|4|4f|5|6f)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> - flavour] } {
      continue
    }
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
    if { $master == "NULL" } {
      continue
    }
    $inst swapMaster $master
    incr count
    puts [format "routed close: driver %s of net %s to %s (a load at %.0f%% of its slew limit)" \
      [$inst getName] [$net getName] [$master getName] [expr { $worst * 100.0 }]]
  }
  return $count
}
puts "routed close: [close_strengthen_drivers] drivers strengthened"
eco_report close_strengthened
unset_dont_use [get_lib_cells [lmap cell $vt_hold_cells { lindex $cell 0 }]]
source flow/eco_hold.tcl
for { set round 1 } { $round <= 3 } { incr round } {
  if { [vt_pad_endpoints] == 0 } {
    break
  }
}
eco_report close_padded
set short_starts {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    dict incr short_starts "$corner [regsub {\[[0-9]+\]$} $start {}]"
  }
}
puts "routed close: endpoints short of hold by start: [lsort -stride 2 -index 1 -integer -decreasing $short_starts]"

lassign [eco_legalize $places_before] added kinds locked
puts "routed close: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_8_close_placement.rpt

set filler_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $filler_masters
# a layout read from DEF (the fourth round's splice) holds no global connection rules: the grid
# stage's are given again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 652 "$unconnected supply pins unconnected after the close round"
}

# 3. the changed nets, for the kept route's first pass
set changed [kept_changed_nets $signatures]
set kept [kept_write $close_dir/pass1 $changed]
puts "routed close: [llength $changed] nets to route, $kept routed nets kept"
