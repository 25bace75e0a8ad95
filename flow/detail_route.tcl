source flow/pnr_setup.tcl

read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir

# fill
# Filler and decap cells go in ahead of the router, which then sees every row closed. Decaps take
# the larger gaps. Each threshold flavour has an implant of its own, so each needs its own fill.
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
  utl::error FLW 501 "$unconnected supply pins unconnected after fill"
}

# detailed route
if { ![grt::have_routes] } {
  utl::error FLW 503 "5_1_grt.odb holds no global route"
}
set_routing_layers -signal M2-$top_routing_layer
detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# antennas
# The kit's technology LEF has no antenna rules, so this reports the count only.
check_antennas -report_file $report_dir/5_2_antenna.rpt

write_stage_db 5_2_route.odb

set markers 0
if { [file exists $report_dir/5_2_route_drc.rpt] } {
  set report [open $report_dir/5_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
# markers left here are the routing ECO's to mend
puts "detailed route: $markers markers"
