# ============================================================================
# congestion.tcl: global routing congestion picture of the placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/load.tcl

read_db [file join $::env(STAGE_DIR) place.odb]
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
  -clock $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)

# The platform's derating of the routing layers
set_global_routing_layer_adjustment $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) 0.25

# The report lists overflowing gcells only, so an old one must not remain
set report [file join $::env(STAGE_DIR) congestion.rpt]
file delete -force $report
global_route -allow_congestion -congestion_report_file $report

# Placement under the routing congestion map
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 4000 \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  [file join $::env(STAGE_DIR) congestion.png]
