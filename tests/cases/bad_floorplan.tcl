# LEVEL=rbe_port OUT_DB=bad.odb openroad -exit tests/cases/bad_floorplan.tcl
# a placed partition with one decoder table turned and one host pin moved to the east edge
source flow/pnr_setup.tcl
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

set table [$block findInst u_req.u_table0.u_macro]
$table setPlacementStatus PLACED
$table setOrient R180
$table setPlacementStatus FIRM

set die [$block getDieArea]
set pin [lindex [[$block findBTerm host_req_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

write_db $::env(OUT_DB)
