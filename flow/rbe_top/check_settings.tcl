# The partitions fill most of the top. Its own cells must leave room in the strips and channels
# for the tree and repair.
set utilization_band {70 85}
set free_density_max 60
set expected_growth {0.08 0.24}
set hold_buffers_per_sram_input 5
set hold_buffer BUFx2_ASAP7_75t_R
set top_supply_layer M9
set macro_flush_tolerance 0.048
set clock_pin_tolerance 1.0
# The reset synchronizers have asynchronous resets, which no scan flop of the kit has.
set scan_exempt {*_sync.* u_reset.u_*.stage* u_reset.g_branch*}
set pin_sides {
  {host_* west} {core_clk west}
  {dev_* east}
  {ring_* south} {core_rst_n south} {scan_* south} {test_mode south}
}
set chain_limit 800
