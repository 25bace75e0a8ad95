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

# rows whose rails are far from the straps
# Next to a macro's halo the straps stop short, so the rails of the nearest rows reach the grid only
# at the far ends of the row. Those stretches take a placement blockage: a cell there would draw its
# current through tens of micrometres of M1 and M2 rail.
set dbu [$block getDbUnitsPerMicron]
set rail_layer [[ord::get_db_tech] findLayer M1]
set strap_layer [[ord::get_db_tech] findLayer [lindex [lindex $grid_straps 0] 0]]
set rail_nets {}
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      if { [$box getTechLayer] == $rail_layer } {
        dict set rail_nets [expr { ([$box yMin] + [$box yMax]) / 2 }] $net_name
      } elseif { [$box getTechLayer] == $strap_layer } {
        dict lappend straps $net_name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [$box yMin] [$box yMax]]
      }
    }
  }
}
set gap_limit [expr { round($rail_gap_limit * $dbu) }]
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach rail_y [list [$box yMin] [$box yMax]] {
    if { ![dict exists $rail_nets $rail_y] } {
      continue
    }
    set points {}
    foreach strap [dict get $straps [dict get $rail_nets $rail_y]] {
      lassign $strap x y0 y1
      if { $y0 <= $rail_y && $y1 >= $rail_y && $x >= [$box xMin] - $gap_limit && $x <= [$box xMax] + $gap_limit } {
        lappend points $x
      }
    }
    set points [lsort -integer $points]
    set edges [concat [list [expr { [$box xMin] - $gap_limit / 2 }]] $points [list [expr { [$box xMax] + $gap_limit / 2 }]]]
    for { set index 1 } { $index < [llength $edges] } { incr index } {
      set left [expr { [lindex $edges [expr { $index - 1 }]] + $gap_limit / 2 }]
      set right [expr { [lindex $edges $index] - $gap_limit / 2 }]
      set left [expr { max($left, [$box xMin]) }]
      set right [expr { min($right, [$box xMax]) }]
      if { $right > $left } {
        odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]
        incr blocked
      }
    }
  }
}
# the tap cells of those stretches go too, since no cell there needs them
set taps_removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if { ![string match TAPCELL* [[$inst getMaster] getName]] } {
      continue
    }
    set cell [$inst getBBox]
    if { [$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin] } {
      odb::dbInst_destroy $inst
      incr taps_removed
    }
  }
}
puts "rows kept free where their rails run more than $rail_gap_limit um between straps: $blocked blockages, $taps_removed tap cells removed"

# every supply pin on its net, every net a connected grid
set unconnected [open_supply_pins $block]
if { $unconnected > 0 } {
  utl::error FLW 201 "$unconnected supply pins unconnected"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage_db 2_floorplan.odb
