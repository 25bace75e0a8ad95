# LEVEL=rbe_port|rbe_top SDC_MODE=func|shift CORNER=slow|typical|fast HANDOFF_DIR=dir openroad -exit scripts/handoff_sdc.tcl
# Writes the level's constraints of one mode as plain SDC, for reading with the final netlist. The
# port delays count from the mean clock arrival of the routed layout, which differs between
# corners, so each corner is written in a session of its own, as sign-off times it.
source flow/pnr_setup.tcl

set mode $::env(SDC_MODE)
set corner $::env(CORNER)
if { $mode ni $sdc_modes } {
  utl::error FLW 801 "$level has no mode $mode"
}
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $build_dir/6_final.odb
set libs [concat $lib_files($corner) $sram_libs]
if { [info exists partition_libs] } {
  lappend libs [dict get $partition_libs $corner]
}
foreach lib $libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $build_dir/6_final.spef

set ::clock_tree_built 1
foreach sdc $sdc_file {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out_dir/${design}_${mode}_$corner.sdc
