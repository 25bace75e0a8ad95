# LEVEL=rbe_port sta -no_init -exit flow/scripts/synth_timing.tcl
# Slow-corner timing of the synthesized netlist in func mode, with ideal clocks and no wires.

set level $::env(LEVEL)
source flow/$level/config.tcl
source flow/scripts/platform.tcl

foreach lib [concat $lib_files(slow) $sram_libs] {
  read_liberty $lib
}
if {[llength $blackbox_modules]} {
  read_verilog $build_dir/1_synth_blackboxes.v
}
read_verilog $synth_netlist
link_design $design
set ::env(SDC_MODE) func
read_sdc $sdc_file

set report $build_dir/synth_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
puts "synth_timing: $report"
