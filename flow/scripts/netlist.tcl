# ============================================================================
# netlist.tcl: link the synthesized netlist and check its constraints
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_views
read_verilog $::env(SYNTH_V)
link_design $::env(DESIGN)
set_cell_rules

# Synthesis buffers go; repair buffers the placed nets again
remove_buffers

read_constraints $::env(FUNC_SDC)

write_db [file join $::env(STAGE_DIR) netlist.odb]
