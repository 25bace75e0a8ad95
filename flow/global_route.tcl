source flow/pnr_setup.tcl

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

# buffers left without loads when the scan chains were reordered
source flow/scan_common.tcl
puts "unloaded buffers removed: [remove_unloaded_drivers $block]"
set report_dir $build_dir/reports
file mkdir $report_dir

# slow and fast corners
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
source $platform_dir/setRC.tcl

# constraints against the built tree
set ::clock_tree_built 1
foreach sdc $sdc_file {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

proc report_corners_routed { stage } {
  foreach corner {slow fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts [format "%s %s: setup WNS %.1f, hold WNS %.1f ps" $stage $corner $setup $hold]
  }
}

# routing layers
# M1 carries the cells' pins and rails only, so signals start on M2.
set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_corners_routed "global route before repair"

# repair on routed wires
# Extraction took about 10 ps of hold from the tree step's estimates at the SRAM inputs, so setup
# and hold are repaired again on the wires that global route found, and the changed nets rerouted.
# The kit's hold buffers (HB1xp67 to HB4xp67) are barred with the other weak cells elsewhere, and
# are let in here, where the inputs' hold needs most of its delay: each gives several times the
# delay of a plain buffer for its area.
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells $hold_buffer_cells]
global_route -start_incremental
# The margins leave room for extraction, which put one chain link of the partition and the
# coordinator's broadcast nets of the top over the slew limit after this repair had met it.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_placement_padding -global -left 0 -right 0

# the top's clock gates and leaf drivers re-cut on the routed wires
if { [info exists clock_recut_threshold] } {
  source flow/$level/clock_recut.tcl
}

# port registers near their mean, on the routed wires
# Measured on global-route parasitics; the delay buffers' nets are routed and their timing
# repaired with the rest below. The second call only reports.
source flow/port_skew.tcl
trim_port_skew route 1 1
estimate_parasitics -global_routing
trim_port_skew route 2 0
puts "port register skew at global route: $port_skew_inserted delay buffers"

if { [info exists input_hold_cells] } {
  legalize_serial
  source flow/input_hold.tcl
}
repair_timing_checked -setup_margin $route_setup_margin -hold_margin $route_hold_margin -skip_gate_cloning \
  -max_buffer_percent $route_max_buffer_percent -verbose
legalize_serial
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repaired.rpt
write_guides $build_dir/route.guide

# timing on routed wires
estimate_parasitics -global_routing
foreach corner {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]
  puts [format "global route %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
    $corner $setup $setup_total $hold $hold_total]
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/5_1_grt_hold_$corner.rpt
}
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner
  report_clock_latency -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_stage_db 5_1_grt.odb
