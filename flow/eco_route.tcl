source flow/pnr_setup.tcl

# routing ECO
# The nets named by the router's last markers lose their wires and are routed again in their
# guides. Everything else keeps its wiring.
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
set report_dir $build_dir/reports

set report [open $report_dir/5_2_route_drc.rpt]
set text [read $report]
close $report
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  lappend names $name
}
set names [lsort -unique $names]
# A marker between pins of nets that have no wire, such as two unused SRAM outputs, cannot be
# mended by routing, and is left to sign-off's own routing check.
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 552 "net $name of the marker report is not in the database"
  }
  if { [$net getWire] != "NULL" } {
    lappend routed $net
  } else {
    puts "no wire on [$net getName], left as it is"
  }
}
if { $routed == {} } {
  puts "routing ECO: no marker on a routed net, nothing to route"
  write_stage_db 5_3_eco.odb
  exit
}
foreach net $routed {
  odb::dbWire_destroy [$net getWire]
  puts "wires removed: [$net getName]"
}

set_routing_layers -signal M2-$top_routing_layer
detailed_route \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $report_dir/5_3_antenna.rpt

write_stage_db 5_3_eco.odb

set markers 0
if { [file exists $report_dir/5_3_eco_drc.rpt] } {
  set report [open $report_dir/5_3_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "routing ECO: [llength $routed] nets routed again, $markers markers"
if { $markers > 0 } {
  utl::error FLW 553 "the routing ECO left $markers markers"
}
