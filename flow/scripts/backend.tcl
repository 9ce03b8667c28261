# ============================================================================
# backend.tcl: both corners and label region upkeep after placement
# ============================================================================

# ============================================================================
# Corners
# ============================================================================

# load.tcl reads the slow views with no corner named, which would put them in
# every corner: its reads are steered to the slow corner, then the fast views
# follow. The memories have one view, read into both.
define_corners ss ff
rename read_liberty read_liberty_at_corner
proc read_liberty {file} {
  read_liberty_at_corner -corner ss $file
}
source $::env(FLOW_SCRIPTS)/load.tcl
rename read_liberty {}
rename read_liberty_at_corner read_liberty

foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}

# ============================================================================
# Label region
# ============================================================================

# Clock, hold and repair buffers placed inside the label file's fence serve
# its cells, so they join its group rather than being pushed out of it. A
# cell across the fence's edge stays out, since the legaliser fails on a
# group cell that it must pull in (DPL-0017). A cell within the fence's width
# but past the core's top or bottom edge, where repair puts a port's buffer,
# is moved into the rows and joins too: the legaliser reaches only about 27 um
# (500 sites) sideways, and the fence's middle is further from its sides
# (DPL-0036 on a port buffer that repair on the global route placed there).
proc join_label_region {} {
  set block  [ord::get_db_block]
  set group  [$block findGroup label_file]
  set box    [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  set lifted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]} {
      continue
    }
    if {[$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      set y [expr {max([$box yMin], min([$cell yMin], [$box yMax] - [$cell getDY]))}]
      $inst setLocation [$cell xMin] $y
      incr lifted
    }
    $group addInst $inst
    incr joined
  }
  puts "join_label_region: $joined cells joined, $lifted of them moved into the rows"
}

# Worst slack and total negative slack at each corner
proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# Hold repair with the test inputs free. The mode constraints hold scan_en and
# test_mode at 0, and OpenSTA then drops the scan inputs' hold checks, while
# sign-off's shift mode holds them at 1, where it passes no clock edge through
# a clock gate: held either way, the flow leaves the shift paths untimed. Free,
# both functions are timed at once, at both corners. Setup stays with the
# inputs held, since the shift mode's setup is timed at its own period.
proc repair_hold_with_test_inputs_free {margin_ps} {
  set test_inputs [get_ports {scan_en test_mode}]
  unset_case_analysis $test_inputs
  report_corner_slack "hold repair, test inputs free, before"
  repair_timing -hold -hold_margin $margin_ps
  report_corner_slack "hold repair, test inputs free, after"
  set_case_analysis 0 $test_inputs
}
