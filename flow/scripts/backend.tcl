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
# group cell that it must pull in (DPL-0017).
proc join_label_region {} {
  set block  [ord::get_db_block]
  set group  [$block findGroup label_file]
  set box    [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "join_label_region: $joined cells joined"
}

# Worst slack and total negative slack at each corner
proc report_corner_slack {stage} {
  foreach corner {ss ff} {
    puts [format "%s %s: setup wns %8.1f tns %10.1f  hold wns %8.1f tns %10.1f ps" $stage $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
