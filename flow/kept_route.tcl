# Routing of an ECO's changed nets with every other wire kept
# The router, given a routed database, moves the neighbours of the nets that it routes, the clock
# trunks among them, and an incremental detailed route of the top did not converge (519,383
# markers at 30% of its first pass). A full re-route moved the top's clock lines by -42 to +23 ps
# (runs/top_clock_alignment.rst). Here only the nets that an ECO changed are routed, and every
# other net keeps its wires exactly:
#   1. the ECO session records each net's pins before its edits (kept_signatures), finds the nets
#      whose pins changed, moved or were resized after them (kept_changed_nets), clears their
#      wires, and writes the patched layout as DEF (kept_write);
#   2. a scratch session reads that DEF, turns every other routed net into a special net whose
#      wires are the same shapes as special wiring, and writes it again (mode convert);
#   3. a second scratch session reads the converted DEF, in which the router sees the kept wires
#      as fixed shapes, routes the changed nets globally and in detail, and writes them (mode
#      route);
#   4. a last session puts the routed nets' wiring into the patched DEF in place of their empty
#      entries, reads it into a new database and checks that every kept net has the shapes it had
#      and that each changed net is routed (mode splice).
# Each scratch session is started from a DEF, since the router is run on special nets made in the
# session that reads them. Modes 2 to 4 run this file with KEPT_MODE set; the ECO script sources it
# for the procedures of step 1.

# {inst mterm master x y orient} of each pin of a net, with its ports, sorted
proc kept_signature { net } {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend items [list [$bterm getName]]
  }
  return [lsort $items]
}

proc kept_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set signatures [$net getName] [kept_signature $net]
  }
  return $signatures
}

# the nets to route: signal nets that are new, lost their wires, or whose pins changed; their
# wires are cleared
proc kept_changed_nets { before } {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$net getName]
    set pins [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] }]
    if { $pins < 2 } {
      continue
    }
    if { ![dict exists $before $name] || [dict get $before $name] ne [kept_signature $net]
         || [$net getWire] == "NULL" } {
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

proc kept_lefs { } {
  return [concat [list $::tech_lef] $::cell_lefs $::sram_lefs $::extra_lefs]
}

# step 1's output: the patched DEF, the list of changed nets, and every other routed net's shapes
# as they stand in the database, which the splice compares against
proc kept_write { dir changed } {
  file mkdir $dir
  write_def $dir/patched.def
  set file [open $dir/changed.txt w]
  puts $file [join $changed "\n"]
  close $file
  set names {}
  foreach name $changed {
    dict set names $name 1
  }
  set file [open $dir/kept_shapes.txt w]
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" || [dict exists $names [$net getName]] } {
      continue
    }
    puts $file [list [$net getName] [kept_wire_shapes $net]]
    incr kept
  }
  close $file
  return $kept
}

proc kept_read_list { path } {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

# every shape of a net's wire as {layer x0 y0 x1 y1} or {via name x y}, by the wire's paths
proc kept_wire_shapes { net } {
  set shapes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc kept_special_shapes { net } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via == "NULL" } {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        lappend shapes [list via [$via getName] $x $y]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

if { ![info exists ::env(KEPT_MODE)] } {
  return
}

source flow/pnr_setup.tcl
set kept_dir $::env(KEPT_DIR)
foreach lef [kept_lefs] {
  read_lef $lef
}
set tech [[ord::get_db] getTech]

switch $::env(KEPT_MODE) {
  convert {
    read_def $kept_dir/patched.def
    set block [ord::get_db_block]
    set changed {}
    foreach name [kept_read_list $kept_dir/changed.txt] {
      dict set changed $name 1
    }
    set kept 0
    foreach net [$block getNets] {
      if { [$net isSpecial] || [$net getWire] == "NULL" } {
        continue
      }
      # a kept net that an earlier pass gave up (rip.txt) is routed again from scratch
      if { [dict exists $changed [$net getName]] } {
        odb::dbWire_destroy [$net getWire]
        continue
      }
      set shapes [kept_wire_shapes $net]
      odb::dbWire_destroy [$net getWire]
      set swire [odb::dbSWire_create $net ROUTED]
      foreach shape $shapes {
        if { [lindex $shape 0] eq "via" } {
          lassign $shape - name x y
          set via [$tech findVia $name]
          if { $via == "NULL" } {
            set via [$block findVia $name]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          lassign $shape layer x0 y0 x1 y1
          odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
        }
      }
      $net setSpecial
      foreach iterm [$net getITerms] {
        $iterm setSpecial
      }
      incr kept
    }
    write_def $kept_dir/converted.def
    puts "kept route: $kept nets kept as special wiring, [dict size $changed] to route"
  }
  route {
    read_def $kept_dir/converted.def
    set block [ord::get_db_block]
    set report_dir $kept_dir
    set_routing_layers -signal M2-$top_routing_layer -clock $clock_routing_layers
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $kept_dir/congestion.rpt -verbose
    set_routing_layers -signal M2-$top_routing_layer
    set iterations 64
    if { [info exists ::env(KEPT_ITERATIONS)] } {
      set iterations $::env(KEPT_ITERATIONS)
    }
    file delete $kept_dir/drc.rpt $kept_dir/rip.txt
    detailed_route -output_drc $kept_dir/drc.rpt -droute_end_iter $iterations -verbose 1
    # markers against a kept wire, which the router cannot move: that net is routed again in the
    # next pass (the make rule runs up to three)
    set markers 0
    set rip {}
    if { [file exists $kept_dir/drc.rpt] } {
      set report [open $kept_dir/drc.rpt]
      set text [read $report]
      close $report
      set markers [regexp -all -line {^\s*violation type:} $text]
      foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if { $net != "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
          dict set rip $name 1
        }
      }
    }
    if { [dict size $rip] > 0 } {
      set file [open $kept_dir/rip.txt w]
      puts $file [join [dict keys $rip] "\n"]
      close $file
    }
    write_def $kept_dir/routed.def
    puts "kept route: $markers markers, [dict size $rip] kept nets among them to route again"
  }
  splice {
    # the routed nets' entries, by name, from the NETS section of the routed DEF
    proc kept_net_entries { path } {
      set file [open $path]
      set entries {}
      set inside 0
      set current ""
      while { [gets $file line] >= 0 } {
        if { !$inside } {
          if { [regexp {^NETS [0-9]+ ;} $line] } {
            set inside 1
          }
          continue
        }
        if { [regexp {^END NETS} $line] } {
          break
        }
        if { [regexp {^\s*- (\S+)} $line -> name] } {
          set current $name
          dict set entries $current [list $line]
        } elseif { $current ne "" } {
          dict lappend entries $current $line
        }
      }
      close $file
      return $entries
    }
    set changed [kept_read_list $kept_dir/changed.txt]
    set routed [kept_net_entries $kept_dir/routed.def]
    set wanted {}
    foreach name $changed {
      if { ![dict exists $routed $name] } {
        utl::error FLW 621 "kept route: changed net $name is missing from the routed DEF"
      }
      dict set wanted $name 1
    }
    set in [open $kept_dir/patched.def]
    set out [open $kept_dir/spliced.def w]
    set inside 0
    set skipping 0
    set spliced 0
    while { [gets $in line] >= 0 } {
      if { !$inside } {
        puts $out $line
        if { [regexp {^NETS [0-9]+ ;} $line] } {
          set inside 1
        }
        continue
      }
      if { [regexp {^END NETS} $line] } {
        set inside 0
        set skipping 0
        puts $out $line
        continue
      }
      if { [regexp {^\s*- (\S+)} $line -> name] } {
        set skipping [dict exists $wanted $name]
        if { $skipping } {
          puts $out [join [dict get $routed $name] "\n"]
          incr spliced
          continue
        }
      }
      if { !$skipping } {
        puts $out $line
      }
    }
    close $in
    close $out
    if { $spliced != [llength $changed] } {
      utl::error FLW 622 "kept route: $spliced of [llength $changed] changed nets spliced"
    }
    read_def $kept_dir/spliced.def
    set block [ord::get_db_block]
    # every kept net with the shapes it had, every changed net routed
    set file [open $kept_dir/kept_shapes.txt]
    set checked 0
    set differing 0
    while { [gets $file line] >= 0 } {
      lassign $line name shapes
      if { [dict exists $wanted $name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net == "NULL" || [kept_wire_shapes $net] ne $shapes } {
        incr differing
        if { $differing <= 10 } {
          puts "kept route: net $name differs from its kept wiring"
        }
      }
      incr checked
    }
    close $file
    set unrouted 0
    foreach name $changed {
      if { [[$block findNet $name] getWire] == "NULL" } {
        incr unrouted
        puts "kept route: changed net $name has no wire"
      }
    }
    puts "kept route: $checked kept nets compared, $differing differ; $spliced changed nets spliced, $unrouted unrouted"
    set markers 0
    if { [file exists $kept_dir/drc.rpt] } {
      set report [open $kept_dir/drc.rpt]
      set markers [regexp -all -line {^\s*violation type:} [read $report]]
      close $report
    }
    puts "kept route: $markers markers after the last pass"
    if { $differing > 0 || $unrouted > 0 || $checked == 0 } {
      utl::error FLW 623 "kept route: the spliced layout does not hold the kept wires and the routed nets"
    }
    write_db $kept_dir/spliced.odb
  }
  default {
    utl::error FLW 620 "kept route: unknown mode $::env(KEPT_MODE)"
  }
}
