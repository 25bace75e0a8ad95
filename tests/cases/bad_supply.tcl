# LEVEL=rbe_port OUT_DB=bad.odb openroad -exit tests/cases/bad_supply.tcl
# a partition floorplan whose supply rules leave out one macro's VDD pin: the rule for VDD is
# narrowed to the standard cells, and the BI payload memory's VDD pin is disconnected
source flow/pnr_setup.tcl
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
foreach rule [$block getGlobalConnects] {
  if { [[$rule getNet] getName] == "VDD" } {
    odb::dbGlobalConnect_destroy $rule
  }
}
add_global_connection -net VDD -inst_pattern {^(?!u_bi\.u_payload).*} -pin_pattern {^VDD$} -power
set memory [$block findInst u_bi.u_payload.u_macro]
foreach iterm [$memory getITerms] {
  if { [[$iterm getMTerm] getName] == "VDD" } {
    $iterm disconnect
  }
}
write_db $::env(OUT_DB)
