# LEVEL=rbe_port yosys -c flow/synth.tcl, from the project's root
yosys -import

set level $::env(LEVEL)
source flow/$level/config.tcl
source flow/scripts/platform.tcl
file mkdir $build_dir
set start [clock seconds]

# rtl files of the level
set files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_json]
foreach file $files {
  if {![file exists $file]} {
    error "synth: $file, named in $design_json, does not exist"
  }
}

# cells and macros as black boxes
read_liberty -lib {*}$lib_files(slow)
foreach lib $sram_libs {
  read_liberty -lib $lib
}

set slang_args [list --top $design -D SYNTHESIS --keep-hierarchy --ignore-assertions --threads $threads]
foreach module $blackbox_modules {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
hierarchy -check -top $design

# synchronizers stay modules of their own until mapping is done, so that no logic joins their
# flops and the scan swap below passes them by
foreach module $no_scan_modules {
  setattr -mod -set keep_hierarchy 1 $module*
}

# arrays become flops as written, one word to an element. synth's memory passes would merge the
# elements' write ports into wide words and drop constant bit lanes, so the flops would be named
# after those words and no longer pair with the RTL's registers by name. Tcl's own proc command
# hides the pass of that name.
yosys proc
memory -nowiden

synth -top $design -flatten -run :check -noabc

# clock gates, ahead of flop mapping. A synchronous reset that overrides the enable is first folded
# into the enable, so that those registers are gated too. SE is tied low here and driven by the scan
# enable below.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_SDFF_P??_} 01 -cell {$_SDFFCE_P??P_} 01 \
  -cell {$_DFF_P??_} 01 -cell {$_DLATCH_?_} 01
opt_merge
opt_clean

# Registers that a named ready input reaches within the cycle stay off the clock gates and keep their
# hold mux, because a gate's enable is set up against the early clock at the gate. clockgate converts
# nothing in a module that is only partly selected, so their enables are turned into muxes ahead of it.
if {[info exists clock_gate_free_inputs] && [llength $clock_gate_free_inputs]} {
  set ready_inputs {}
  foreach port $clock_gate_free_inputs {
    select -assert-any i:$port
    lappend ready_inputs i:$port
  }
  select -set ready_cone {*}$ready_inputs {*}[lrepeat [expr {[llength $ready_inputs] - 1}] %u] %coe*
  select -set ready_registers @ready_cone %co1 t:\$_*DFF* %i
  select -assert-any @ready_registers
  set ready_count [llength [split [string trim [tee -q -s result.string select -list @ready_registers]] "\n"]]
  log "synth: $ready_count registers reached by $clock_gate_free_inputs kept off the clock gates"
  dffunmap -ce-only @ready_registers
}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Flops keep the names of their registers. opt must not fold the hold muxes above back into enables,
# which dfflibmap would then rebuild as new cells under private names.
yosys rename -wire t:\$_*DFF*
opt -purge -nodffe

# flops in the first flavour
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
techmap -map $platform_dir/yoSys/cells_latch_$flop_tag.v
dfflibmap -liberty $seq_lib_slow {*}$dont_use_args
opt
setundef -zero

# logic in all flavours, mapped for delay; the script rebalances deep select chains with SOP
# balancing before each mapping round
set abc_constraints $build_dir/abc.constr
set constraint_file [open $abc_constraints w]
puts $constraint_file "set_driving_cell $port_driver_cell"
puts $constraint_file "set_load 3.9"
close $constraint_file
set abc_args {}
foreach lib $lib_files(slow) {
  lappend abc_args -liberty $lib
}
abc -script flow/scripts/abc_delay.script -D $clock_period_ps -constr $abc_constraints {*}$abc_args {*}$dont_use_args

splitnets
opt_clean -purge

# scan flops: each functional DFFHQN becomes the SDFH of its drive, with SE on the scan enable. SI
# stays open until the chains are stitched after placement, which is how sign-off knows them as
# unstitched; with SE low the open pin cannot reach the flop.
yosys cd $design
set swapped 0
foreach size {1 2 3} {
  set from DFFHQNx${size}_ASAP7_75t_$flop_tag
  set to SDFHx${size}_ASAP7_75t_$flop_tag
  set cells [tee -q -s result.string select -list t:$from]
  chtype -map $from $to t:$from
  foreach cell [split [string trim $cells] "\n"] {
    if {$cell eq ""} continue
    set name [lindex [split $cell /] end]
    connect -port $name SE $scan_enable_port
    incr swapped
  }
}
set gates [tee -q -s result.string select -list t:$clock_gate_cell]
set gate_count 0
foreach cell [split [string trim $gates] "\n"] {
  if {$cell eq ""} continue
  connect -port [lindex [split $cell /] end] SE $scan_enable_port
  incr gate_count
}
yosys cd ..
log "synth: $swapped flops swapped to SDFH, $gate_count clock gates on $scan_enable_port"

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf BUFx2_ASAP7_75t_$flop_tag A Y

# reports
set stat_args {}
foreach lib [concat $lib_files(slow) $sram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v

# port lists of the hardened blocks, so that a timer can link the netlist before their views exist
if {[llength $blackbox_modules]} {
  select {*}[lmap module $blackbox_modules {string cat = $module}]
  write_verilog -noattr -blackboxes -selected $build_dir/1_synth_blackboxes.v
  select -clear
}
log "synth: $build_dir/1_synth.v in [expr {[clock seconds] - $start}] s"
