# LEVEL=rbe_port OUT_DB=bad.odb openroad -exit tests/cases/bad_floorplan.tcl
# a placed partition with one decoder table turned, one host pin moved to the east edge and one
# scan chain cut short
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

# chain 3 skips its second flop: the first flop's QN feeds the third flop's SI
set first_net [[$block findBTerm {scan_in[3]}] getNet]
proc next_flop { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      return $inst
    }
    if { [string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal] } {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if { $found != "NULL" } {
        return $found
      }
    }
  }
  return "NULL"
}
set first [next_flop $first_net]
set second [next_flop [[$first findITerm QN] getNet]]
set third [next_flop [[$second findITerm QN] getNet]]
set scan_input [$third findITerm SI]
$scan_input disconnect
$scan_input connect [[$first findITerm QN] getNet]

write_db $::env(OUT_DB)
