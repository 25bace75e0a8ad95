# LEVEL=rbe_top CORNER=slow|typical|fast HANDOFF_DIR=dir openroad -exit scripts/handoff_abstract.tcl
# The top's Liberty at one corner, and at the slow corner its LEF, from its routed database, as
# flow/abstract.tcl writes the partition's. Unlike that script it reads the partition's Liberty of
# the same corner, without which every path through a partition would drop out of the model.
source flow/pnr_setup.tcl

set corner $::env(CORNER)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $build_dir/6_final.odb
foreach lib [concat $lib_files($corner) $sram_libs [dict get $partition_libs $corner]] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# constraints without port drivers
# write_timing_model would count the driving cell of the clock port into every arc, so the
# SDC's set_driving_cell is skipped while the views are written.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell { args } {}
foreach sdc $sdc_file {
  read_sdc $sdc
}
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

read_spef $build_dir/6_final.spef
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
