source flow/pnr_setup.tcl

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# slow and fast corners
# The SRAMs have a typical view only, read at both corners. The second read warns that the
# library already exists (STA-1140), and the SRAM checks are still timed at both corners.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer

proc standard_cell_area { block } {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    }
  }
  return $area
}

proc report_corners { stage } {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]
    puts [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
      $stage $corner $setup $setup_total $hold $hold_total]
  }
}

foreach sdc $sdc_file {
  read_sdc $sdc
}
estimate_parasitics -placement
set placed_area [standard_cell_area $block]
report_corners placement
set_dont_use $dont_use_cells

# macro clock pins off the tree
# The tree builder would put the SRAMs and partitions on a macro tree of their own, balanced apart
# from the registers. Their clock pins are taken off the root nets here and hung on the register
# tree below.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [lsearch -glob $clock_detached_masters $master_name] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch -exact $clock_nets $net] >= 0 } {
      lappend macro_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the root: [llength $macro_clock_pins]"

# clock tree
# A level with a tree of its own builds it in its clock_tree.tcl. The tree builder finds no
# physical master for its dummy load cell here (CTS-0118), so trees are balanced without them.
if { [file exists flow/$level/clock_tree.tcl] } {
  source flow/$level/clock_tree.tcl
} else {
  clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock pins on the register tree
# Each SRAM gets a tree buffer of its own, driven from the same net as the nearest leaf buffer of
# the register tree, so it is clocked with the registers there. Its clock pins (25 fF each) then
# load neither the registers' leaf nor a clock gate's.
proc root_net_of { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc drives_registers { net } {
  foreach iterm [$net getITerms] {
    if { [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set register_leaves {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set root [root_net_of $output]
  if { $root != "NULL" && [drives_registers $output] } {
    set location [$inst getLocation]
    lappend register_leaves [list $inst $root {*}$location]
  }
}

set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  if { [string match fake* [[[$iterm getInst] getMaster] getName]] } {
    dict lappend macro_pins [list [$iterm getInst] $root] $iterm
  }
}
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro root
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr { $pin_x + $x / [llength $iterms] }]
    set pin_y [expr { $pin_y + $y / [llength $iterms] }]
  }

  set leaf "NULL"
  foreach candidate $register_leaves {
    lassign $candidate inst leaf_root x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $leaf_root == $root && ($leaf == "NULL" || $distance < $leaf_distance) } {
      set leaf $inst
      set leaf_distance $distance
      set leaf_x $x
      set leaf_y $y
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 401 "no register leaf of [$root getName] for [$macro getName]"
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation [expr { round(($leaf_x + $pin_x) / 2) }] [expr { round(($leaf_y + $pin_y) / 2) }]
  $buffer setPlacementStatus PLACED
  puts [format "%s: clkbuf_macro_%d beside %s, %.1f um from the pins" [$macro getName] $index [$leaf getName] \
    [expr { $leaf_distance / double($dbu) }]]
  incr index
}
estimate_parasitics -placement

# constraints against the built tree
# The port budgets count from the registers' mean clock arrival once ::clock_tree_built is set.
# Redefining the clocks makes them ideal again, so propagation is set once more.
set ::clock_tree_built 1
foreach sdc $sdc_file {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners tree
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_cts

# port registers near their mean
source flow/port_skew.tcl
for { set round 1 } { $round <= $port_skew_rounds } { incr round } {
  estimate_parasitics -placement
  if { [trim_port_skew tree $round [expr { $round < $port_skew_rounds }]] == 0 } {
    break
  }
}
puts "port register skew at the tree step: $port_skew_inserted delay buffers"

# scan chains by clock arrival
# The chain links are timed in the flow's mode, so a link launched ahead of its capturing flop's
# clock would take hold buffers. The new links get their slew repaired before timing repair.
source flow/scan_reorder.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_corners reordered

# setup and hold repair at both corners
set repair_options {}
if { [info exists max_buffer_percent] } {
  lappend repair_options -max_buffer_percent $max_buffer_percent
}
# Gate cloning is off: it copied clock gates next to their enable's driver, far from their clock.
repair_timing_checked -setup_margin $setup_margin -hold_margin $hold_margin -skip_gate_cloning {*}$repair_options -verbose

# legalization
# Tree buffers keep a few sites free on each side. Under the power virus they draw the largest
# currents, and neighbouring ones would load the same rails and vias.
set_placement_padding -global -left 0 -right 0
set tree_buffers {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if { [string match BUF* [[$inst getMaster] getName]] && $output != "NULL" && [$output getNet] != "NULL"
       && [[$output getNet] getSigType] == "CLOCK" } {
    lappend tree_buffers [$inst getName]
  }
}
set_placement_padding -instances $tree_buffers -left $tree_buffer_padding -right $tree_buffer_padding
puts "tree buffers padded: [llength $tree_buffers]"
legalize_serial 1
set failures {}
if { [catch { check_placement -verbose -report_file_name $report_dir/4_cts_violations.rpt } message] } {
  lappend failures "check_placement: $message"
}
estimate_parasitics -placement

global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  lappend failures "$unconnected supply pins unconnected"
}

# reports
report_corners repaired
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/4_cts_hold_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
set tree_area [standard_cell_area $block]
puts [format "standard cell area: %.1f um2 at placement, %.1f um2 after the tree and repair (%+.1f%%)" \
  $placed_area $tree_area [expr { 100.0 * ($tree_area - $placed_area) / $placed_area }]]

write_stage_db 4_cts.odb

if { $failures != {} } {
  foreach failure $failures {
    puts "clock tree check failed: $failure"
  }
  utl::error FLW 402 "[llength $failures] clock tree checks failed"
}
