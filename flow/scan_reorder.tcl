# scan chains by clock arrival
# Sourced by the clock tree step once the tree is built and propagated. Each chain keeps its flops
# and is threaded again, leaf net by leaf net, from the latest clock arrival to the earliest, so
# that no chain link is launched before its capturing flop is clocked. Within a leaf net the flops
# keep their order by location. A link between flops of one leaf sees only that net's skew. The
# chain is cut into windows of scan_reorder_window along its stripe, and the leaf nets are
# ordered within each window, so that no link runs further than about one window.
# Buffers that fed only the old links are removed by the global route step, ahead of any timing:
# destroying them here, with the timing graph built, crashes the repair that follows.

source flow/scan_common.tcl
set scan_chain_limit 800
set scan_band [expr { round(4.32 * [$block getDbUnitsPerMicron]) }]

# fast-corner arrival at every register clock pin
set arrival {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners fast]
  }
}

set links 0
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  lassign [scan_chain_flops $block $chain $scan_chain_limit] ended flops
  if { !$ended } {
    utl::error FLW 411 "scan chain $chain breaks after [llength $flops] flops"
  }

  # leaf nets, latest first
  set leaves {}
  foreach inst $flops {
    set name [$inst getName]
    if { ![dict exists $arrival $name] } {
      utl::error FLW 412 "no clock arrival at $name"
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y [dict get $arrival $name]]
  }
  set window [expr { round($scan_reorder_window * [$block getDbUnitsPerMicron]) }]
  set keyed {}
  dict for {leaf members} $leaves {
    set total 0.0
    set height 0
    foreach member $members {
      set total [expr { $total + [lindex $member 3] }]
      set height [expr { $height + [lindex $member 2] }]
    }
    set mean_arrival [expr { $total / [llength $members] }]
    lappend keyed [list [expr { $height / [llength $members] / $window }] $mean_arrival $members]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -decreasing -index 1 $keyed]] {
    lappend order {*}[scan_order [lindex $entry 2] $scan_band]
  }

  scan_connect $block $chain $order
  incr links [llength $order]
  puts [format "scan chain %d: %d flops on %d leaf nets, arrivals %.1f to %.1f ps" $chain [llength $order] \
    [dict size $leaves] [expr { [lindex [lsort -real -index 1 $keyed] end 1] * 1e12 }] [expr { [lindex [lsort -real -index 1 $keyed] 0 1] * 1e12 }]]
}
puts "scan chains reordered: $links flops"
