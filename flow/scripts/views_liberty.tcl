# ============================================================================
# views_liberty.tcl: timing model of the block at one corner
# ============================================================================

# One corner a session, because a second corner's views would mix into this
# one's arcs: the fast model then gets the slow clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

read_db   $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc  $::env(VIEWS_SDC)

# The model carries the shift paths as well as the functional ones, so the
# test inputs are left free here as in the flow's hold repair. Held at 0 they
# would drop every scan arc from the model.
unset_case_analysis [get_ports {scan_en test_mode}]

write_timing_model -library_name $::env(DESIGN)_$::env(VIEWS_CORNER) \
  -cell_name $::env(DESIGN) $::env(VIEWS_LIB)
