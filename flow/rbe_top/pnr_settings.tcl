set extra_lefs [list $partition_lef]
set extra_libs [list [dict get $partition_libs slow]]
set extra_corner_libs [dict create slow [list [dict get $partition_libs slow]] fast [list [dict get $partition_libs fast]]]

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
# straps through vias of their own grid. M8 and M9 carry the supply down from the bumps. M9 has
# 0.4 ohm a square, so M8 and M9 run at their widest (2 um) every 10 um, and M7 every 5.4 um, one
# strap of each net over every M6 pin pair of the partitions.
set grid_pin_layer M9
set grid_straps {
  {M5 0.12 0.072 5.4 0.3}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.192 5.4 2.0}
  {M8 2.0 1.0 10.0 2.0}
  {M9 2.0 1.0 10.0 2.0}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 -cut_pitch 0.078} {M7 M8} {M8 M9 -cut_pitch 0.114}}
# a rail may run at most this far between two straps under a cell, in um
set rail_gap_limit 10.8
set memory_grid_connects {}
set partition_grid_connects {{M6 M7 -cut_pitch 0.078}}

# placement
set top_routing_layer M7
# Each input gets one buffer at its pin, since the ready inputs now drive hold-mux selects. The
# buffer's delay also counts toward the inputs' hold, whose minimum delay is zero at the mean clock
# arrival. Outputs leave their port registers directly.
set port_buffering inputs
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.55
set place_padding 0
set place_routability_driven 0
set worst_slack_target -45
set ready_inputs {host_rsp_ready host_bisnp_ready dev_req_ready dev_birsp_ready}

# The reset controller's last shared stages drive one branch register beside each partition, from
# the south end to the north, so they stand at the height of the column's centre.
set placement_anchors [list \
  [list {u_reset.core_pipe\\\[1\\\]*} [expr { $west_strip / 2 }] [expr { $die_height / 2 }]] \
  [list {u_reset.ring_core_pipe\\\[1\\\]*} [expr { $west_strip / 2 }] [expr { $die_height / 2 + 1.08 }]]]

# scan enable tree, as {name parent x y {xmin ymin xmax ymax}}
# One buffer a row in each strip. The west buffers form a chain up the column from the south pin,
# and each feeds the east buffer of its row and its partition's scan_en pin.
set scan_enable_buffer BUFx12_ASAP7_75t_$flop_tag
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_$flop_tag
set scan_enable_leaf_size 24
set scan_enable_regions {}
set parent root
for { set row 0 } { $row < $partition_count } { incr row } {
  set row_bottom [expr { $south_strip + $row * ($partition_height + $partition_channel) }]
  set row_centre [expr { $row_bottom + $partition_height / 2 }]
  set low [expr { $row == 0 ? 0 : $row_bottom - $partition_channel / 2 }]
  set high [expr { $row == $partition_count - 1 ? $die_height : $row_bottom + $partition_height + $partition_channel / 2 }]
  lappend scan_enable_regions [list west$row $parent [expr { $west_strip / 2 }] $row_centre \
    [list 0 $low [expr { $die_width / 2 }] $high]]
  lappend scan_enable_regions [list east$row west$row [expr { $die_width - $east_strip / 2 }] $row_centre \
    [list [expr { $die_width / 2 }] $low $die_width $high]]
  set parent west$row
}

# clock tree
# The trunks are the top's own, with their repeaters a quarter of the longest branch apart. The
# small trees below the lines are the tool's, estimated on M5, where they route.
set cts_buffer BUFx12_ASAP7_75t_$flop_tag
set cts_wire_layer M5
set tree_buffer_padding 8
set clock_detached_masters {rbe_port}
set partition_clocks {slow build/rbe_port/rbe_port_slow.clock fast build/rbe_port/rbe_port_fast.clock}
set clock_segment 58.32
set core_trunk_x 14.04
set ring_trunk_x 6.48
set west_line_x 17.28
set east_line_x 176.04
set ring_line_x 9.72

# delay lines
# A line climbs its row from clock_line_start, one stage every clock_line_pitch. The registers start
# at stage clock_line_first (east lines after their longer feed at clock_line_first_east) and the
# cuts are then set from measured arrivals.
set clock_line_buffer BUFx2_ASAP7_75t_$flop_tag
set clock_line_stages 18
set clock_line_start 8.0
set clock_line_pitch 5.0
set clock_line_first 6
set clock_line_first_east 3
set clock_line_rounds 6
set clock_gate_move_gain 5.0
set clock_gates_per_branch 4
set clock_gate_clone_minimum 4
set scan_reorder_window 50.0

# clock re-cut at global route: a clock gate or leaf driver whose port registers lie more than this
# from their clock's mean moves along its line, in at most this many rounds
set clock_recut_threshold 20.0
set clock_recut_rounds 2
# and once more on the extracted wires of the routed layout (flow/eco_recut.tcl). A cut moves the
# cells' load from one stage to another, which the re-cut does not predict, so only units off by
# more than this move.
set eco_recut_threshold 15.0

# port register skew
# A register more than port_skew_trim ahead of the mean gets a delay buffer, for at most two rounds.
set port_skew_buffer BUFx2_ASAP7_75t_$flop_tag
set port_skew_trim 25.0
set port_skew_rounds 3

# timing repair after the tree, in ps
set setup_margin 40
set hold_margin 20
set max_buffer_percent 20

# global route, with repair on its wires, in ps
set route_setup_margin 10
# slew and capacitance margins of the repair on global-route wires, in percent of the limits
set route_slew_margin 15
set route_cap_margin 10
set route_hold_margin 15
set route_max_buffer_percent 40
set hold_buffer_cells {HB*xp67_ASAP7_75t_*}

# input hold, in ps: chains of the kit's hold buffers, as {cell delay at SS, delay at FF} at a
# small load
set input_hold_cells [list [list HB1xp67_ASAP7_75t_R 26.4 13.3] [list HB2xp67_ASAP7_75t_R 40.5 20.2] \
  [list HB3xp67_ASAP7_75t_R 56.1 27.9] [list HB4xp67_ASAP7_75t_R 73.1 36.4]]
set input_hold_margin 5.0
set input_hold_setup_margin 30.0
set clock_routing_layers M4-$top_routing_layer
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
