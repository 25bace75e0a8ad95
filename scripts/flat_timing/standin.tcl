# placed netlist and placement-estimated parasitics of one level, for trials before sign-off has
# written its own
source flow/pnr_setup.tcl
set out_dir $::env(STANDIN_DIR)/$level
file mkdir $out_dir/layout $out_dir/parasitics

read_stage_db 3_place.odb
write_verilog $out_dir/layout/final.v

# one extraction set in this kit, so every corner gets the same file
estimate_parasitics -placement -spef_file $out_dir/parasitics/slow.spef
file copy -force $out_dir/parasitics/slow.spef $out_dir/parasitics/fast.spef
