# ============================================================================
# cts.tcl: clock trees, then timing repair at both corners
# ============================================================================

source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl

read_db [file join $::env(STAGE_DIR) scan.odb]
set_cell_rules
read_constraints $::env(FUNC_SDC)
set_layer_resistance
set_routing_layers -signal $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER) \
                   -clock  M4-$::env(MAX_SIGNAL_LAYER)

# The platform's clock wire estimate is close to M2; the trees run higher
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ============================================================================
# Port buffers
# ============================================================================

# buffer_ports passes over inputs under case analysis, so the test inputs are
# freed while it runs
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

join_label_region
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers behind the clock gates. Their clock pins leave the
# net while the trees are built and hang on the register tree afterwards.
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      dict lappend memory_pins $inst $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [dict size $memory_pins] memories taken off clk"

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels
repair_clock_nets

# Arrivals on the tree need the constraints read with the tree built
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Memories on the register tree
# ============================================================================

# Nets of the ungated part of the clk tree, reached through buffers only
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

# Late arrival at the registers on clk, slow corner
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Each memory gets a buffer of its own, fed from the tree net whose arrival
# plus the buffer and the wire to the memory comes nearest the registers'.
# The buffer and wire are taken as 30 ps and 0.3 ps a micron.
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $memory_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

  set best {}
  foreach net $tree_nets {
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq {}} {
      continue
    }
    lassign [$source getLocation] x y
    set gap     [expr {abs($x / double($dbu) - $pin_x) + abs($y / double($dbu) - $pin_y)}]
    set arrival [get_property [get_pins [$source getName]/Y] arrival_max_rise]
    set miss    [expr {abs($arrival + 30.0 + 0.3 * $gap - $target)}]
    if {$best eq {} || $miss < [lindex $best 0]} {
      set best [list $miss $net $gap]
    }
  }
  lassign $best miss tap gap

  set load_pins {}
  foreach iterm $pins {
    $iterm connect $tap
    lappend load_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }

  # The buffer stands in the pin channel, outside the memory's pin edge
  set memory_box [$inst getBBox]
  set side [expr {$pin_x * $dbu < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? -1.5 : 1.5}]
  set name [string map {/ _} [$inst getName]]
  insert_buffer \
    -buffer_cell BUFx12_ASAP7_75t_L \
    -net         [get_nets [$tap getName]] \
    -load_pins   [get_pins $load_pins] \
    -location    [list [expr {$pin_x + $side}] $pin_y] \
    -buffer_name clkbuf_memory_$name \
    -net_name    clknet_memory_$name
  puts [format "cts: %s fed from %s, %.1f um away" [$inst getName] [$tap getName] $gap]
}

join_label_region
detailed_placement
estimate_parasitics -placement

# Memories against the registers they were hung beside
foreach inst [dict keys $memory_pins] {
  foreach iterm [dict get $memory_pins $inst] {
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    puts [format "cts: %-28s clock arrives %6.1f ps, registers %6.1f ps on average" $pin \
            [get_property [get_pins $pin] arrival_max_rise] $target]
  }
}

report_corner_slack "cts before repair"
foreach corner {ss ff} {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}

# ============================================================================
# Timing repair
# ============================================================================

# Scan shift paths get hold repair only with the scan enable free; its
# functional budget then times the enable as well
unset_case_analysis [get_ports scan_en]

set hold_margin_ps 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps

join_label_region
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros
check_supplies

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_corner_slack "cts after repair"
report_design_area

set report [file join $::env(STAGE_DIR) cts.rpt]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -path_delay min -scenes ss -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} >> $report
foreach corner {ss ff} {
  report_clock_skew -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}

set_case_analysis 0 [get_ports scan_en]
write_db [file join $::env(STAGE_DIR) cts.odb]
