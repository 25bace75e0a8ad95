# ps and fF; the mode comes from sign-off (SIGNOFF_MODE) or the flow (SDC_MODE), func by default
# The flow's own mode, flow, is func with the test ports free and timed at the core period, so that
# placement buffers scan_en and the chain links and scan ports get hold repair. Sign-off times func
# and shift only.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift flow}} {
  error "rbe_port.sdc: unknown mode $sdc_mode"
}

# clocks
# In shift the tester pulses both clocks in phase, so setup between them is timed as synchronous
# there, and the crossing bounds below apply to func only.
if {$sdc_mode in {func flow}} {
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
# the SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_32x46}]

# test controls
if {$sdc_mode eq "func"} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
  # scan_in reaches only scan inputs, which functional operation never selects
  set_case_analysis 0 [get_ports scan_in*]
  # test_mode only bypasses the SRAM enables and reset synchronizers for scan test
  set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
  # test_mode is static through scan test; scan_en switches between shift and capture and stays timed
  set_case_analysis 1 [get_ports test_mode]
} else {
  # test_mode is static in every mode, and each of its values is timed by func or shift
  set_false_path -from [get_ports test_mode]
}

# environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set channel_inputs [get_ports -filter "direction == input" {host_* dev_*}]
set channel_outputs [get_ports -filter "direction == output" {host_* dev_*}]
set coordinator_inputs [get_ports {coord_gen coord_cmd_valid coord_cmd_data* core_rst_n ring_rst_core_n}]
set coordinator_outputs [get_ports -filter "direction == output" coord_*]
set ring_inputs [get_ports {ring_in_* ring_rst_n core_rst_ring_n}]
set ring_outputs [get_ports ring_out_*]

# Budgets at the partition pins. Each host and device channel pin faces one port register of the
# top, placed beside the partition: clock to output, a short route and the skew allowed between the
# top's registers and the partition's leave the top 320 ps. The coordinator, the flip flop and the
# reset pipeline's last stage stand at mid-height and reach all eight partitions through buffers,
# up to about 465 um, so those pins give the top half the period. The ring keeps the top's 4 ns, and
# in shift every pin allows for the top's 4 ns and the route to the partition.
if {$sdc_mode in {func flow}} {
  # host and device channels
  set_input_delay {*}$core_outside -max 320 $channel_inputs
  set_input_delay {*}$core_outside -min 0 $channel_inputs
  set_output_delay {*}$core_outside -max 320 $channel_outputs
  set_output_delay {*}$core_outside -min 0 $channel_outputs

  # coordinator and core resets
  set_input_delay {*}$core_outside -max 455 $coordinator_inputs
  set_input_delay {*}$core_outside -min 0 $coordinator_inputs
  set_output_delay {*}$core_outside -max 455 $coordinator_outputs
  set_output_delay {*}$core_outside -min 0 $coordinator_outputs

  # register ring and ring resets
  set_input_delay {*}$ring_outside -max 4000 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 4000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs
}

# scan ports
# Chain 0 holds the ring_clk flops and the other chains the core_clk flops, so each chain's pins
# are timed against its own clock.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 1} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
if {$sdc_mode in {func flow}} {
  # scan_out follows the last flop of its chain in every mode and keeps its port delays outside shift
  set_output_delay {*}$core_outside -max 100 $core_scan_outputs
  set_output_delay {*}$core_outside -min 0 $core_scan_outputs
  set_output_delay {*}$ring_outside -max 100 [get_ports {scan_out[0]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]
  # scan_out is sampled only in shift, so outside it the chain end keeps its hold check alone
  set_false_path -setup -to [get_ports scan_out*]
}
if {$sdc_mode eq "flow"} {
  # shift is timed at 100 MHz by sign-off, so the flow keeps only the hold checks of the scan ports
  set_false_path -setup -from [get_ports {scan_en scan_in*}]
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -max 0 $core_scan_inputs
  set_input_delay {*}$core_outside -min 0 $core_scan_inputs
  set_input_delay {*}$ring_outside -max 0 [get_ports {scan_in[0]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
} elseif {$sdc_mode eq "shift"} {
  set core_inputs [get_ports -filter "direction == input" {host_* dev_* coord_* core_rst_n ring_rst_core_n scan_en}]
  set core_inputs [concat $core_inputs $core_scan_inputs]
  set core_outputs [get_ports -filter "direction == output" {host_* dev_* coord_*}]
  set core_outputs [concat $core_outputs $core_scan_outputs]
  set_input_delay {*}$core_outside -max 4500 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 4500 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  lappend ring_inputs [get_ports {scan_in[0]}]
  lappend ring_outputs [get_ports {scan_out[0]}]
  set_input_delay {*}$ring_outside -max 4500 $ring_inputs
  set_input_delay {*}$ring_outside -min 0 $ring_inputs
  set_output_delay {*}$ring_outside -max 4500 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs
}

# clock crossings
if {$sdc_mode in {func flow}} {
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
