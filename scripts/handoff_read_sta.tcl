# HANDOFF_DIR=dir SDC_MODE=func|shift CORNER=slow|typical|fast sta -no_init -exit scripts/handoff_read_sta.tcl
# Reads the top's hand-off netlist, the partition's Liberty, the top's SPEF and the written SDC of
# one mode and corner together, as a user of the views would, with the kit's cell libraries.
source flow/rbe_top/config.tcl
source flow/scripts/platform.tcl

set dir $::env(HANDOFF_DIR)
set mode $::env(SDC_MODE)
set corner $::env(CORNER)
set sdc $dir/rbe_top/rbe_top_${mode}_$corner.sdc
set spef $dir/rbe_top/rbe_top.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef $::env(HANDOFF_SPEF)
}
set failures {}
set ::sta_continue_on_error 0

proc note {text} {
  puts "handoff_read_sta $::mode $::corner: $text"
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

# a reader's warnings and errors are caught and judged
proc judge {stage lines} {
  if {[llength $lines]} {
    fail "$stage: [llength $lines] warnings or errors, the first: [lindex $lines 0]"
  }
}

proc captured {script} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    return -code error $message
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

set code [catch {
  foreach file [list $dir/rbe_top/rbe_top.v $spef $sdc $dir/rbe_top/rbe_top_$corner.lib] {
    if {![file readable $file]} {
      error "$file does not exist"
    }
  }

  # libraries
  foreach lib [concat $lib_files($corner) $sram_libs [list $dir/rbe_port/rbe_port_$corner.lib]] {
    read_liberty $lib
  }

  # netlist
  set messages [captured [list read_verilog $dir/rbe_top/rbe_top.v]]
  lappend messages {*}[captured {link_design rbe_top}]
  judge netlist $messages
  set leaves 0
  set unlinked 0
  foreach instance [get_cells *] {
    incr leaves
    set pins [$instance pin_iterator]
    if {[$instance liberty_cell] eq "NULL" && [$pins has_next]} {
      incr unlinked
    }
    $pins finish
  }
  set partitions [llength [get_cells -quiet -filter "ref_name == rbe_port" *]]
  note "$leaves instances, $partitions rbe_port, $unlinked without a timing view"
  if {$unlinked || $partitions != 8} {
    fail "netlist: $unlinked instances without a timing view, $partitions partitions"
  }

  # parasitics
  judge parasitics [captured [list read_spef $spef]]
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  puts -nonewline $report
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "report_parasitic_annotation gave no count"
  }
  note "$unannotated drivers unannotated, $partial partly annotated"
  if {$unannotated || $partial} {
    fail "parasitics: $unannotated drivers unannotated, $partial partly annotated"
  }

  # constraints
  judge sdc [captured [list read_sdc $sdc]]
  judge report_checks [captured {report_checks -path_delay min_max -format end}]
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "timing: no constrained path"
  }
  note [format "setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]

  # the top's own timing view
  judge liberty [captured [list read_liberty $dir/rbe_top/rbe_top_$corner.lib]]
  if {[get_lib_cells -quiet rbe_top_$corner/rbe_top] eq ""} {
    error "rbe_top_$corner.lib has no cell rbe_top"
  }
  set missing 0
  foreach port [get_ports *] {
    if {[get_lib_pins -quiet rbe_top_$corner/rbe_top/[get_full_name $port]] eq ""} {
      incr missing
    }
  }
  note "rbe_top_$corner.lib: [llength [get_ports *]] ports of the netlist, $missing missing"
  if {$missing} {
    fail "liberty: $missing ports of the netlist are missing from rbe_top_$corner.lib"
  }
} message]

if {$code} {
  fail [lindex [split $message \n] 0]
}
if {[llength $failures]} {
  puts "handoff_read_sta $mode $corner FAIL: [llength $failures] faults"
  exit 1
}
puts "handoff_read_sta $mode $corner PASS"
exit 0
