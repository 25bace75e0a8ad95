# clock gates and leaf drivers re-cut on the routed wires
# The tree step cuts the delay lines on placement estimates, and the routed wires move the
# arrivals by more than a stage. Each port register is traced up its clock path to the cell that
# hangs on a delay line: a clock gate on a branch buffer, or a group's leaf driver on a stage net.
# Where the mean arrival of that cell's port registers at SS lies more than clock_recut_threshold
# from their target, the cell moves to the stage of its line that brings them nearest it, with
# both corners' errors weighed as at the tree step. The routed ECO sources this on extracted
# wires (flow/eco_recut.tcl); the global-route step sources it too.

source flow/port_registers.tcl

# At global route the re-cut is not run. Its edits inside the incremental round left the wire
# estimates inconsistent in the third closure build (EST-0104 at the input-hold step's estimate,
# and none with the re-cut left out), and the routed ECO re-cuts on extracted wires, which the
# global-route estimates missed by up to 60 ps. The global-route threshold and rounds stay in the
# settings.
if { ![info exists clock_recut_parasitics] } {
  puts "clock recut: not run at global route"
  return
}

set recut_dbu [$block getDbUnitsPerMicron]
set recut_line_master [[ord::get_db] findMaster $clock_line_buffer]
set recut_branch_master [[ord::get_db] findMaster $cts_buffer]
set recut_index 0

# the line and stage that drive a net, or {} when its driver is no line stage or tap
proc recut_stage_of { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if { [$inst getMaster] == $::recut_line_master
       && [regexp {^((?:core|ring)_clk_(?:west|east|ring)\d+)_(\d+)$} $name -> line stage] } {
    return [list $line $stage]
  }
  # a tap: stage 0 of the line whose first buffer it feeds
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [$load getMaster] == $::recut_line_master
         && [regexp {^((?:core|ring)_clk_(?:west|east|ring)\d+)_1$} [$load getName] -> line] } {
      return [list $line 0]
    }
  }
  return {}
}

proc recut_stage_net { line stage } {
  set first [[ord::get_db_block] findInst ${line}_1]
  if { $stage == 0 } {
    return [[$first findITerm A] getNet]
  }
  set inst [[ord::get_db_block] findInst ${line}_$stage]
  if { $inst == "NULL" } {
    return "NULL"
  }
  return [[$inst findITerm Y] getNet]
}

proc recut_stage_count { line } {
  set stage 0
  while { [[ord::get_db_block] findInst ${line}_[expr { $stage + 1 }]] != "NULL" } {
    incr stage
  }
  return $stage
}

# arrival of a stage's clock at SS and FF, at its driver's output; a stage past the line's last
# buffer is predicted from the line's mean stage delay
proc recut_stage_arrival { line stage clock } {
  set count [recut_stage_count $line]
  if { $stage <= $count } {
    set driver [[recut_stage_net $line $stage] getFirstOutput]
    set pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { [dict exists $found $clock] } {
      return [dict get $found $clock]
    }
    # a stage added in this round has no arrival yet, and is predicted like one past the end
    set count [expr { $stage - 1 }]
  }
  if { $stage > $count } {
    set last [recut_stage_arrival $line $count $clock]
    set first [recut_stage_arrival $line [expr { $count > 1 ? 1 : 0 }] $clock]
    set steps [expr { $count > 1 ? $count - 1 : 1 }]
    set predicted {}
    dict for {corner time} $last {
      set step [expr { ($time - [dict get $first $corner]) / $steps }]
      dict set predicted $corner [expr { $time + ($stage - $count) * $step }]
    }
    return $predicted
  }
}

# The global-route step removes the stages past the last one that clocks anything, so a cell that
# must move later than its line's end gets the missing stages back, on the line's own pitch: each
# new stage stands one pitch above the last and on the column of the stage two below it.
proc recut_extend_line { line stage } {
  set block [ord::get_db_block]
  set count [recut_stage_count $line]
  set dbu [$block getDbUnitsPerMicron]
  for { set next [expr { $count + 1 }] } { $next <= $stage } { incr next } {
    set previous [$block findInst ${line}_[expr { $next - 1 }]]
    lassign [$previous getLocation] x y
    if { $next > 2 } {
      set x [lindex [[$block findInst ${line}_[expr { $next - 2 }]] getLocation] 0]
    } else {
      set x [expr { $x + round(1.08 * $dbu) }]
    }
    set input [[$previous findITerm Y] getNet]
    set inst [odb::dbInst_create $block $::recut_line_master ${line}_$next]
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_${line}_$next]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x [expr { $y + round($::clock_line_pitch * $dbu) }]
    $inst setPlacementStatus PLACED
    puts "clock recut: ${line}_$next added to the line"
  }
  return [recut_stage_net $line $stage]
}

# {kind cell line stage}: the cell that hangs on a line above a register, as a gate on a branch
# buffer or a leaf driver on a stage net; {} when the trace finds neither
proc recut_unit { register } {
  set inst $register
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" || [$input getNet] == "NULL" } {
      return {}
    }
    set net [$input getNet]
    set found [recut_stage_of $net]
    if { $found != {} } {
      return [concat leaf [list $inst] $found]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return {}
    }
    set parent [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] && [string match *gates* [$parent getName]] } {
      set found [recut_stage_of [[$parent findITerm A] getNet]]
      if { $found != {} } {
        return [concat gate [list $inst] $found]
      }
    }
    set inst $parent
  }
  return {}
}

# the arrival that a line's port registers aim at: their clock's mean, unless the caller has
# defined its own recut_target first
if { [info commands recut_target] == "" } {
  proc recut_target { clock line corner mean } {
    return $mean
  }
}

# One round: measures, and moves the cells whose port registers are off by more than the
# threshold from their target. Returns the number of cells moved.
proc clock_recut_round { round } {
  set block [ord::get_db_block]
  set registers [port_registers $block]
  set arrivals {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if { [dict exists $registers $name] } {
        dict set arrivals $clock $name $corners
      }
    }
  }

  set moved 0
  dict for {clock by_register} $arrivals {
    set mean {}
    foreach corner {slow fast} {
      set values [lmap {name corners} $by_register { dict get $corners $corner }]
      dict set mean $corner [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    }
    # registers by the cell that hangs on a line above them
    set units {}
    set untraced 0
    dict for {name corners} $by_register {
      set unit [recut_unit [$block findInst $name]]
      if { $unit == {} } {
        incr untraced
        continue
      }
      dict lappend units $unit $corners
    }
    set off 0
    dict for {unit members} $units {
      lassign $unit kind cell line stage
      foreach corner {slow fast} {
        set values [lmap corners $members { dict get $corners $corner }]
        set target [recut_target $clock $line $corner [dict get $mean $corner]]
        set offset($corner) [expr { [tcl::mathop::+ {*}$values] / [llength $values] - $target }]
      }
      if { abs($offset(slow)) * 1e12 <= $::clock_recut_threshold } {
        continue
      }
      incr off
      set now [recut_stage_arrival $line $stage $clock]
      set best $stage
      set best_error [expr { max(abs($offset(slow)), abs($offset(fast))) }]
      for { set candidate 0 } { $candidate <= $::clock_line_stages } { incr candidate } {
        set then [recut_stage_arrival $line $candidate $clock]
        set error 0.0
        foreach corner {slow fast} {
          set error [expr { max($error, abs($offset($corner) + [dict get $then $corner] - [dict get $now $corner])) }]
        }
        if { $error < $best_error - $::clock_gate_move_gain * 1e-12 } {
          set best $candidate
          set best_error $error
        }
      }
      puts [format "clock recut %d: %s %s, %d port registers %+.1f / %+.1f ps (slow / fast), stage %d to %d" \
        $round $kind [$cell getName] [llength $members] [expr { $offset(slow) * 1e12 }] \
        [expr { $offset(fast) * 1e12 }] $stage $best]
      if { $best == $stage } {
        continue
      }
      set target [recut_extend_line $line $best]
      if { $kind == "leaf" } {
        [$cell findITerm A] disconnect
        [$cell findITerm A] connect $target
      } else {
        # the gate gets a branch buffer of its own beside the target stage's driver
        set driver [[$target getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        set name [$driver getName]_regates$::recut_index
        incr ::recut_index
        set buffer [odb::dbInst_create $block $::recut_branch_master $name]
        [$buffer findITerm A] connect $target
        set branch [odb::dbNet_create $block clknet_$name]
        $branch setSigType CLOCK
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [expr { $x - round(1.08 * $::recut_dbu) }] $y
        $buffer setPlacementStatus PLACED
        [$cell findITerm CLK] disconnect
        [$cell findITerm CLK] connect $branch
        # A branch buffer left without loads stays until the routed ECO removes it: destroyed
        # inside global route's incremental round, it left the wire estimates inconsistent
        # (EST-0104 at the next estimate after detailed placement).
      }
      incr moved
    }
    puts [format "clock recut %d, %s: mean %.1f / %.1f ps, %d cells off by more than %.1f ps, %d registers untraced" \
      $round $clock [expr { [dict get $mean slow] * 1e12 }] [expr { [dict get $mean fast] * 1e12 }] \
      $off $::clock_recut_threshold $untraced]
  }
  return $moved
}

# After each round that moved a cell, the wires are estimated again by the caller's choice. The
# routed ECO re-cuts once on extracted wires and sets clock_recut_parasitics empty, so that its
# extraction stands until the layout is routed again.
for { set round 1 } { $round <= $clock_recut_rounds } { incr round } {
  if { [clock_recut_round $round] == 0 } {
    break
  }
  if { $clock_recut_parasitics != "" } {
    estimate_parasitics $clock_recut_parasitics
  }
}
