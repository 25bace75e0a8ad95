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


# legalization, and mirroring where asked, on one thread
# Threaded, the detailed placer's result follows the thread schedule: the partition's tree stage
# mirrored 16,354 or 16,355 cells at 10 threads, and a rebuild did not repeat the layout.
proc legalize_serial { { mirror 0 } } {
  set_thread_count 1
  detailed_placement
  if { $mirror } {
    optimize_mirroring
  }
  set_thread_count $::env(THREADS)
}

# repair_timing, then every cell that it moved between a buffer and a hold buffer goes back
# The resizer offers no such move, yet one repair left two repeaters on hold-buffer masters and three
# hold pads on buffer masters, 178 ps short of its own last iteration (design review E36).
proc repair_timing_checked { args } {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing {*}$args
  set returned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $before $name] || [dict get $before $name] eq $master } {
      continue
    }
    set old [dict get $before $name]
    if { [string match HB* $old] != [string match HB* $master] } {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr returned
      puts "repair check: $name from $master back to $old"
    }
  }
  if { $returned > 0 } {
    sta::delays_invalid
  }
  puts "repair check: $returned cells returned to their masters"
}
