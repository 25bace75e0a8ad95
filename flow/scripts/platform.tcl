# asap7 views, read where the kit keeps them; vt_list and sram_macros come from the level's config.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set views_dir build/views

proc vt_tag {vt} {
  return [string map {SLVT SL LVT L RVT R} $vt]
}

# liberty by corner
set corner_code {slow SS typical TT fast FF}
foreach {corner code} $corner_code {
  set lib_files($corner) {}
  foreach vt $vt_list {
    lappend lib_files($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
}

# port drivers are RVT, so RVT is always read
if {"RVT" ni $vt_list} {
  error "platform.tcl: vt_list must hold RVT, the port drivers' flavour"
}

# flops and clock buffers take the first flavour
set flop_vt [lindex $vt_list 0]
set flop_tag [vt_tag $flop_vt]
set seq_lib_slow $lib_dir/asap7sc7p5t_SEQ_${flop_vt}_SS_nldm_220123.lib

# layout views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set cell_gds {}
foreach vt $vt_list {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}

# srams: the kit's LEF, and run-time Liberty copies without power groups (typical only)
set sram_lefs {}
set sram_libs {}
foreach macro $sram_macros {
  lappend sram_lefs $platform_dir/lef/$macro.lef
  lappend sram_libs $views_dir/$macro.lib
}

# cells kept out of mapping: the platform's own list, plus DFFHQx4 and DFFLQx4, which have no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tie_hi_cell "TIEHIx1_ASAP7_75t_$flop_tag H"
set tie_lo_cell "TIELOx1_ASAP7_75t_$flop_tag L"
set clock_gate_cell ICGx1_ASAP7_75t_R
set port_driver_cell BUFx2_ASAP7_75t_R
