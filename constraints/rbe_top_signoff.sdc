# ps and fF; the mode comes from sign-off (SIGNOFF_MODE) or the hand-off (SDC_MODE), func by default
# Sign-off, flat timing and the hand-off read this file, one corner a session. The flow reads
# rbe_top.sdc, which counts the same budgets from a reference register because its sessions hold
# two corners. Apart from that, this file only leaves out the flow's own mode.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
  error "rbe_top_signoff.sdc: unknown mode $sdc_mode"
}

# clocks
# In shift the tester pulses both clocks in phase, so setup between them is timed as synchronous
# there, and the crossing bounds below apply to func only.
if {$sdc_mode eq "func"} {
  create_clock -name core_clk -period 909 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the partitions' SRAMs have a typical view only, and flat timing sees them
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]

# test controls
if {$sdc_mode eq "func"} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # scan_in reaches only scan inputs, which functional operation never selects
  set_case_analysis 0 [get_ports scan_in*]
  # test_mode only bypasses the reset synchronizers and SRAM enables for scan test
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # test_mode is static through scan test; scan_en switches between shift and capture and stays timed
  set_case_analysis 1 [get_ports test_mode]
}

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# A budget counts from the mean clock arrival at the port registers, taken as a number at this
# corner. A reference register would add the derate of its own clock path, which the outside
# launch does not pass through and which the timer credits nowhere (about 70 ps at SS).
source /opt/signoff/sdc.tcl

# The mean is taken over the top's own registers. Flat timing reads the partitions' registers as
# well, which stand about 12 ps later at FF, and counted in they would move the top's budgets.
proc top_mean_arrival {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] > 1} {
    error "top_mean_arrival: one corner a session, not [dict keys $means]"
  }
  set times {}
  dict for {pin corners} $pins {
    if {[string first / [sta::get_full_name [$pin instance]]] < 0} {
      lappend times {*}[dict values $corners]
    }
  }
  if {![llength $times]} {
    return 0.0
  }
  return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set core_mean [top_mean_arrival core_clk]
set ring_mean [top_mean_arrival ring_clk]

proc input_budget {clock mean budget ports} {
  set_input_delay -clock $clock -max [expr {$budget + $mean}] $ports
  set_input_delay -clock $clock -min $mean $ports
}

proc output_budget {clock mean budget ports} {
  set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
  set_output_delay -clock $clock -min [expr {-$mean}] $ports
}

set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set device_inputs [get_ports -filter "direction == input" dev_*]
set device_outputs [get_ports -filter "direction == output" dev_*]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

if {$sdc_mode eq "func"} {
  # host interface
  input_budget core_clk $core_mean 590 $host_inputs
  output_budget core_clk $core_mean 590 $host_outputs

  # device interface
  input_budget core_clk $core_mean 360 $device_inputs
  output_budget core_clk $core_mean 410 $device_outputs

  # register ring
  input_budget ring_clk $ring_mean 4000 $ring_inputs
  output_budget ring_clk $ring_mean 4000 $ring_outputs
}

# scan ports
# The top and each partition have twelve chains. The first of each twelve holds the ring_clk flops
# and the others the core_clk flops, so each chain's pins are timed against its own clock.
set core_scan_inputs {}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain % 12 == 0} {
    lappend ring_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
if {$sdc_mode eq "func"} {
  # scan_out follows the last flop of its chain in every mode and keeps its port delays outside shift
  output_budget core_clk $core_mean 100 $core_scan_outputs
  output_budget ring_clk $ring_mean 100 $ring_scan_outputs
  # scan_out is sampled only in shift, so outside it the chain end keeps its hold check alone
  set_false_path -setup -to [get_ports scan_out*]
}
if {$sdc_mode eq "shift"} {
  # every port at 100 MHz scan shift
  set core_inputs [concat [get_ports -filter "direction == input" {host_* dev_* scan_en}] $core_scan_inputs]
  set core_outputs [concat [get_ports -filter "direction == output" {host_* dev_*}] $core_scan_outputs]
  input_budget core_clk $core_mean 4000 $core_inputs
  output_budget core_clk $core_mean 4000 $core_outputs
  set ring_inputs [concat $ring_inputs $ring_scan_inputs]
  set ring_outputs [concat $ring_outputs $ring_scan_outputs]
  input_budget ring_clk $ring_mean 4000 $ring_inputs
  output_budget ring_clk $ring_mean 4000 $ring_outputs
}

# clock crossings
if {$sdc_mode eq "func"} {
  # ring_clk and core_clk are asynchronous. Every path between them ends in a two-flop synchronizer or
  # in a register that a synchronized handshake holds stable, so it keeps a bound of one core period.
  set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # hold has no meaning between asynchronous clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # the same bound in the core to ring direction
  set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # hold has no meaning between asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
} else {
  # Scan capture pulses one clock at a time and no chain crosses between the clocks, so no capture
  # edge of one clock comes near the other's. Setup between them stays timed at the shift period.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # the same in the core to ring direction
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# asynchronous resets
# core_rst_n and ring_rst_n have no clock: they clear the reset synchronizers at once and are released
# through them. Their delay to the synchronizer flops is bounded to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# hold does not apply to a pin without a clock
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
