# ============================================================================
# floorplan.tcl: taps, power grid and floorplan checks
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db [file join $::env(STAGE_DIR) outline.odb]

# Taps and well ties. Cutting the rows one micron around each macro makes its
# halo, which no placer crosses.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL) \
  -endcap_master   $::env(TAP_CELL) \
  -halo_width_x    1.0 \
  -halo_width_y    1.0

source $::env(FLOW_SCRIPTS)/pdn.tcl

# Checks
read_constraints $::env(FUNC_SDC)
set_layer_resistance
check_macros
check_supplies

write_db [file join $::env(STAGE_DIR) floorplan.odb]
