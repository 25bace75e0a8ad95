# procedures shared by the scan steps: stitching at placement, reordering after the clock tree
# and the chain check

# the clock port behind a register's clock pin, through tree buffers and clock gates
proc scan_clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    set bterms [$net getBTerms]
    if { $bterms != {} } {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match BUF* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_order { flops band } {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr { $y / $band }]
    lappend keyed [list [expr { $row * 4000000 + ($row % 2 ? 2000000 - $x : $x) }] $inst]
  }
  return [lmap entry [lsort -index 0 -integer $keyed] { lindex $entry 1 }]
}

# A chain runs away from its pins through the western half of its flops and back through the
# eastern half, so that both its first and its last flop stand near the scan ports.
proc scan_loop_order { flops band pin_y } {
  set by_x [lsort -index 1 -integer $flops]
  set half [expr { [llength $by_x] / 2 }]
  set out [scan_order [lrange $by_x 0 [expr { $half - 1 }]] $band]
  set back [lreverse [scan_order [lrange $by_x $half end] $band]]
  set heights [lsort -integer [lmap flop $flops { lindex $flop 2 }]]
  set middle [lindex $heights [expr { [llength $heights] / 2 }]]
  if { $pin_y > $middle } {
    set out [lreverse $out]
    set back [lreverse $back]
  }
  return [concat $out $back]
}

# An input buffer from buffer_ports stands behind scan_in, and scan_out is tied low in the RTL,
# possibly behind an output buffer; the tie cell goes and the chain end takes its place. A scan_in
# port that placement left unbuffered, because nothing read it before stitching, gets a buffer of
# its own at the pin.
proc scan_input_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 313 "no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [$iterm getMTerm] == [[$inst findITerm A] getMTerm] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer_name [string map {[ _ ] _} ${name}_buffer]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::port_buffer 0]] $buffer_name]
  set buffered [odb::dbNet_create $block ${buffer_name}_net]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  return $buffered
}

# the pin that the chain end drives: the port, or the input of its port buffer
proc scan_output_load { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 314 "no port $name"
  }
  set load $bterm
  set net [$bterm getNet]
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set load [[$driver getInst] findITerm A]
    set driver [[$load getNet] getFirstOutput]
  }
  return $load
}

# scan loads of a net: SI pins and output ports, through the buffers of repair
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  while { $pending != {} } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match SDF* $master_name] && [[$iterm getMTerm] getName] == "SI" } {
        lappend loads $iterm
      } elseif { [string match BUF* $master_name] && [$iterm isInputSignal] } {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $loads
}

# flops of a chain in order, from its scan_in port to its scan_out port
proc scan_chain_flops { block chain limit } {
  set out_name "$::scan_out_port\[$chain\]"
  set net [[$block findBTerm "$::scan_in_port\[$chain\]"] getNet]
  set flops {}
  while { $net != "NULL" && [llength $flops] <= $limit } {
    set loads [scan_loads $net]
    set names [lmap load $loads { $load getName }]
    if { [lsearch -exact $names $out_name] >= 0 } {
      return [list 1 $flops]
    }
    if { [llength $loads] != 1 || ![string match *SI [lindex $names 0]] } {
      return [list 0 $flops]
    }
    set inst [[lindex $loads 0] getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return [list 0 $flops]
}

# threads a chain through its flops in the given order
proc scan_connect { block chain members } {
  set net [scan_input_net $block "$::scan_in_port\[$chain\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block scan_link_[$inst getName]]
      $output connect $net
    }
  }
  set load [scan_output_load $block "$::scan_out_port\[$chain\]"]
  $load disconnect
  $load connect $net
}

# buffers and ties left without loads, port buffers aside
proc remove_unloaded_drivers { block } {
  set removed 0
  set changed 1
  while { $changed } {
    set changed 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if { ![string match BUF* $master_name] && ![string match TIE* $master_name] } {
        continue
      }
      set output "NULL"
      set port_buffer 0
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          set output [$iterm getNet]
        } elseif { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getBTerms] != {} } {
          set port_buffer 1
        }
      }
      if { $port_buffer } {
        continue
      }
      if { $output != "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1 } {
        continue
      }
      odb::dbInst_destroy $inst
      if { $output != "NULL" } {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}
