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

# Arrivals on the tree need the constraints read with the tree built, and
# with its wires estimated: the port budgets are taken from the register
# nearest the mean clock arrival, and with no wire load another register is
# nearest (a label entry's, 7.5 ps early at FF on the extracted route of run
# SO5, which hid a hold miss on a scan input from the flow)
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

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

# Each memory is fed, through a buffer beside its pins, from an ungated tree
# net within 20 um of the nearest one: the latest whose arrival, with 30 ps
# for the buffer and 1 ps a micron of wire, still lies before the registers'.
# Delay buffers then go in ahead of that buffer until the memory is clocked
# with the registers. Every tap is chosen before the netlist changes, so that
# the arrivals stay valid.
set dbu  [$block getDbUnitsPerMicron]
set taps {}
dict for {inst pins} $memory_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set candidates {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source  [$iterm getInst]
        lassign [$source getLocation] x y
        set gap     [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set arrival [get_property [get_pins [$source getName]/Y] arrival_max_rise]
        lappend candidates [list $gap [expr {$arrival + 30.0 + $gap}] $net]
      }
    }
  }
  set nearest [lindex [lsort -real -index 0 $candidates] 0 0]
  set near    [lmap candidate $candidates {
    expr {[lindex $candidate 0] <= $nearest + 20.0 ? $candidate : [continue]}
  }]
  set early   [lmap candidate $near {
    expr {[lindex $candidate 1] <= $target ? $candidate : [continue]}
  }]
  if {[llength $early]} {
    set best [lindex [lsort -real -index 1 $early] end]
  } else {
    set best [lindex [lsort -real -index 1 $near] 0]
  }
  dict set taps $inst [concat $best $pin_x $pin_y]
}

set memory_driver [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_buffer  [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
dict for {inst tap} $taps {
  lassign $tap gap predicted net pin_x pin_y
  set name  [string map {/ _} [$inst getName]]
  set pins  [dict get $memory_pins $inst]
  set probe [get_pins "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"]

  # Buffers stand in the pin channel, outside the memory's pin edge
  set memory_box [$inst getBBox]
  set side [expr {$pin_x < ([$memory_box xMin] + [$memory_box xMax]) / 2 ? -1 : 1}]

  set head [odb::dbInst_create $block $memory_driver clkbuf_memory_$name]
  set memory_net [odb::dbNet_create $block clknet_memory_$name]
  $memory_net setSigType CLOCK
  [$head findITerm A] connect $net
  [$head findITerm Y] connect $memory_net
  foreach iterm $pins {
    $iterm connect $memory_net
  }
  $head setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
  $head setPlacementStatus PLACED

  set stages 0
  while 1 {
    estimate_parasitics -placement
    set memory_arrival [get_property $probe arrival_max_rise]
    if {$memory_arrival >= $target - 10.0 || $stages == 8} {
      break
    }
    incr stages
    set delay [odb::dbInst_create $block $delay_buffer clkbuf_memory_${name}_delay_$stages]
    set delay_net [odb::dbNet_create $block clknet_memory_${name}_delay_$stages]
    $delay_net setSigType CLOCK
    [$head findITerm A] disconnect
    [$head findITerm A] connect $delay_net
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation [expr {$pin_x + $side * (2 + 2 * $stages) * $dbu}] $pin_y
    $delay setPlacementStatus PLACED
    set head $delay
  }
  puts [format "cts: %-18s fed from %-32s %5.1f um away, %d delay buffers, clock at %6.1f ps" \
          [$inst getName] [$net getName] $gap $stages $memory_arrival]
}

# The label file's port gate launches the read addresses, and the tree put it
# behind delay buffers, so that the read stage lost about 60 ps of skew to the
# lanes' capture (run F5). With PORT_GATE_ADVANCE_PS set, it is fed from an
# earlier ungated tree net, by an advance that shares the gain between the
# read and merge stages. The Makefile sets the advance to 50 ps, and 0 turns
# it off.
if {$::env(PORT_GATE_ADVANCE_PS) > 0} {
  set port_gate [$block findInst group/u_label_file/u_port_gate/u_icg]
  set port_pin  [get_pins group/u_label_file/u_port_gate/u_icg/CLK]
  set port_now  [get_property $port_pin arrival_max_rise]
  set port_goal [expr {$port_now - $::env(PORT_GATE_ADVANCE_PS)}]
  lassign [$port_gate getLocation] gate_x gate_y
  set choices {}
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source  [$iterm getInst]
        lassign [$source getLocation] x y
        set gap     [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        set arrival [get_property [get_pins [$source getName]/Y] arrival_max_rise]
        set predicted [expr {$arrival + 30.0 + $gap}]
        lappend choices [list [expr {abs($predicted - $port_goal)}] $net $gap $predicted]
      }
    }
  }
  lassign [lindex [lsort -real -index 0 $choices] 0] miss tap_net tap_gap predicted
  set port_driver [odb::dbInst_create $block $memory_driver clkbuf_label_port_gate]
  set port_net    [odb::dbNet_create $block clknet_label_port_gate]
  $port_net setSigType CLOCK
  set clk_iterm [$port_gate findITerm CLK]
  $clk_iterm disconnect
  $clk_iterm connect $port_net
  [$port_driver findITerm A] connect $tap_net
  [$port_driver findITerm Y] connect $port_net
  $port_driver setLocation [expr {$gate_x - 2 * $dbu}] $gate_y
  $port_driver setPlacementStatus PLACED
  estimate_parasitics -placement
  puts [format "cts: label port gate fed from %s %.1f um away, clock %.1f ps against %.1f ps (goal %.1f)" \
          [$tap_net getName] $tap_gap [get_property $port_pin arrival_max_rise] $port_now $port_goal]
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

set hold_margin_ps 10
# crit_vt_swap_option: see load.tcl
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 {*}[crit_vt_swap_option]
repair_hold_with_test_inputs_free $hold_margin_ps

join_label_region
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

write_db [file join $::env(STAGE_DIR) cts.odb]
