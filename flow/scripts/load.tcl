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

# optimize_mirroring visits its candidates in an order taken from a hash table
# keyed by net addresses, and after threaded steps the heap differs from run to
# run: one tree stage in two mirrored one cell more from the same database
# (probe CT2). It therefore runs on a copy of the database in a new session on
# one thread, where the order repeats, and its orientations are brought back.
proc optimize_mirroring_alone {} {
  set copy    [file join $::env(STAGE_DIR) unmirrored.odb]
  set orients [file join $::env(STAGE_DIR) mirrored.txt]
  write_db $copy
  set ::env(MIRROR_DB)      $copy
  set ::env(MIRROR_ORIENTS) $orients
  exec -ignorestderr [info nameofexecutable] -no_init -no_splash -exit -threads 1 \
    -log [file join $::env(STAGE_DIR) mirror.log] $::env(FLOW_SCRIPTS)/mirror.tcl

  set block   [ord::get_db_block]
  set handle  [open $orients]
  set changed 0
  while {[gets $handle line] >= 0} {
    lassign $line name orient
    set inst [$block findInst $name]
    if {[$inst getOrient] ne $orient} {
      $inst setLocationOrient $orient
      incr changed
    }
  }
  close $handle
  puts "optimize_mirroring_alone: $changed cells mirrored"
}

# The setup repair's last step swaps the threshold flavour of the cells in the
# worst endpoints' fan-in cones, visiting them in the order of a hash table
# keyed by their addresses in memory. The swaps were the same in every run, but
# their order decides which cell masters the database numbers first, so that
# runs from one database wrote databases that differed in those numbers alone
# (run SO15 against SO13; probes PL2 and PL4, at 8 threads and on one thread
# with another environment size; runs/repeatability.rst). SKIP_CRIT_VT_SWAP = 1
# skips the step in every setup repair (the path repair before it swaps
# thresholds too, in an order that repeats), and is the default; 0 restores
# the setup repair of release 1.2.
proc crit_vt_swap_option {} {
  if {$::env(SKIP_CRIT_VT_SWAP)} {
    return {-skip_crit_vt_swap}
  }
  return {}
}

# write_spef dates its header with the time of writing. The date is taken from
# SOURCE_DATE_EPOCH instead (0 when unset), so that a rebuild repeats exactly.
proc write_spef_dated {file} {
  write_spef $file.undated
  set epoch [expr {[info exists ::env(SOURCE_DATE_EPOCH)] ? $::env(SOURCE_DATE_EPOCH) : 0}]
  set date  [clock format $epoch -gmt 1 -format {%H:%M:%S %A %B %d, %Y}]
  set input  [open $file.undated]
  set output [open $file w]
  while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
      set line "*DATE \"$date\""
      puts $output $line
      fcopy $input $output
      break
    }
    puts $output $line
  }
  close $input
  close $output
  file delete $file.undated
}

# Cells kept out of repair, as in synthesis. Legalisation keeps a free site
# east of each cell, because abutting cells' M1 pins crowd the M2 access above
# them: most of the first route's markers were M2 end-of-line faults among the
# label file's packed cells.
proc set_cell_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_placement_padding -global -right $::env(CELL_PAD_SITES)
}
