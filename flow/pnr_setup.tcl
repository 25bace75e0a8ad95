set level $::env(LEVEL)
source flow/$level/config.tcl
source flow/scripts/platform.tcl
if { [info exists ::env(BUILD_DIR)] } {
  set build_dir $::env(BUILD_DIR)
}
if { [info exists ::env(SDC_FILES)] } {
  set sdc_file $::env(SDC_FILES)
}
set_thread_count $::env(THREADS)
if { ![info exists ::env(SDC_MODE)] } {
  set ::env(SDC_MODE) flow
}

set extra_lefs {}
set extra_libs {}
source flow/$level/pnr_settings.tcl

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$flop_tag

# the libraries of one corner, with the partitions' views of that corner where the level has them
proc corner_libraries { corner } {
  set libs [concat $::lib_files($corner) $::sram_libs]
  if { [info exists ::extra_corner_libs] } {
    return [concat $libs [dict get $::extra_corner_libs $corner]]
  }
  return [concat $libs $::extra_libs]
}

proc read_slow_libraries { } {
  foreach lib [concat $::lib_files(slow) $::sram_libs $::extra_libs] {
    read_liberty $lib
  }
}

proc read_stage_db { name } {
  read_db $::build_dir/$name
  read_slow_libraries
  source $::platform_dir/setRC.tcl
}

proc open_supply_pins { block } {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        incr count
      }
    }
  }
  return $count
}

proc write_stage_db { name } {
  write_db $::build_dir/$name
}

