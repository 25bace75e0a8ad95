source flow/pnr_setup.tcl

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap $grid_straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach connect $grid_connects {
  add_pdn_connect -grid core -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
}

# memories
set memory_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [string match fake* [$master getName]] } {
    lappend memory_masters [$master getName]
  }
}
if { $memory_masters != {} } {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_masters] \
    -halo [concat $macro_row_halo $macro_row_halo]
  foreach connect $memory_grid_connects {
    add_pdn_connect -grid memories -layers [lrange $connect 0 1] {*}[lrange $connect 2 end]
  }
}

# level grids
if { [file exists flow/$level/grid.tcl] } {
  source flow/$level/grid.tcl
}

pdngen

# every supply pin on its net, every net a connected grid
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 201 "$unconnected supply pins unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage_db 2_floorplan.odb
