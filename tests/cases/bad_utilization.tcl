# LEVEL=rbe_port OUT_DB=bad.odb openroad -exit tests/cases/bad_utilization.tcl
# a routed partition with buffers removed until a tenth of the core is freed, so that its
# utilization falls out of the band around 52%
source flow/pnr_setup.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set to_free [expr { 0.1 * [$core dx] / double($dbu) * [$core dy] / double($dbu) }]
set freed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { $freed >= $to_free || ![string match BUF* [$master getName]] || [string match clk* [$inst getName]] } {
    continue
  }
  set freed [expr { $freed + [$master getWidth] / double($dbu) * [$master getHeight] / double($dbu) }]
  odb::dbInst_destroy $inst
}
write_db $::env(OUT_DB)
