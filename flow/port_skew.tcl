# port register skew
# Sourced by the clock tree step once the tree is built and propagated. Port budgets count from the
# mean clock arrival of the registers on port paths, and each of those registers must be clocked
# within 5% of the period of that mean. A register that the tree clocks early gets a delay buffer
# on its clock pin, shared with the early port registers of its leaf net, and the arrivals are
# measured again.

source flow/port_registers.tcl

set skew_registers [port_registers $block]
set skew_master [[ord::get_db] findMaster $port_skew_buffer]
set dbu [$block getDbUnitsPerMicron]
set trimmed 0

for { set round 1 } { $round <= $port_skew_rounds } { incr round } {
  estimate_parasitics -placement
  set arrivals [port_register_arrivals $skew_registers slow]
  set early_pins {}
  dict for {clock registers} $arrivals {
    set times [dict values $registers]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set spread_low [expr { ([tcl::mathfunc::min {*}$times] - $mean) * 1e12 }]
    set spread_high [expr { ([tcl::mathfunc::max {*}$times] - $mean) * 1e12 }]
    puts [format "port registers of %s, round %d: %d, mean %.1f ps, from %+.1f to %+.1f ps" \
      $clock $round [llength $times] [expr { $mean * 1e12 }] $spread_low $spread_high]
    dict for {name time} $registers {
      if { ($mean - $time) * 1e12 > $port_skew_trim } {
        set iterm [[dict get $skew_registers $name] findITerm CLK]
        dict lappend early_pins [[$iterm getNet] getName] $iterm
      }
    }
  }
  if { [dict size $early_pins] == 0 || $round == $port_skew_rounds } {
    break
  }

  # one delay buffer for the early registers of each leaf net
  dict for {net_name iterms} $early_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr { $x + $pin_x / [llength $iterms] }]
      set y [expr { $y + $pin_y / [llength $iterms] }]
    }
    set pins [lmap iterm $iterms { sta::find_pin [[$iterm getInst] getName]/CLK }]
    insert_buffer -buffer_cell $port_skew_buffer -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name port_skew_${round}_$trimmed -net_name port_skew_net_${round}_$trimmed
    incr trimmed
  }
}
puts "port register skew: $trimmed delay buffers"
