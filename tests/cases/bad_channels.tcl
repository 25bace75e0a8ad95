# LEVEL=rbe_top OUT_DB=bad.odb openroad -exit tests/cases/bad_channels.tcl
# a placed top with u_port4 moved 3 um north, so that the channel below it grows to 13.8 um
source flow/pnr_setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set partition [$block findInst u_port4]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr { $y + 3 * [$block getDbUnitsPerMicron] }]
$partition setPlacementStatus FIRM
write_db $::env(OUT_DB)
