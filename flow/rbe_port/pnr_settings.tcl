# outline
# Both sides are multiples of 2.16 um, the common step of the rows (0.27) and the M4 and M5
# tracks (0.048), so that all eight copies keep the same pin and row alignment in the top.
set die_width 151.2
set die_height 105.84
set core_margin 0.54

# macro rows and keep-outs
set macro_row_halo {1.08 0.54}
set tap_distance 25

# memories, as {instance pattern} master anchor x orientation
# The decoder tables face the request logic from the west half and the Req tag trackers (banks 0
# and 1) face it from the east half. The RwD tracker (bank 2) and the BI payload stand back to
# back with them and face the device strip.
set device_strip 12.0
set host_strip 12.0
set macro_plan [list \
  [list u_req.u_table0.* fakeram_256x64 north $host_strip MY] \
  [list u_req.u_table1.* fakeram_256x64 south $host_strip MY] \
  [list u_bi.u_payload.* fakeregfile_32x46 north [expr {$die_width - $device_strip - 6.08}] MY] \
  [list u_tags.g_bank*0*.u_rf.* fakeregfile_128x64 north [expr {$die_width - $device_strip - 6.08 - 8.36}] R0] \
  [list u_tags.g_bank*1*.u_rf.* fakeregfile_128x64 south [expr {$die_width - $device_strip - 2 * 8.36}] R0] \
  [list u_tags.g_bank*2*.u_rf.* fakeregfile_128x64 south [expr {$die_width - $device_strip - 8.36}] MY]]

# pins
set pin_pitch 0.288
set ring_pin_pitch 0.384
set ring_pin_start [expr { $die_width / 2 - 10 }]
set west_pins {
  {core_rst_n ring_rst_core_n scan_en test_mode scan_in scan_out}
  {host_rsp_valid host_rsp_ready host_rsp_local host_rsp_drop host_rsp_data}
  {host_req_valid host_req_ready host_req_data}
  {host_birsp_valid host_birsp_ready host_birsp_data}
  {host_bisnp_valid host_bisnp_ready host_bisnp_data}
  {coord_gen coord_cmd_valid coord_ack coord_drained coord_flushed coord_old_clear coord_open coord_cmd_data}
}
set east_pins {
  {dev_flush_req dev_flush_ack}
  {dev_rsp_valid dev_rsp_ready dev_rsp_data}
  {dev_req_valid dev_req_ready dev_req_drop dev_req_data}
  {dev_bisnp_valid dev_bisnp_ready dev_bisnp_data}
  {dev_birsp_valid dev_birsp_ready dev_birsp_data}
}
set south_pins {ring_clk ring_rst_n core_rst_ring_n ring_in_valid ring_in_data}
set north_pins {ring_out_valid ring_out_data}
set clock_pin core_clk
set pin_group_gap 1.152

# power grid, straps as {layer width spacing pitch offset}
# The supply pins are the M6 straps themselves, where the top's M7 straps land. The M5 straps stand
# at half the kit's pitch: the virus's drop peaked at tree buffers between two M5 straps, where each
# rail reaches the grid only through the M2 to M5 via stacks 5.4 um apart.
set grid_pin_layer M6
set grid_straps {
  {M5 0.12 0.072 2.7 0.3}
  {M6 0.288 0.096 5.4 0.513}
}
set grid_connects {{M1 M2} {M2 M5} {M5 M6}}
# a rail may run at most this far between two straps under a cell, in um
set rail_gap_limit 8.1
set memory_grid_connects {{M4 M5}}

# placement
set top_routing_layer M6
set port_buffering 1
set port_buffer BUFx2_ASAP7_75t_R
set place_density 0.62
set place_padding 0
set place_routability_driven 0
set worst_slack_target -45
set ready_inputs {host_rsp_ready host_bisnp_ready dev_req_ready dev_birsp_ready}

# scan enable tree, as {name parent x y {xmin ymin xmax ymax}}
# A spine across the middle, clear of the memories, with one buffer for each quarter of the width,
# which feeds a buffer in the north and one in the south half of that quarter.
set scan_enable_buffer BUFx12_ASAP7_75t_$flop_tag
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_$flop_tag
set scan_enable_leaf_size 24
set scan_enable_regions {}
set parent root
set quarter [expr { $die_width / 4 }]
set middle [expr { $die_height / 2 }]
foreach {column spine_x branch_x} {0 20.0 33.0 1 56.7 56.7 2 94.5 94.5 3 118.0 118.0} {
  set xmin [expr { $column * $quarter }]
  set xmax [expr { ($column + 1) * $quarter }]
  lappend scan_enable_regions [list spine$column $parent $spine_x $middle {}]
  lappend scan_enable_regions [list north$column spine$column $branch_x [expr { $middle * 1.5 }] \
    [list $xmin $middle $xmax $die_height]]
  lappend scan_enable_regions [list south$column spine$column $branch_x [expr { $middle * 0.5 }] \
    [list $xmin 0 $xmax $middle]]
  set parent spine$column
}

# clock tree
# Tree wires are estimated on M5, where they route, in place of the platform's clock RC of
# 51 ohm/um.
set cts_buffer BUFx12_ASAP7_75t_$flop_tag
set cts_wire_layer M5
set tree_buffer_padding 8
set clock_detached_masters {fake*}
set scan_reorder_window 50.0

# port register skew
# A register more than port_skew_trim ahead of the mean gets a delay buffer, for at most two rounds.
set port_skew_buffer BUFx2_ASAP7_75t_$flop_tag
set port_skew_trim 25.0
set port_skew_rounds 3

# timing repair after the tree, in ps
# Global-route parasitics took 33 ps of setup and 9 ps of hold from the slacks estimated after the
# tree, and hold inside a block reads another 4 to 6 ps worse in flat timing of the top.
set setup_margin 40
set hold_margin 20

# global route, with repair on its wires, in ps
set route_setup_margin 10
# slew and capacitance margins of the repair on global-route wires, in percent of the limits
set route_slew_margin 15
set route_cap_margin 10
set route_hold_margin 15
set route_max_buffer_percent 20
set hold_buffer_cells {HB*xp67_ASAP7_75t_*}
set clock_routing_layers M4-$top_routing_layer
set route_layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25}
