# ============================================================================
# synth.tcl: hierarchical yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import

set top         $::env(DESIGN)
set out_dir     $::env(SYNTH_DIR)
set period_ps   $::env(CLOCK_PERIOD_PS)
set cell_libs   $::env(SYNTH_LIBS)
set macro_libs  $::env(MACRO_LIBS)
set flop_lib    $::env(SYNTH_FLOP_LIB)

# Libraries as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Design
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions \
  --top $top -G LABEL_DEPTH=$::env(LABEL_DEPTH) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Every module keeps its boundary, so that each cell carries its unit's path
set adders [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
synth -top $top -run :fine -noabc -extra-map $adders
keep_hierarchy
synth -top $top -run fine:check -noabc -extra-map $adders

# Register names for equivalence and for the constraints' queries
splitnets
yosys rename -wire {t:$_*DFF*} {t:$_DLATCH*}
opt -purge

# Flip-flops, without DFFHQx4, which has no scan twin
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Logic for delay at the core period
setundef -zero
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set constraints [file join $out_dir abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)

# Reports
tee -o [file join $out_dir check.txt] check
set area_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend area_args -liberty $lib
}
tee -o [file join $out_dir cells_by_module.txt] stat -top $top {*}$area_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec [file join $out_dir synth.v]
