# ============================================================================
# extract.tcl: parasitics of a routed database, in a session of its own
# ============================================================================

# extract_parasitics drops the router's patches from the database it runs on,
# so a database that is routed further or written is never extracted in place
source $::env(FLOW_SCRIPTS)/load.tcl

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef_dated $::env(EXTRACT_SPEF)
