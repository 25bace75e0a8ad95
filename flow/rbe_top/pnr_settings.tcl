set extra_lefs [list $partition_lef]
set extra_libs [list [dict get $partition_libs slow]]

# outline
# The partitions stand in one column, u_port0 at the south, with a channel between neighbours
# that carries the ring. The west strip holds the host port registers, the coordinator and the
# reset synchronizers, the east strip the device port registers. Every step is a multiple of
# 2.16 um, so each copy keeps the same row and track alignment.
set partition_width 151.2
set partition_height 105.84
set partition_channel 10.8
set partition_count 8
set west_strip 21.6
set east_strip 12.96
set south_strip 10.8
set north_strip 10.8
set die_width [expr { $west_strip + $partition_width + $east_strip }]
set die_height [expr { $south_strip + $partition_count * $partition_height
                      + ($partition_count - 1) * $partition_channel + $north_strip }]
set core_margin 0.54

# macro rows and keep-outs
set macro_row_halo {1.08 0.54}
set tap_distance 25

# partitions, as {instance pattern} master anchor x orientation
set macro_plan {}
for { set index 0 } { $index < $partition_count } { incr index } {
  lappend macro_plan [list u_port$index rbe_port column $west_strip R0]
}

# pins
# Host and device pins face the partition pins that their port registers feed, at the same
# height, so each channel crosses its strip in straight wires.
set south_pin_pitch 0.288
set south_pin_start 1.08
set south_pins {
  {ring_clk ring_rst_n core_rst_n ring_in_valid ring_in_data}
  {ring_out_valid ring_out_data}
  {scan_en test_mode}
  {scan_in}
  {scan_out}
}
set clock_pin core_clk
set pin_group_gap 1.152

# power grid, straps as {layer width spacing pitch offset}
# M5 and M6 straps feed the strips' cells and stop at the partitions, whose M6 pins take the M7
# straps through vias of their own grid. M8 and M9 carry the supply down from the bumps.
set grid_pin_layer M9
set grid_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.192 10.8 2.0}
  {M8 1.6 0.4 25.0 5.0}
  {M9 1.6 0.4 25.0 5.0}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078} {M7 M8} {M8 M9 -cut_pitch 0.114}}
set memory_grid_connects {}
set partition_grid_connects {{M6 M7 -cut_pitch 0.078}}

# placement
set top_routing_layer M7
# Top ports feed their port registers directly: a buffer would take from the host budget.
set port_buffering 0
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.55
set place_padding 0
set place_routability_driven 0
set worst_slack_target -45
set ready_inputs {host_rsp_ready host_bisnp_ready dev_req_ready dev_birsp_ready}

# clock tree
# The partitions stay on the tree as macro sinks, balanced against the insertion delay of their
# timing views. Tree wires are estimated on M5, where they route.
set cts_buffer BUFx12_ASAP7_75t_$flop_tag
set cts_wire_layer M5
set clock_detached_masters {rbe_port}
set scan_reorder_window 50.0

# timing repair after the tree, in ps
# The top's tree spreads its registers over about 150 ps, so every input register clocked after
# the mean takes hold buffers; the repair may add as many buffers as the top has cells.
set setup_margin 40
set hold_margin 20
set max_buffer_percent 100

# global route
set clock_routing_layers M4-$top_routing_layer
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
