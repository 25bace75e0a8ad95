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
  set name port_out_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $port_master $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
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
