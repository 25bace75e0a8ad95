# scan chains by location
# Sourced by the place step after global placement. Chain 0 takes the ring_clk flops and the other
# chains the core_clk flops, split into vertical stripes of equal count and threaded up and down
# bands of each stripe. The synchronizers are plain flops and never join a chain.

source flow/scan_common.tcl
set scan_chain_limit 800
set scan_band [expr { round(4.32 * [$block getDbUnitsPerMicron]) }]

# flops by clock
set scan_flops(ring_clk) {}
set scan_flops(core_clk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [scan_clock_port [$inst findITerm CLK]]
  if { ![info exists scan_flops($clock)] } {
    utl::error FLW 310 "scan flop [$inst getName] is clocked from '$clock', not from a clock port"
  }
  lassign [$inst getLocation] x y
  lappend scan_flops($clock) [list $inst $x $y]
}

# chains per clock
# Each chain runs out from its ports and back, so its ends stand by scan_in and scan_out.
set ring_chains 1
set core_chains [expr { $scan_chains - $ring_chains }]
set ring_count [llength $scan_flops(ring_clk)]
set core_count [llength $scan_flops(core_clk)]
if { $ring_count > $scan_chain_limit * $ring_chains } {
  utl::error FLW 311 "$ring_count ring_clk scan flops do not fit one chain of $scan_chain_limit"
}
if { $core_count > $scan_chain_limit * $core_chains } {
  utl::error FLW 312 "$core_count core_clk scan flops do not fit $core_chains chains of $scan_chain_limit"
}

proc scan_pin_y { block name } {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set chain_members [list [scan_loop_order $scan_flops(ring_clk) $scan_band [scan_pin_y $block "${scan_in_port}\[0\]"]]]
set by_x [lsort -index 1 -integer $scan_flops(core_clk)]
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * $core_count / $core_chains }]
  set last [expr { ($chain + 1) * $core_count / $core_chains - 1 }]
  set pin_y [scan_pin_y $block "${scan_in_port}\[[expr { $chain + $ring_chains }]\]"]
  lappend chain_members [scan_loop_order [lrange $by_x $first $last] $scan_band $pin_y]
}

# stitching
# scan_out is tied low in the RTL, so each chain end takes the place of a tie cell.
set scan_report [open $report_dir/scan_chains.txt w]
puts $scan_report [format "%-6s %-9s %6s  %s" chain clock flops "first and last flop"]
set chain 0
foreach members $chain_members {
  set clock [expr { $chain < $ring_chains ? "ring_clk" : "core_clk" }]
  set load [scan_output_load $block "${scan_out_port}\[$chain\]"]
  set tie [expr { [$load getNet] == "NULL" ? "NULL" : [[$load getNet] getFirstOutput] }]
  if { $tie != "NULL" && ![string match TIELO* [[[$tie getInst] getMaster] getName]] } {
    utl::error FLW 315 "${scan_out_port}\[$chain\] is driven by [[$tie getInst] getName], not by a tie"
  }
  scan_connect $block $chain $members
  puts $scan_report [format "%-6d %-9s %6d  %s %s" $chain $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts "scan chain $chain: $clock, [llength $members] flops"
  incr chain
}
close $scan_report
remove_unloaded_drivers $block
puts "scan flops stitched: ring_clk $ring_count, core_clk $core_count, in $scan_chains chains"
