# ============================================================================
# route.tcl: global routing, antenna check and detailed routing
# ============================================================================

source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db [file join $::env(STAGE_DIR) .. cts cts.odb]
set_cell_rules
set_layer_resistance

set signal_layers $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(MAX_SIGNAL_LAYER)

# ============================================================================
# Global routing
# ============================================================================

# Derating by layer. The platform's flat 25% left M2 and M3 at 44% and 40% of
# their capacity and M5 to M7 at 3 to 16% (run R3), with the label region's
# pin access on M2 crowded; heavier derating low and lighter high moved a
# third of the M2 demand upwards with no overflow in a trial global route.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$::env(MAX_SIGNAL_LAYER) 0.15

# The report lists overflowing gcells only, so an old one must not remain.
# Detailed routing does not clear a congested global route in useful time,
# so the stage stops on any overflow and leaves the report to be read.
proc overflow_count {report} {
  set overflow 0
  if {[file exists $report]} {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set overflow [regexp -all -line {^\s*violation type} $text]
    if {!$overflow && [string trim $text] ne ""} {
      error "route: $report is not in the expected form"
    }
  }
  return $overflow
}

proc check_overflow {report stage} {
  set overflow [overflow_count $report]
  puts "route: $overflow overflowing gcell edges after $stage"
  if {$overflow} {
    write_db [file join $::env(STAGE_DIR) global_route.odb]
    error "route: global routing overflows on $overflow gcell edges, see $report"
  }
}

set congestion [file join $::env(STAGE_DIR) congestion.rpt]
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose
check_overflow $congestion "global routing"

estimate_parasitics -global_routing

# The constraints are read on the global wires: the port budgets are taken
# from the register nearest the mean clock arrival, and with the wires of the
# tree left out another register is nearest (a label entry's, 7.5 ps early at
# FF on the extracted route of run SO5, which hid a hold miss on a scan input)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
report_corner_slack "global route"

# Global wires time worse than the placement estimate, so slew, setup and
# hold are repaired once more on them, and the moved cells routed again. The
# global route still reads slews short of the extracted route, by a median of
# 15% on the pins over the limit there (run CR1), and a 20% margin took in
# all but one of those 1,116 pins; the scan enable's net is freed as in
# placement. The margin cannot reach long nets that detailed routing detours:
# SO7's 16 pins over the limit lay on five nets of 72 to 86 um bounding box
# across the label file, driven by x1 and x2 cells and routed 1.5 to 2.8
# times as long; two of them read 170 and 186 ps on the global route and 415
# and 420 ps extracted (probe SW1). Each driver's wire is therefore limited in
# length, which buffered 836 nets with 1,100 buffers on SO7's global route at
# 50 um.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTE_SLEW_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
set_case_analysis 0 [get_ports scan_en]
report_corner_slack "global route after slew repair"
set hold_margin_ps 10
# crit_vt_swap_option: see load.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}[crit_vt_swap_option]
repair_hold_with_test_inputs_free $hold_margin_ps
join_label_region
detailed_placement

# The incremental route left single gcells in the label region over capacity,
# so the design is routed again in full
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion
check_overflow $congestion "repair"

estimate_parasitics -global_routing
report_corner_slack "global route repaired"

# Slew and setup are repaired once more on the full route, in an incremental
# step of their own: the setup and hold repair and the full route after the
# first slew repair left 12 pins over the limit there in trial G12 (up to
# 389 ps, on a read data bit that an OR4x1 drives 35 um to each side, which
# the wire length limit, taken branch by branch, does not buffer). Trial G13
# repaired slew in the same incremental step as the hold below, and its 373
# buffers, legalised and routed after the hold repair, left hold at FF at
# -8.8 ps; hence two steps.
proc end_incremental_route {congestion stage} {
  file delete -force $congestion
  global_route -end_incremental -congestion_report_file $congestion
  if {[overflow_count $congestion]} {
    file delete -force $congestion
    global_route -allow_congestion -congestion_report_file $congestion
  }
  check_overflow $congestion $stage
  estimate_parasitics -global_routing
  report_corner_slack "global route after $stage"
}

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTE_SLEW_MARGIN_PCT) \
  -max_wire_length $::env(MAX_WIRE_LENGTH_UM)
set_case_analysis 0 [get_ports scan_en]
# crit_vt_swap_option: see load.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}[crit_vt_swap_option]
join_label_region
detailed_placement
end_incremental_route $congestion "the second slew and setup repair"

# Hold once more on the final global route. Legalisation and the new route
# shift the clock wires, and hold at FF fell from +10.0 to -2.1 ps on the
# scan paths of the register bank in run SO6. The few new buffers are routed
# incrementally, and in full again should that overflow. Its margin is its
# own (FINAL_HOLD_MARGIN_PS): SO7 read hold at FF +9.8 ps here and +0.4 ps
# on its extracted route, but a 20 ps margin (trial G15) left FF at +6.8 ps
# as 10 ps did, unable to repair a label entry's scan input further, and
# added 2,966 buffers.
global_route -start_incremental
repair_hold_with_test_inputs_free $::env(FINAL_HOLD_MARGIN_PS)
join_label_region
detailed_placement
end_incremental_route $congestion "the second hold repair"

# Slew once more on the final global route, since nothing repaired it after
# the hold repair: its new cells and the incremental route that follows move
# wires. In run SO16 a label write decoder's net (an AND3x1 driving three
# loads over 33 um) left that route 24.6 fF long (a full global route of the
# stage's database read 354 ps at its far pin) and was extracted at 417.6 ps
# against the 320 ps limit. This repair is of slew and capacitance alone: with
# the wire length limit as well it buffered 194 more nets on SO16's route and
# took hold at FF from +9.9 to -22.5 ps (probe RT17); alone, on a full global
# route of SO16's final one, it buffered 2 nets, left no pin over the margin,
# and moved hold at FF by 0.4 ps (probe V1). The ECO's threshold swaps repair
# what the extracted route still misses.
#
# Only the new and resized cells move in its legalisation, so that the
# incremental route redoes their nets alone: with every cell free to move
# (run SO17, commit d0eac2d) that route stopped on a clock net of the label
# file (GRT-0183, heap underflow in the maze routing). Should it stop all the
# same, the design is routed again in full, as after the first repair.
proc placed_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc legalise_new_cells {masters_before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_label_region
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc end_incremental_or_full {congestion stage} {
  if {[catch {end_incremental_route $congestion $stage} message]} {
    puts "route: the incremental global route after $stage stopped ($message);\
          the design is routed again in full"
    file delete -force $congestion
    global_route -allow_congestion -congestion_report_file $congestion
    check_overflow $congestion "$stage, routed in full"
    estimate_parasitics -global_routing
    report_corner_slack "global route after $stage, routed in full"
  }
}

set masters_before [placed_masters]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT) -cap_margin $::env(ROUTE_SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]
legalise_new_cells $masters_before
end_incremental_or_full $congestion "the third slew repair"

# Hold once more, since the slew repair speeds up paths: in run SO18 its 12
# buffers on 6 nets took hold at FF on the global route from +9.9 to -3.1 ps.
# Its cells are legalised and routed as the slew repair's.
set masters_before [placed_masters]
global_route -start_incremental
repair_hold_with_test_inputs_free $::env(FINAL_HOLD_MARGIN_PS)
legalise_new_cells $masters_before
end_incremental_or_full $congestion "the third hold repair"

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology file has no antenna rules, so the check finds nothing
# to repair there; it runs so that a kit update with rules is not missed
check_antennas -report_file [file join $::env(STAGE_DIR) antenna_global.rpt]
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas
}
puts "route: $antennas antenna violations after global routing"

write_guides [file join $::env(STAGE_DIR) route.guide]
write_db     [file join $::env(STAGE_DIR) global_route.odb]

# ============================================================================
# Detailed routing
# ============================================================================

set drc_report [file join $::env(STAGE_DIR) drc.rpt]
detailed_route \
  -output_drc            $drc_report \
  -drc_report_iter_step  4 \
  -droute_end_iter       $::env(ROUTE_ITERATIONS) \
  -verbose               1

set violations [drt::detailed_route_num_drvs]
puts "route: $violations routing violations after detailed routing"

check_antennas -report_file [file join $::env(STAGE_DIR) antenna.rpt]
puts "route: [ant::antenna_violation_count] antenna violations after detailed routing"

global_connect
check_supplies

write_db [file join $::env(STAGE_DIR) route.odb]
