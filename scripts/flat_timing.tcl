# The levels' settings and the kit's file lists come first, because they set names such as
# corner and sdc_file that this script sets again below.
set level_vts {}
foreach level {rbe_port rbe_top} {
  source flow/$level/config.tcl
  lappend level_vts {*}$vt_list
}
set vt_list [lsort -unique $level_vts]
source flow/scripts/platform.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER slow]
set out_dir [setting FLAT_OUT build/flat/run]/$mode/$corner
set failures {}

proc note {text} {
  puts "flat $::mode $::corner: $text"
}

proc fail {check text} {
  lappend ::failures $check
  note "FAIL $check: $text"
}

# Run a command while catching what it prints, so that warnings from a reader can be judged. The
# text is printed again afterwards for the log.
proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    return -code error $message
  }
  return $text
}

proc warnings_in {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

proc read_parasitics {spef_files} {
  dict for {path file} $spef_files {
    if {$path eq ""} {
      set text [captured [list read_spef $file]]
    } else {
      set text [captured [list read_spef -path $path $file]]
    }
    foreach line [warnings_in $text] {
      fail parasitics "[expr {$path eq "" ? "rbe_top" : $path}]: $line"
    }
  }
}

# sign-off names its parasitics by the kit's corner code
proc corner_path {pattern} {
  return [string map [list CORNER [dict get {slow SS fast FF} $::corner]] $pattern]
}

set ::sta_continue_on_error 0

# inputs
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/rbe_top/layout/final.v]
set port_netlist [setting FLAT_PORT_NETLIST build/signoff/rbe_port/layout/final.v]
set top_spef [corner_path [setting FLAT_TOP_SPEF build/signoff/rbe_top/parasitics/CORNER.spef]]
set port_spef [corner_path [setting FLAT_PORT_SPEF build/signoff/rbe_port/parasitics/CORNER.spef]]
set sdc_file [setting FLAT_SDC constraints/rbe_top_signoff.sdc]
set clock_mode [setting FLAT_CLOCKS propagated]
set path_count [setting FLAT_PATHS 5]

set port_instances {u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7}
set spef_files [dict create {} $top_spef]
foreach instance $port_instances {
  dict set spef_files $instance $port_spef
}

# A case file may change any of the settings above, for the failure cases under tests.
set case_file [setting FLAT_CASE ""]
if {$case_file ne ""} {
  source $case_file
}

set code [catch {
  if {$mode ni {func shift}} {
    error "unknown mode $mode"
  }
  if {$corner ni {slow fast}} {
    error "unknown corner $corner"
  }
  if {$clock_mode ni {propagated ideal}} {
    error "FLAT_CLOCKS must be propagated or ideal, not $clock_mode"
  }
  file mkdir $out_dir

  set missing {}
  foreach file [concat $lib_files($corner) $sram_libs [list $top_netlist $port_netlist $sdc_file] [dict values $spef_files]] {
    if {![file readable $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    fail inputs "missing [join [lsort -unique $missing] {, }]"
    error "inputs missing"
  }

  # libraries
  foreach lib $lib_files($corner) {
    read_liberty $lib
  }
  # the SRAMs have a typical view only, read at every corner
  foreach lib $sram_libs {
    read_liberty $lib
  }

  # netlists
  # The partition's netlist is read last, because a later module of the same name replaces an
  # earlier one without a word, and the top's netlist may hold an empty rbe_port.
  set text [captured [list read_verilog $top_netlist]]
  append text [captured [list read_verilog $port_netlist]]
  append text [captured {link_design rbe_top}]
  foreach line [warnings_in $text] {
    if {![regexp {^Warning 198: .* module \S+ not found\. Creating black box} $line]} {
      fail link $line
    }
  }

  set found {}
  foreach instance [get_cells -quiet -filter "ref_name == rbe_port" *] {
    lappend found [get_full_name $instance]
  }
  set found [lsort $found]
  if {$found ne [lsort $port_instances]} {
    fail link "partition instances are {$found}, expected {$port_instances}"
  }

  # Every leaf must have a timing view. A cell without one is accepted only when it has no pins
  # at all, as taps, fillers and decaps have, because those are written into the final netlist.
  set leaf_count 0
  set physical [dict create]
  set unlinked {}
  set port_leaves [dict create]
  foreach instance $port_instances {
    dict set port_leaves $instance 0
  }
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf]} {
      continue
    }
    incr leaf_count
    if {[regexp {^(u_port\d+)/} [get_full_name $instance] -> port]} {
      dict incr port_leaves $port
    }
    if {[$instance liberty_cell] ne "NULL"} {
      continue
    }
    set pins [$instance pin_iterator]
    set has_pins [$pins has_next]
    $pins finish
    if {$has_pins} {
      lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
    } else {
      dict incr physical [[$instance cell] name]
    }
  }
  note "cells $leaf_count, [lindex [dict values $port_leaves] 0] in each partition copy, without a timing view and without pins: [expr {[dict size $physical] ? $physical : 0}]"
  if {[llength $unlinked]} {
    fail link "[llength $unlinked] instances without a timing view, first [lrange $unlinked 0 9]"
  }
  if {[llength [lsort -unique [dict values $port_leaves]]] != 1 || [lindex [dict values $port_leaves] 0] == 0} {
    fail link "cells in each partition copy: $port_leaves"
  }

  # parasitics
  read_parasitics $spef_files
  foreach instance $port_instances {
    if {![dict exists $spef_files $instance]} {
      fail parasitics "no parasitics named for $instance"
    }
  }

  # constraints
  # The SDC is read after the parasitics, as the mean clock arrival needs them. They must not be
  # read again to refresh the SDC's set_load, because OpenSTA adds a second read with -path to
  # the first and so doubles every partition net's capacitance.
  # Every object query made while the SDC is read is kept with its count, so that a constraint
  # that matches nothing in the flat netlist can be named. Derates on library cells are kept too.
  set queries {}
  set cell_derates [dict create]
  set reading_sdc 0
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$command ::sta::${command}_unchecked
    proc ::sta::$command {args} [string map [list COMMAND $command] {
      set result [::sta::COMMAND_unchecked {*}$args]
      if {$::reading_sdc} {
        lappend ::queries [list [llength $result] "COMMAND $args"]
      }
      return $result
    }]
  }
  rename ::sta::set_timing_derate_cell_cmd ::sta::set_timing_derate_cell_unchecked
  proc ::sta::set_timing_derate_cell_cmd {cell type path_type transition side derate} {
    dict lappend ::cell_derates [$cell name] [list $type $path_type $side $derate]
    ::sta::set_timing_derate_cell_unchecked $cell $type $path_type $transition $side $derate
  }

  if {$clock_mode eq "propagated"} {
    set ::clock_tree_built 1
  }
  set ::env(SIGNOFF_MODE) $mode
  set reading_sdc 1
  set text [captured [list read_sdc $sdc_file]]
  set reading_sdc 0
  foreach line [warnings_in $text] {
    fail sdc $line
  }
  foreach query $queries {
    lassign $query count command
    if {$count == 0} {
      fail sdc "matches nothing: $command"
    }
  }
  if {$clock_mode eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
  # In the flat netlist the mean clock arrival counts the partitions' registers too.
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    note "port delays of $clock refer to $pin"
  }

  # OpenSTA passes the sides as min and max.
  foreach macro $sram_macros {
    set covered {}
    if {[dict exists $cell_derates $macro]} {
      foreach derate [dict get $cell_derates $macro] {
        lassign $derate type path_type side value
        if {$type eq "cell_delay" && (($side eq "min" && $value <= 0.90) || ($side eq "max" && $value >= 1.10))} {
          lappend covered $side/$path_type
        }
      }
    }
    if {[llength [lsort -unique $covered]] != 4} {
      fail sdc "$macro has a typical view only and no 10% cell derate, early and late, on clock and data"
    }
  }

  # annotation
  # A driver whose net has no load is left out, such as an SRAM read bit that is not used.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set section ""
  set counts [dict create unannotated -1 partial -1]
  set unannotated {}
  set partial {}
  set unloaded 0
  foreach line [split $text \n] {
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts unannotated $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        fail annotation "unknown driver in report: $line"
        continue
      }
      set loads 0
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          if {[[$edges next] role] eq "wire"} {
            incr loads
          }
        }
        $edges finish
      }
      if {$loads} {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
      lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  +(\S+)$} $line]} {
      # loads left out of a partial driver's network, named under it
    } else {
      fail annotation "unparsed line: $line"
    }
  }
  if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
    fail annotation "report_parasitic_annotation gave no count"
  } elseif {[dict get $counts unannotated] != [llength $unannotated] + $unloaded
            || [dict get $counts partial] != [llength $partial]} {
    fail annotation "report_parasitic_annotation listed a different number of drivers than it counted"
  }
  set report [open $out_dir/unannotated.txt w]
  puts $report [join [concat $unannotated $partial] \n]
  close $report
  note "nets without parasitics [llength $unannotated], partly annotated [llength $partial], drivers without load $unloaded"
  if {[llength $unannotated]} {
    fail annotation "[llength $unannotated] nets with a driver and a load have no parasitics, first [lrange $unannotated 0 4]"
  }
  if {[llength $partial]} {
    fail annotation "[llength $partial] nets reach loads outside their parasitics, first [lrange $partial 0 4]"
  }

  # slack
  set boundary_pins {}
  foreach instance $port_instances {
    lappend boundary_pins {*}[get_pins $instance/*]
  }

  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {abs($worst) > 1e20} {
      fail $check "no constrained path"
      continue
    }
    set tns [total_negative_slack -$side]
    set violators [dict create]
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
      if {[get_property $end slack] < 0} {
        dict set violators [get_full_name [get_property $end endpoint]] 1
      }
    }
    note [format "%s worst %.1f ps, TNS %.1f ps, %d violating endpoints" $check $worst $tns [dict size $violators]]
    report_checks -path_delay $side -group_path_count $path_count -fields {slew cap input_pin net} -digits 1 \
      > $out_dir/$check.rpt

    # paths through a partition pin
    set ends {}
    foreach end [find_timing_paths -through $boundary_pins -path_delay $side -group_path_count $path_count] {
      lappend ends [list [get_property $end slack] $end]
    }
    set ends [lsort -real -index 0 $ends]
    if {![llength $ends]} {
      fail $check "no timed path crosses a partition pin"
    }
    foreach item [lrange $ends 0 [expr {$path_count - 1}]] {
      set end [lindex $item 1]
      set route {}
      foreach point [get_property $end points] {
        set where top
        regexp {^(u_port\d+)/} [get_full_name [get_property $point pin]] -> where
        if {[lindex $route end] ne $where} {
          lappend route $where
        }
      }
      note [format "%s crossing %.1f ps, %s to %s, through %s" $check [get_property $end slack] \
              [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
              [join $route { > }]]
    }
    report_checks -through $boundary_pins -path_delay $side -group_path_count $path_count \
      -fields {slew cap input_pin net} -digits 1 > $out_dir/${check}_crossing.rpt

    if {$worst < 0} {
      fail $check [format "worst slack %.1f ps, %d violating endpoints" $worst [dict size $violators]]
    }
  }
} message]

if {$code} {
  if {$message ne "inputs missing"} {
    fail sta [lindex [split $message \n] 0]
  }
}
if {$clock_mode eq "ideal"} {
  fail clocks "ideal, which serves a trial on placed netlists only"
}
if {[llength $failures]} {
  note "FAIL ([join [lsort -unique $failures] {, }])"
  exit 1
}
note PASS
exit 0
