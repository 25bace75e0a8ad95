source flow/pnr_setup.tcl

# The twelfth round's view of sign-off: one mode and one corner a session, as sign-off times them.
# The flow's rounds time the top with two corners in one session and the flow's SDC, which counts
# the port budgets from a reference register (constraints/rbe_top.sdc). OpenSTA takes that register's
# clock arrival at its late, derated value and gives it no reconvergence credit, so the flow reads
# output setup looser and input setup stricter than sign-off, which counts the budgets from the mean
# arrival as a number (constraints/rbe_top_signoff.sdc; design review E37). This session reads the
# eleventh round's database and extraction with the sign-off SDC and writes the endpoints under
# settle_view_margin ps, worst first, for flow/eco_settle.tcl:
#   build/LEVEL/settle/MODE_CORNER.txt, one line a endpoint: check, endpoint, slack in ps
# setup is read at the slow corner, hold at the fast one. The extraction is the flow's own, not
# sign-off's, so the slacks stand within a few ps of sign-off's, not equal to them.

foreach {name value} {settle_source 5_13_repeat.odb settle_parasitics 5_13_repeat_after
                      settle_view_margin 4.0 settle_view_count 60} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set mode $::env(SETTLE_MODE)
set corner $::env(SETTLE_CORNER)
if { $mode ni $sdc_modes || $corner ni {slow fast} } {
  error "settle view: mode $mode or corner $corner unknown"
}
set signoff_sdc [regsub {\.sdc$} $sdc_file {_signoff.sdc}]
if { ![file exists $signoff_sdc] } {
  error "settle view: no sign-off SDC $signoff_sdc"
}

read_db $build_dir/$settle_source
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
read_spef $build_dir/$settle_parasitics.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $signoff_sdc
set_propagated_clock [all_clocks]

set kind [expr { $corner eq "slow" ? "setup" : "hold" }]
set delay [expr { $corner eq "slow" ? "max" : "min" }]
set paths [find_timing_paths -path_delay $delay -group_path_count $settle_view_count -endpoint_path_count 1 \
  -slack_max $settle_view_margin -sort_by_slack]
file mkdir $build_dir/settle
set file [open $build_dir/settle/${mode}_$corner.txt w]
set count 0
foreach path $paths {
  set slack [get_property $path slack]
  set end [get_full_name [get_property $path endpoint]]
  puts $file [format "%s %s %.2f" $kind $end $slack]
  incr count
}
close $file
set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
puts [format "settle view %s %s: %d endpoints under %.1f ps of %s, worst %.1f ps" $mode $corner $count \
  $settle_view_margin $kind $worst]
