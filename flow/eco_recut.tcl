source flow/pnr_setup.tcl

# routed ECO, first session: measure and re-cut
# The routed layout is extracted and measured, its clock gates and leaf drivers are re-cut along
# their lines on the extracted arrivals (flow/LEVEL/clock_recut.tcl, one round), and each output
# port that a partition pin drives straight gets a buffer of its own. The new cells are legalized
# and the database is written for the second session (flow/eco.tcl), which reads the constraints
# again: their input and output budgets count from the register nearest the clocks' mean, and the
# re-cut moves that mean.

read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]
source flow/eco_common.tcl
eco_read_timing
eco_extract 5_3_eco_before
eco_report before

remove_fillers
set places_before [eco_cell_places]

# clock re-cut on the extracted arrivals, one round: the moved pins keep the extraction of their
# old nets until the layout is routed again
# The lines aim at the port registers of their row's partition, as the tree step cut them: a
# partition's pin arrival plus the mean that its views give. Its pins are fed from the west taps,
# whose extraction matched the estimates, while the east feeds came out fast.
if { [file exists flow/$level/clock_recut.tcl] } {
  set dbu [$block getDbUnitsPerMicron]
  set partition_arrivals {}
  foreach corner {slow fast} {
    set file [open [dict get $partition_clocks $corner]]
    dict for {clock seconds} [read $file] {
      foreach inst [$block getInsts] {
        if { ![[$inst getMaster] isBlock] } {
          continue
        }
        set y [expr { double([lindex [$inst getLocation] 1]) / $dbu }]
        set row [expr { int(round(($y - $south_strip) / ($partition_height + $partition_channel))) }]
        set pin [sta::find_pin [$inst getName]/$clock]
        set pin_time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
        dict set partition_arrivals $clock $row $corner [expr { $pin_time + $seconds }]
      }
    }
    close $file
  }
  # partition feeds balanced
  # The trunk's branches came out of extraction up to 59 ps apart at SS (rows 0 to 3 late), which
  # no cut below a tap can mend, and the top's port registers follow their partitions. Each
  # partition that stands more than the threshold before the latest gets delay buffers in front of
  # its core_clk pin, one line stage each, measured on the first stages of its row's west line.
  set feed_master [[ord::get_db] findMaster $clock_line_buffer]
  set latest [tcl::mathfunc::max {*}[lmap {row corners} [dict get $partition_arrivals core_clk] { dict get $corners slow }]]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set y [expr { double([lindex [$inst getLocation] 1]) / $dbu }]
    set row [expr { int(round(($y - $south_strip) / ($partition_height + $partition_channel))) }]
    set short [expr { $latest - [dict get $partition_arrivals core_clk $row slow] }]
    if { $short * 1e12 <= $eco_recut_threshold } {
      continue
    }
    set last 1
    while { $last < 5 && [$block findInst core_clk_west${row}_[expr { $last + 1 }]] != "NULL" } {
      incr last
    }
    set step {}
    foreach corner {slow fast} {
      set times {}
      foreach stage [list 1 $last] {
        set pin [sta::find_pin core_clk_west${row}_$stage/Y]
        lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]
      }
      dict set step $corner [expr { ([lindex $times 1] - [lindex $times 0]) / max(1, $last - 1) }]
    }
    set stages [expr { int(round($short / [dict get $step slow])) }]
    set iterm [$inst findITerm core_clk]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found pin_x pin_y
    $iterm disconnect
    for { set index 1 } { $index <= $stages } { incr index } {
      set buffer [odb::dbInst_create $block $feed_master core_clk_partition${row}_delay$index]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clknet_core_clk_partition${row}_delay$index]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr { $pin_x - round((1.0 + 1.08 * $index) * $dbu) }] $pin_y
      $buffer setPlacementStatus PLACED
    }
    $iterm connect $net
    foreach corner {slow fast} {
      dict set partition_arrivals core_clk $row $corner \
        [expr { [dict get $partition_arrivals core_clk $row $corner] + $stages * [dict get $step $corner] }]
    }
    puts [format "partition feed of row %d: %d delay stages, %+.1f / %+.1f ps (slow / fast)" $row $stages \
      [expr { $stages * [dict get $step slow] * 1e12 }] [expr { $stages * [dict get $step fast] * 1e12 }]]
  }

  proc recut_target { clock line corner mean } {
    regexp {(\d+)$} $line -> row
    return [dict get $::partition_arrivals $clock $row $corner]
  }
  dict for {clock rows} $partition_arrivals {
    dict for {row corners} $rows {
      puts [format "partition port registers of %s, row %d: %.1f / %.1f ps (slow / fast)" $clock $row \
        [expr { [dict get $corners slow] * 1e12 }] [expr { [dict get $corners fast] * 1e12 }]]
    }
  }
  set clock_recut_threshold $eco_recut_threshold
  set clock_recut_rounds 1
  set clock_recut_parasitics ""
  source flow/$level/clock_recut.tcl
}

# output ports driven straight by a partition pin get a buffer of their own at the port
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "OUTPUT" || $net == "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![[[$driver getInst] getMaster] isBlock] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { max([$box yMin], [[$block getCoreArea] yMin]) }]
  # the partition pin moves to a net of its own: the port's net keeps the port's name, and a
  # netlist that wrote that name for the buffer's input would join it to the port
  set name port_out_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_master $name]
  set partition_net [odb::dbNet_create $block ${name}_in]
  $driver disconnect
  $driver connect $partition_net
  [$buffer findITerm A] connect $partition_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "routed ECO: $port_buffers output ports buffered"

# line stages and branch buffers that the re-cut left without loads go, as at global route: a
# net with its driver alone gets no route guide, and the router stops on it (DRT-0222)
source flow/scan_common.tcl
puts "routed ECO: [remove_unloaded_drivers $block] unloaded buffers removed"

lassign [eco_legalize $places_before] added kinds locked
puts "routed ECO recut: $added cells added ([dict map {kind count} $kinds { set count }]), $locked cells kept in place"
write_stage_db 5_3_eco_recut.odb
