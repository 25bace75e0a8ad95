# LEVEL=rbe_top [CHECK_DB=database] openroad -exit scripts/channel_widths.tcl
# The partitions of the top must stand in one column, with channels of at most 12 um between
# neighbours.
source flow/pnr_setup.tcl

set limit 12.0

set database $build_dir/6_final.odb
if { [info exists ::env(CHECK_DB)] } {
  set database $::env(CHECK_DB)
}
if { ![file exists $database] } {
  puts "channel_widths FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rbe_port" } {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $boxes] != 8 } {
  puts "channel_widths FAIL: [llength $boxes] partitions found, 8 expected"
  exit 1
}

set faults {}
set widest 0.0
set boxes [lsort -integer -index 2 $boxes]
for { set index 1 } { $index < [llength $boxes] } { incr index } {
  lassign [lindex $boxes [expr { $index - 1 }]] below_name x0 y0 x1 below_top
  lassign [lindex $boxes $index] name left bottom right top
  set channel [expr { ($bottom - $below_top) / double($dbu) }]
  set widest [expr { max($widest, $channel) }]
  if { $channel < 0 || $channel > $limit } {
    lappend faults [format "%s to %s: %.2f um" $below_name $name $channel]
  }
  if { $left != $x0 || $right != $x1 } {
    lappend faults "$name is not in one column with $below_name"
  }
}
set passed [expr { $faults == {} }]
puts [format "channel_widths %s: %d partitions in one column, widest channel %.2f um, limit %.0f um%s" \
  [expr { $passed ? "PASS" : "FAIL" }] [llength $boxes] $widest $limit \
  [expr { $passed ? "" : ", [join $faults {; }]" }]]
exit [expr { $passed ? 0 : 1 }]
