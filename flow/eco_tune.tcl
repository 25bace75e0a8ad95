# routed ECO, ninth round: threshold flavours of registers and data cells on the eighth round's
# extraction, no wire moved
# The eighth round (flow/eco_mend.tcl) chose register flavours one register at a time, reading the
# slack after each swap from the timer's incremental update. That update is not to be trusted
# right after a swap: the round's own report after the register step read -1,092.9 ps of setup at
# SS, and the next report, after the hold padding, -2.3 ps, as the seventh round had seen (-1,504 ps
# after its first pass). On the eighth round's extraction 280 registers had taken RVT, whose setup
# time at SS is about twice the LVT one (35.1 ps at g_port_regs[4].u_host_bisnp.out_data[63]), and
# setup at SS was -5.0 ps. This round:
#   1. runs the seventh round's data-cell passes (flow/eco_swap.tcl) on the eighth round's layout;
#   2. gives each register whose data pin is within tune_flop_target ps of a miss the flavour with
#      the best of that pin's setup and hold slack, as the eighth round does, where its output's
#      slacks stay at tune_flop_q_margin ps or more (or no worse than they were);
#   3. times the whole layout again from scratch and returns every register whose data pin's slack
#      is then below what it was before step 2, or whose output's slack fell below the margin, to
#      its flavour of before, and times again;
#   4. runs the data-cell passes once more.

foreach {name value} {tune_flop_target 1.0 tune_flop_q_margin 10.0} {
  if { ![info exists $name] } {
    set $name $value
  }
}
set swap_source 5_10_mend.odb
set swap_parasitics 5_10_mend_after
set swap_output 5_11_tune.odb
source flow/eco_swap.tcl

proc tune_pin_slack { inst pin_name } {
  set pin [sta::find_pin [$inst getName]/$pin_name]
  return [expr { min([get_property $pin slack_max], [get_property $pin slack_min]) }]
}

proc tune_flop_outputs { inst } {
  set worst 1e9
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [[$inst findITerm [$mterm getName]] getNet] == "NULL" } {
      continue
    }
    set worst [expr { min($worst, [tune_pin_slack $inst [$mterm getName]]) }]
  }
  return $worst
}

proc tune_registers { } {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    if { [$inst findITerm CLK] != "NULL" && [$inst findITerm D] != "NULL"
         && [regexp {^(SDF[A-Za-z0-9]+_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour] } {
      lappend registers [list $inst $stem $flavour]
    }
  }
  return $registers
}

# 2. register flavours
sta::delays_invalid
set before {}
set candidates {}
foreach register [tune_registers] {
  lassign $register inst stem flavour
  set slack [tune_pin_slack $inst D]
  if { $slack < $tune_flop_target } {
    lappend candidates $register
    dict set before [$inst getName] [list $slack ${stem}$flavour [tune_flop_outputs $inst]]
  }
}
set changed 0
foreach candidate $candidates {
  lassign $candidate inst stem flavour
  set best_name [[$inst getMaster] getName]
  set best [tune_pin_slack $inst D]
  set floor [expr { min($tune_flop_q_margin, [tune_flop_outputs $inst]) }]
  foreach choice {L R SL} {
    if { $choice eq $flavour } {
      continue
    }
    set master [[ord::get_db] findMaster ${stem}$choice]
    if { $master == "NULL" || [llength [get_lib_cells -quiet */${stem}$choice]] == 0 } {
      continue
    }
    $inst swapMaster $master
    set score [tune_pin_slack $inst D]
    if { $score > $best + 0.5 && [tune_flop_outputs $inst] >= $floor } {
      set best $score
      set best_name ${stem}$choice
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_name]
  if { $best_name ne "${stem}$flavour" } {
    incr changed
  }
}
puts "tune: [llength $candidates] registers within $tune_flop_target ps of a miss at the data pin, $changed took another flavour"

# 3. the choices checked on a timing from scratch
sta::delays_invalid
set reverted 0
set by_flavour {}
dict for {name entry} $before {
  lassign $entry slack master_name outputs
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] eq $master_name } {
    continue
  }
  if { [tune_pin_slack $inst D] < $slack
       || [tune_flop_outputs $inst] < min($tune_flop_q_margin, $outputs) } {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr reverted
  } else {
    dict incr by_flavour "[regsub {^.*_} $master_name {}]>[regsub {^.*_} [[$inst getMaster] getName] {}]"
  }
}
sta::delays_invalid
puts "tune: $reverted registers returned to their flavour on the timing from scratch, kept: [lsort -stride 2 -index 0 $by_flavour]"
eco_report tune_registers

# 4. data cells again
for { set pass 1 } { $pass <= $swap_passes } { incr pass } {
  set setup_changed [swap_setup_pass]
  set hold_changed [swap_hold_pass]
  sta::delays_invalid
  puts "tune pass $pass: $setup_changed cells faster for setup, $hold_changed cells slower for hold"
  eco_report tune_pass$pass
  if { $setup_changed + $hold_changed == 0 } {
    break
  }
}
set counts {}
foreach register [tune_registers] {
  dict incr counts [lindex $register 2]
}
puts "tune: registers by flavour [lsort -stride 2 -index 0 $counts]"
write_stage_db $swap_output
