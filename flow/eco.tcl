source flow/pnr_setup.tcl

# routed ECO, second session: repair and route again
# The tree step cuts the top's delay lines on placement estimates and global route re-cuts them on
# its own wire estimates; neither sees the coupling of the finished wires. In the second closure
# build the east strip's clock runs came out about 60 ps faster once extracted than global route
# had estimated them, while the west strip's matched, so the west port registers stood up to
# 46 ps after the mean and the east ones up to 48 ps before it (port skew 54.6 ps at SS). The
# first session (flow/eco_recut.tcl) re-cut the lines on the extracted layout. This one reads the
# constraints against the new clocks, times the layout on the first session's extraction (the
# moved pins lack their new wires), and then:
#   - repairs slew, capacitance and setup, and pads the endpoints short of hold where their setup
#     slack allows (flow/eco_common.tcl);
#   - places the new cells among the old ones, which stay where they are;
#   - routes the whole layout again from a fresh global route. An incremental detailed route on a
#     routed database did not converge here (519,383 markers at 30% of its first pass with 12 nets
#     to route), while a full detailed route of this layout converges;
#   - extracts the new wires and reports the port registers, slack and electrical misses.

read_db $build_dir/5_3_eco_recut.odb
set block [ord::get_db_block]
source flow/eco_common.tcl
eco_read_timing 5_3_eco_before
eco_report recut

set places_before [eco_cell_places]

# repair on the extracted wires
# The kit's hold buffers are let in for hold only: the trial's slew repair took them as repeaters
# for 110 um wires, which then reached 1 ns of slew once routed.
set_dont_use $dont_use_cells
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing_checked -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
  -max_buffer_percent $eco_max_buffer_percent -verbose
unset_dont_use [get_lib_cells $hold_buffer_cells]
# The tool's hold repair is left out: on the first extraction's wires it judged setup room that
# the new wires did not leave, and its 134 ps buffer on a ready path took setup at SS to -98.7 ps.
for { set round 1 } { $round <= 3 } { incr round } {
  if { [eco_pad_hold $eco_hold_margin $eco_hold_setup_margin] == 0 } {
    break
  }
}
eco_report repaired

lassign [eco_legalize $places_before] added kinds locked
puts "routed ECO: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
check_placement -verbose -report_file_name $report_dir/5_3_eco_placement.rpt

# fill
set filler_masters {}
foreach vt $vt_list {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_masters ${name}_ASAP7_75t_[vt_tag $vt]
  }
}
filler_placement $filler_masters
global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 561 "$unconnected supply pins unconnected after the routed ECO"
}

# the whole layout routed again
set cleared 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "routed ECO: wires of $cleared nets cleared"
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/5_3_eco_congestion.rpt -congestion_iterations 50 -verbose
write_guides $build_dir/route_eco.guide
set_routing_layers -signal M2-$top_routing_layer
detailed_route \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $report_dir/5_3_antenna.rpt

write_stage_db 5_3_eco.odb

# misses after the ECO, on the layout extracted again
eco_extract 5_3_eco_after
eco_report after

set markers 0
if { [file exists $report_dir/5_3_eco_drc.rpt] } {
  set report [open $report_dir/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "routed ECO: $markers markers"
