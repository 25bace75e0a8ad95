#!/usr/bin/env tclsh
# tclsh scripts/slvt_share.tcl NETLIST [MAX_SHARE] [REPORT]
# Counts the standard cells of a netlist by threshold flavour. Fails when SLVT cells exceed
# MAX_SHARE (default 0.25) of all standard cells, or when the netlist holds no standard cell.

lassign $argv netlist max_share report
if {$netlist eq ""} {
  puts stderr "usage: tclsh scripts/slvt_share.tcl NETLIST \[MAX_SHARE\] \[REPORT\]"
  exit 2
}
if {$max_share eq ""} {
  set max_share 0.25
}
if {![file readable $netlist]} {
  puts stderr "slvt_share: FAIL: cannot read $netlist"
  exit 1
}

array set count {SL 0 L 0 R 0 SRAM 0}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*\w+_ASAP7_75t_(SL|L|R|SRAM)\s+\S} $line -> flavour]} {
    incr count($flavour)
  }
}
close $source

set total [expr {$count(SL) + $count(L) + $count(R) + $count(SRAM)}]
if {$total == 0} {
  puts stderr "slvt_share: FAIL: no ASAP7 standard cell in $netlist"
  exit 1
}
set share [expr {double($count(SL)) / $total}]

set lines [list "netlist $netlist" \
  [format "%-6s %8s %7s" flavour cells share]]
foreach flavour {SL L R SRAM} name {SLVT LVT RVT SRAM} {
  lappend lines [format "%-6s %8d %6.1f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
lappend lines [format "%-6s %8d" total $total]
if {$share > $max_share} {
  lappend lines [format "slvt_share: FAIL: SLVT %.1f%% is over %.1f%%" [expr {100 * $share}] [expr {100 * $max_share}]]
  set status 1
} else {
  lappend lines [format "slvt_share: PASS: SLVT %.1f%%, limit %.1f%%" [expr {100 * $share}] [expr {100 * $max_share}]]
  set status 0
}

set text [join $lines "\n"]
puts $text
if {$report ne ""} {
  set target [open $report w]
  puts $target $text
  close $target
}
exit $status
