# The routed partition must end near 52%. From placement on, the cells grow by 8 to 24% through
# the tree and timing repair, and each SRAM input takes about five hold buffers.
set utilization_band {47 57}
set free_density_max 75
set expected_growth {0.08 0.24}
set hold_buffers_per_sram_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set top_supply_layer M6
set macro_flush_tolerance 0.048
set clock_pin_tolerance 1.0
set scan_exempt {*_sync.*}
set pin_sides {
  {host_* west} {coord_* west} {core_clk west} {core_rst_n west} {ring_rst_core_n west}
  {scan_* west} {test_mode west}
  {dev_* east}
  {ring_in_* south} {ring_clk south} {ring_rst_n south} {core_rst_ring_n south}
  {ring_out_* north}
}
set chain_limit 800
