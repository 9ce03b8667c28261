# ============================================================================
# final.tcl: fill, final views, extraction, timing and drop
# ============================================================================

source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db [file join $::env(STAGE_DIR) .. eco eco.odb]
set_cell_rules
set_layer_resistance

# ============================================================================
# Fill
# ============================================================================

set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Final views
# ============================================================================

set final [file join $::env(STAGE_DIR) final]
write_db  $final.odb
write_def $final.def

# The netlist leaves out cells with no logic: fill, decaps and taps
write_verilog -remove_cells [concat $fill_cells $::env(TAP_CELL)] $final.v

# Cell layouts, one for each threshold flavour in the cell LEF files
set cell_gds {}
foreach lef $::env(CELL_LEFS) {
  set name [string map {_1x_ _} [file rootname [file tail $lef]]]
  lappend cell_gds [file join $::env(PLATFORM_DIR) gds $name.gds]
}
exec klayout -zz \
  -rd input_def=$final.def \
  -rd output_gds=$final.gds \
  -rd tech_file=[file join $::env(PLATFORM_DIR) KLayout asap7.lyt] \
  -rd lef_files=[join [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]] \
  -rd cell_gds=[join $cell_gds] \
  -r [file join $::env(FLOW_SCRIPTS) stream.py] >@ stdout 2>@ stderr

# ============================================================================
# Extraction and timing at each corner
# ============================================================================

# One set of extraction rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef_dated $final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $final.spef
}
# The constraints follow the parasitics, since the port budgets are taken from
# the register nearest the mean clock arrival on them
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)

report_corner_slack "final"
set report [file join $::env(STAGE_DIR) final.rpt]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

# ============================================================================
# Static drop
# ============================================================================

# The memories' power is the specification's figure, since their views
# carry none
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner ss
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner ss
set_pdnsim_net_voltage -net VSS -voltage 0.0  -corner ss
report_power -scene ss

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss \
    -voltage_file [file join $::env(STAGE_DIR) drop_$net.csv] \
    -error_file   [file join $::env(STAGE_DIR) drop_$net.rpt]
}
