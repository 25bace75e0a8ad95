set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set m4_pitch 0.048

foreach entry $macro_plan {
  lassign $entry pattern master_name anchor x orientation
  set matches {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $pattern [$inst getName]] } {
      lappend matches $inst
    }
  }
  if { [llength $matches] != 1 } {
    utl::error FLW 101 "$pattern ($master_name) matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  set height [expr { [[$inst getMaster] getHeight] / double($dbu) }]

  # x on the site grid; y keeps the M4 pins on M4 tracks, so a macro stands off the core
  # edge by less than one track
  set x [expr { round($x / $site_width) * $site_width }]
  if { $anchor == "north" } {
    set y [expr { floor(($die_height - $core_margin - $height) / $m4_pitch) * $m4_pitch }]
  } else {
    set y [expr { ceil($core_margin / $m4_pitch) * $m4_pitch }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    utl::error FLW 102 "macro [$inst getName] has no place in the plan"
  }
}
