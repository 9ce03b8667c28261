# ============================================================================
# place.tcl: repair and detailed placement at the slow corner
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db [file join $::env(STAGE_DIR) global_place.odb]
set_cell_rules
read_constraints $::env(FUNC_SDC)
set_layer_resistance
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# One tie cell beside each constant load, since no repair buffers a constant
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================

# Case analysis holds the scan enable in every mode, so repair would leave
# its net of several thousand loads alone: free it while the nets are buffered.
# The placement estimate reads slews about a third lower than the extracted
# route does in the label file, so the limits are tightened by a margin here
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]
global_connect
settle_label_region
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Setup repair
# ============================================================================

# crit_vt_swap_option: see load.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}[crit_vt_swap_option]
global_connect
settle_label_region
detailed_placement
optimize_mirroring_alone
check_placement -verbose

global_connect
check_macros
check_supplies

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
set report [file join $::env(STAGE_DIR) place.rpt]
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report

# Label loop, by the registers that end each cycle
set loop_stages {
  read    {*/compare_first_label* */compare_second_label*}
  compare {*/candidate_target* */candidate_label* */candidate_valid*}
  merge   {*/u_label_file/write_address* */u_label_file/write_data* */u_label_file/write_valid*}
  write   {*/u_label_file/gen_entry*stored_label* */u_label_file/gen_entry*u_entry_gate*}
}
foreach {stage patterns} $loop_stages {
  set endpoints [get_cells -quiet -hierarchical $patterns]
  if {![llength $endpoints]} {
    puts "label loop $stage: no registers match $patterns"
    continue
  }
  set path [find_timing_paths -to $endpoints -path_delay max]
  puts [format "label loop %-8s worst slack %8.1f ps over %d endpoint cells" \
          $stage [get_property $path slack] [llength $endpoints]]
}

write_db [file join $::env(STAGE_DIR) place.odb]
