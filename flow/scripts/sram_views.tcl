# tclsh flow/scripts/sram_views.tcl OUT_DIR MACRO...
# Copies the kit's SRAM Liberty without power groups. The kit gives every size the same placeholder
# energy and leakage, and the specification's SRAM power is added at sign-off instead.

lassign $argv out_dir
set macros [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $macros]} {
  puts stderr "usage: tclsh sram_views.tcl OUT_DIR MACRO..."
  exit 2
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

foreach macro $macros {
  set source [open $lib_dir/$macro.lib]
  set lines [split [read $source] "\n"]
  close $source

  set kept {}
  set skip_depth 0
  set removed 0
  foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth > 0} {
      incr skip_depth [expr {$opens - $closes}]
      continue
    }
    if {[regexp {^\s*(internal_power|leakage_power|power_lut_template)\s*\(} $line]} {
      set skip_depth [expr {$opens - $closes}]
      incr removed
      continue
    }
    if {[regexp {^\s*(cell_leakage_power|default_cell_leakage_power|default_leakage_power_density)\s*:} $line]} {
      incr removed
      continue
    }
    lappend kept $line
  }

  # the copy must still be one balanced library with every power group gone
  set text [join $kept "\n"]
  set depth [expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}]
  if {$skip_depth != 0 || $depth != 0} {
    puts stderr "sram_views: $macro.lib: unbalanced braces after stripping"
    exit 1
  }
  if {[regexp {(internal_power|leakage_power|rise_power|fall_power)\s*\(|cell_leakage_power} $text] || $removed == 0} {
    puts stderr "sram_views: $macro.lib: power groups left or none found"
    exit 1
  }

  set target [open $out_dir/$macro.lib.tmp w]
  puts -nonewline $target $text
  close $target
  file rename -force $out_dir/$macro.lib.tmp $out_dir/$macro.lib
  puts "sram_views: $out_dir/$macro.lib ($removed power groups removed)"
}
