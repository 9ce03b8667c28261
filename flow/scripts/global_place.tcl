# ============================================================================
# global_place.tcl: timing-driven global placement and flow checks
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db [file join $::env(STAGE_DIR) .. floorplan floorplan.odb]
set_cell_rules
read_constraints $::env(FUNC_SDC)
set_layer_resistance
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# Timing drives the net weights only; buffering waits for repair, after which
# new cells can join the label region before legalisation
global_placement \
  -timing_driven \
  -keep_resize_below_overflow 0 \
  -routability_driven \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

# Checks
estimate_parasitics -placement
check_constrained
check_macros
check_supplies 0

report_worst_slack -max
report_tns

write_db [file join $::env(STAGE_DIR) global_place.odb]
