# scan chains by clock arrival
# Sourced by the clock tree step once the tree is built and propagated. Each chain keeps its flops
# and is threaded again, leaf net by leaf net, from the latest clock arrival to the earliest, so
# that no chain link is launched before its capturing flop is clocked. Within a leaf net the flops
# keep their order by location. A link between flops of one leaf sees only that net's skew. The
# chain is cut into windows of scan_reorder_window along its path, and the leaf nets are ordered
# within each window, so that no link runs further than about one window and the chain keeps
# its ends by the scan ports.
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

  # windows along the chain, then leaf nets within each window, latest first
  set window [expr { round($scan_reorder_window * [$block getDbUnitsPerMicron]) }]
  set windows {}
  set members {}
  foreach inst $flops {
    set name [$inst getName]
    if { ![dict exists $arrival $name] } {
      utl::error FLW 412 "no clock arrival at $name"
    }
    lassign [$inst getLocation] x y
    if { $members != {} && abs($x - $start_x) + abs($y - $start_y) > $window } {
      lappend windows $members
      set members {}
    }
    if { $members == {} } {
      set start_x $x
      set start_y $y
    }
    lappend members [list $inst $x $y [dict get $arrival $name]]
  }
  lappend windows $members

  set order {}
  set leaf_count 0
  set early 1.0
  set late -1.0
  foreach members $windows {
    set leaves {}
    foreach member $members {
      dict lappend leaves [[[[lindex $member 0] findITerm CLK] getNet] getName] $member
    }
    set keyed {}
    dict for {leaf leaf_members} $leaves {
      set total 0.0
      foreach member $leaf_members {
        set total [expr { $total + [lindex $member 3] }]
      }
      set mean_arrival [expr { $total / [llength $leaf_members] }]
      set early [expr { min($early, $mean_arrival) }]
      set late [expr { max($late, $mean_arrival) }]
      lappend keyed [list $mean_arrival $leaf_members]
    }
    foreach entry [lsort -real -decreasing -index 0 $keyed] {
      lappend order {*}[scan_order [lindex $entry 1] $scan_band]
    }
    incr leaf_count [dict size $leaves]
  }

  scan_connect $block $chain $order
  incr links [llength $order]
  puts [format "scan chain %d: %d flops in %d windows on %d leaf nets, arrivals %.1f to %.1f ps" $chain \
    [llength $order] [llength $windows] $leaf_count [expr { $early * 1e12 }] [expr { $late * 1e12 }]]
}
puts "scan chains reordered: $links flops"
