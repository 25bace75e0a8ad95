source flow/pnr_setup.tcl

# routed partition, extracted for the flavour round
source flow/eco_common.tcl
read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
eco_read_timing
eco_extract 5_3_flavour_before
eco_report flavour_before
