# port register skew
# Port budgets count from the mean clock arrival of the registers on port paths, and each of those
# registers must be clocked within 5% of the period of that mean. A register that the tree clocks
# early gets a delay buffer on its clock pin, shared with the early port registers of its leaf net.
# The clock tree step trims on placement-estimated wires; the global-route step trims again on the
# routed wires, since routing lengthened the mean and left a register on a short branch early
# (57.2 ps at sign-off in the closure run, against 36.0 ps of spread at the tree step).

source flow/port_registers.tcl

set skew_registers [port_registers $block]
set port_skew_inserted 0

# Measures the port registers' arrivals at SS on the parasitics already estimated and, if insert
# is set, puts a delay buffer ahead of the early registers of each leaf net. Returns the number of
# leaf nets with early registers.
proc trim_port_skew { stage round insert } {
  global skew_registers port_skew_buffer port_skew_trim port_skew_inserted
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set arrivals [port_register_arrivals $skew_registers slow]
  set early_pins {}
  dict for {clock registers} $arrivals {
    set times [dict values $registers]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set spread_low [expr { ([tcl::mathfunc::min {*}$times] - $mean) * 1e12 }]
    set spread_high [expr { ([tcl::mathfunc::max {*}$times] - $mean) * 1e12 }]
    puts [format "port registers of %s, %s round %d: %d, mean %.1f ps, from %+.1f to %+.1f ps" \
      $clock $stage $round [llength $times] [expr { $mean * 1e12 }] $spread_low $spread_high]
    dict for {name time} $registers {
      if { ($mean - $time) * 1e12 > $port_skew_trim } {
        set iterm [[dict get $skew_registers $name] findITerm CLK]
        dict lappend early_pins [[$iterm getNet] getName] $iterm
      }
    }
  }
  if { !$insert } {
    return [dict size $early_pins]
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
      -buffer_name port_skew_${stage}_${round}_$port_skew_inserted \
      -net_name port_skew_net_${stage}_${round}_$port_skew_inserted
    incr port_skew_inserted
  }
  return [dict size $early_pins]
}
