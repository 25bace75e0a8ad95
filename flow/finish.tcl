source flow/pnr_setup.tcl

set final_db 5_2_route.odb
if { [info exists ::env(FINAL_SOURCE)] } {
  set final_db $::env(FINAL_SOURCE)
}
read_db $build_dir/$final_db
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

global_connect
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 601 "$unconnected supply pins unconnected"
}

# layout and netlist
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage_db 6_final.odb
write_def $build_dir/6_final.def
set physical_cells {}
foreach master_name [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $master_name] } {
    lappend physical_cells $master_name
  }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# parasitics
# The kit has one set of extraction rules, so the same SPEF serves every corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# timing at both corners
set ::clock_tree_built 1
foreach sdc $sdc_file {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
  set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
  set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]
  puts [format "final %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
    $corner $setup $setup_total $hold $hold_total]
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/6_final_hold_$corner.rpt
  report_clock_skew -setup -scenes $corner
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
