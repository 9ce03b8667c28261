# ============================================================================
# load.tcl: slow-corner views and settings shared by the stages
# ============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Reads the technology and cells only for a netlist; a database holds them
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Fails the stage on a constraint whose pattern matches nothing
proc read_constraints {sdc} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched $message
    }
    ::sta::sta_warn_plain $id $message
  }
  set failed [catch {read_sdc $sdc} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$failed} {
    error "$sdc: $message"
  }
  if {[llength $::unmatched]} {
    error "$sdc matches nothing for: [join $::unmatched {, }]"
  }
}

proc set_layer_resistance {} {
  source $::env(RC_TCL)
  # The platform gives the power-only layers no resistance
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Cells that repair adds under the label file's hierarchy join its region.
# Any other cell that repair left inside the fence moves to its nearer side,
# because legalisation searches only a few tens of microns for a free site.
proc settle_label_region {} {
  set block  [ord::get_db_block]
  set group  [$block findGroup label_file]
  set box    [lindex [[$group getRegion] getBoundaries] 0]
  set prefix "[[odb::dbStringProperty_find $block label_file_path] getValue]/"
  set joined 0
  set moved  0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    if {[string first $prefix [$inst getName]] == 0} {
      $group addInst $inst
      incr joined
      continue
    }
    set cell [$inst getBBox]
    set x    [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax]} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        $inst setLocation [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]
      } else {
        $inst setLocation [$box xMax] [$cell yMin]
      }
      incr moved
    }
  }
  puts "settle_label_region: $joined cells joined, $moved cells moved out"
}

# Cells kept out of repair, as in synthesis. Legalisation keeps a free site
# east of each cell, because abutting cells' M1 pins crowd the M2 access above
# them: most of the first route's markers were M2 end-of-line faults among the
# label file's packed cells.
proc set_cell_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -right $::env(CELL_PAD_SITES)
}
