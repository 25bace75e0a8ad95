# LEVEL=rbe_port [CHECK_DB=database] openroad -exit scripts/routed_utilization.tcl
# Utilization of the routed partition: standard cells, taps and macros over the core, with fill
# and decap cells left out. The outline is sized for 52%.
source flow/pnr_setup.tcl

# The outline grows or shrinks in steps of 2.16 um, which moves utilization by about 0.75 points
# at this size, so a routed partition more than two steps from the target shows a sizing error.
set target 52.0
set tolerance 1.5

set database $build_dir/6_final.odb
if { [info exists ::env(CHECK_DB)] } {
  set database $::env(CHECK_DB)
}
if { ![file exists $database] } {
  puts "routed_utilization FAIL: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { [$core dx] / double($dbu) * [$core dy] / double($dbu) }]

set used 0.0
set counted 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    incr fill
    continue
  }
  set used [expr { $used + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  incr counted
}
if { $counted == 0 || $fill == 0 } {
  puts "routed_utilization FAIL: $counted cells and $fill fill cells, not a routed and filled database"
  exit 1
}
set utilization [expr { 100.0 * $used / $core_area }]
set passed [expr { abs($utilization - $target) <= $tolerance }]
puts [format "routed_utilization %s: %.1f%% (%.1f of %.1f um2, %d instances, %d fill cells left out), target %.0f%% within %.1f points" \
  [expr { $passed ? "PASS" : "FAIL" }] $utilization $used $core_area $counted $fill $target $tolerance]
exit [expr { $passed ? 0 : 1 }]
