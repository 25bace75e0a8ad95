set dbu [$block getDbUnitsPerMicron]

# partition column
foreach entry $macro_plan {
  lassign $entry pattern master_name anchor x orientation
  set inst [$block findInst $pattern]
  if { $inst == "NULL" || [[$inst getMaster] getName] != $master_name } {
    utl::error FLW 121 "no partition $pattern of $master_name"
  }
  regexp {(\d+)$} $pattern -> index
  set y [expr { $south_strip + $index * ($partition_height + $partition_channel) }]
  place_macro -macro_name $pattern -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![$inst isPlaced] } {
    utl::error FLW 122 "macro [$inst getName] has no place in the plan"
  }
}
