# tclsh flow/scripts/cell_count.tcl NETLIST ESTIMATE LIMIT [REPORT]
# Cell counts of a mapped netlist by kind. The size figure leaves buffers and ties aside, as
# sign-off counts it, and is held to 1.5 times LIMIT.

lassign $argv netlist estimate limit report
if {![file readable $netlist] || ![string is integer -strict $estimate] || ![string is integer -strict $limit]} {
  puts stderr "usage: tclsh cell_count.tcl NETLIST ESTIMATE LIMIT \[REPORT\]"
  exit 2
}

set kinds {flop clock_gate buffer inverter tie logic macro}
foreach kind $kinds {
  set count($kind) 0
}
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\(} $line -> master]} continue
  switch -regexp -- $master {
    {^(SDF|DFF|ASYNC_DFF)\w+_ASAP7_75t_} { incr count(flop) }
    {^ICG\w+_ASAP7_75t_}                 { incr count(clock_gate) }
    {^(BUF|HB)\w+_ASAP7_75t_}            { incr count(buffer) }
    {^INV\w+_ASAP7_75t_}                 { incr count(inverter) }
    {^TIE\w+_ASAP7_75t_}                 { incr count(tie) }
    {_ASAP7_75t_}                        { incr count(logic) }
    {^(fakeram|fakeregfile|rbe_port)}   { incr count(macro) }
  }
}
close $source

set cells 0
foreach kind {flop clock_gate buffer inverter tie logic} {
  incr cells $count($kind)
}
set sized [expr {$cells - $count(buffer) - $count(tie)}]
set allowed [expr {int(1.5 * $limit)}]

set lines [list "netlist $netlist" [format "%-28s %8s" kind cells]]
foreach kind $kinds {
  lappend lines [format "%-28s %8d" $kind $count($kind)]
}
lappend lines [format "%-28s %8d" "standard cells" $cells]
lappend lines [format "%-28s %8d" "buffers and ties aside" $sized]
lappend lines [format "%-28s %8d (%.2f times)" "specification estimate" $estimate [expr {double($sized) / $estimate}]]
lappend lines [format "%-28s %8d (1.5 times the limit %d)" "allowed in the netlist" $allowed $limit]
set status [expr {$sized > $allowed}]
lappend lines [expr {$status ? "cell_count: FAIL: over the allowed size" : "cell_count: PASS"}]

set text [join $lines "\n"]
puts $text
if {$report ne ""} {
  set target [open $report w]
  puts $target $text
  close $target
}
exit $status
