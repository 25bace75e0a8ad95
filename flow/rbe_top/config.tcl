set design rbe_top
set design_json designs/rbe_top.json
set build_dir build/rbe_top
set threads 4

# synthesis
set vt_list {LVT RVT SLVT}
set sram_macros {fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46}
set blackbox_modules {rbe_port}
set clock_period_ps 909
set clock_gate_min_flops 4

# These ready inputs select the hold of the output skid registers late in the cycle, since the host
# budget leaves about 320 ps inside the block. The registers that they reach stay off the clock gates
# and keep a mux on the free-running clock, because a gate's enable is set up ahead of the gate's
# early clock.
set clock_gate_free_inputs {host_rsp_ready host_bisnp_ready dev_req_ready dev_birsp_ready}

# scan: SDFH mapped at synthesis with SE on scan_en and SI open; chains are stitched after global
# placement, one clock domain to a chain
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 12
set no_scan_modules {rbe_sync rbe_reset_sync rbe_reset_stage}

# hardened partition views
set partition_lef build/rbe_port/rbe_port.lef
set partition_libs {slow build/rbe_port/rbe_port_slow.lib typical build/rbe_port/rbe_port_typical.lib fast build/rbe_port/rbe_port_fast.lib}
set partition_gds build/rbe_port/6_final.gds

# results read by the later stages and by sign-off
set synth_netlist $build_dir/1_synth.v
set final_odb $build_dir/6_final.odb
set final_gds $build_dir/6_final.gds
set sdc_file constraints/rbe_top.sdc
set sdc_modes {func shift}
