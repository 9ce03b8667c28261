# ============================================================================
# function_eco.tcl: functional patch placed on the base layout
# ============================================================================

source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/checks.tcl
source $::env(FLOW_SCRIPTS)/route_edit.tcl

read_db $::env(BASE_FINAL_ODB)
set_cell_rules
set_layer_resistance

set signal_layers $::env(MIN_SIGNAL_LAYER)-$::env(MAX_SIGNAL_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(MAX_SIGNAL_LAYER)
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-$::env(MAX_SIGNAL_LAYER) 0.15

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set stage $::env(STAGE_DIR)
source $::env(PLAN_TCL)

set log [open [file join $stage patch.rpt] w]
set before [layout_state]
global_route -start_incremental

# ============================================================================
# Netlist edits
# ============================================================================

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "function_eco: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "function_eco: no net $name"
  }
  return $net
}

# Dead cells go first, so that their sites are free for the new ones
set freed {}
foreach name $plan_dead {
  set inst [find_inst $name]
  lappend freed [[$inst getMaster] getName] {*}[$inst getLocation]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  puts $log "removed $name"
}

foreach name $plan_nets {
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
}

set added {}
foreach entry $plan_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "function_eco: cell $name of $master not created"
  }
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [find_net $net_name]
  }
  lappend added $inst
  puts $log "added $name $master"
}

foreach entry $plan_data_pins {
  lassign $entry register old new
  set iterm [[find_inst $register] findITerm D]
  if {[[$iterm getNet] getName] ne $old} {
    error "function_eco: $register/D is on [[$iterm getNet] getName], not $old"
  }
  $iterm disconnect
  $iterm connect [find_net $new]
  puts $log "moved $register/D from $old to $new"
}

# Nets that the dead cells and the old data pins leave without pins
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts $log "removed net [$net getName]"
    odb::dbNet_destroy $net
  }
}

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean place of the base cells on its nets, and a
# cell that meets only new cells at theirs, in a few passes
set target [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[lsearch -exact $added $cell] < 0} {
          lassign [$cell getLocation] x y
        } elseif {[dict exists $target [$cell getName]]} {
          lassign [dict get $target [$cell getName]] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill and decaps within two microns and a row of each target are taken out;
# the base's cells stay where they are
set reach [expr {round(2.0 * $dbu)}]
set areas {}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lappend areas [list [expr {$x - $reach}] [expr {$y - $height}] [expr {$x + $width + $reach}] [expr {$y + 2 * $height}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      puts $log "fill removed [$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}

# Boxes of exclusive regions, the label file's. New cells belong to no
# group, so these are closed to them.
proc closed_boxes {} {
  set boxes {}
  foreach region [$::block getRegions] {
    if {[$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc in_boxes {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
      return 1
    }
  }
  return 0
}

# A new cell that the placer could not place: left where it was put, and
# there off the site grid, over another cell or in a closed region
proc unplaced_cell {inst x y boxes} {
  lassign [$inst getLocation] cell_x cell_y
  if {$cell_x != $x || $cell_y != $y} {
    return 0
  }
  set box [$inst getBBox]
  if {[in_boxes $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    return 1
  }
  set on_grid 0
  foreach row [$::block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site_width [[$row getSite] getWidth]
    if {$row_y == $y && $x >= $row_x && ($x - $row_x) % $site_width == 0} {
      set on_grid 1
      break
    }
  }
  if {!$on_grid} {
    return 1
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax] &&
        [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Runs of fill and decaps that abut in a row and lie outside closed regions,
# in row and x order: row bottom, left edge, right edge, cells
proc fill_runs {boxes} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match {FILLER*} $master] && ![string match {DECAP*} $master]} {
      continue
    }
    set box [$inst getBBox]
    if {[in_boxes $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  foreach y [lsort -integer [dict keys $rows]] {
    set run {}
    foreach cell [lsort -integer -index 0 [dict get $rows $y]] {
      lassign $cell x0 x1 inst
      if {[llength $run] && [lindex $run 2] == $x0} {
        lset run 2 $x1
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {[llength $run]} {
          lappend runs $run
        }
        set run [list $y $x0 $x1 [list $inst]]
      }
    }
    if {[llength $run]} {
      lappend runs $run
    }
  }
  return $runs
}

# The point nearest (x, y) at which a cell of the given size lies outside
# every closed box and inside the core
proc outside_boxes {boxes x y width height} {
  set core [$::block getCoreArea]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x + $width > $bx0 && $x < $bx1 && $y + $height > $by0 && $y < $by1} {
      set moves {}
      foreach {distance move_x move_y} [list \
          [expr {$x - ($bx0 - $width)}] [expr {$bx0 - $width}] $y \
          [expr {$bx1 - $x}] $bx1 $y \
          [expr {$y - ($by0 - $height)}] $x [expr {$by0 - $height}] \
          [expr {$by1 - $y}] $x $by1] {
        if {$move_x >= [$core xMin] && $move_x + $width <= [$core xMax] &&
            $move_y >= [$core yMin] && $move_y + $height <= [$core yMax]} {
          lappend moves [list $distance $move_x $move_y]
        }
      }
      if {![llength $moves]} {
        error "function_eco: no place in the core outside the box $box"
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# Where a target lies in the label file's exclusive region, or in a stretch
# with no fill near it, the placer may find no free site within its reach,
# and it leaves the cell where it was put. Each such cell then goes to the
# nearest run of fill outside closed regions that holds it and a site either
# side of it, and that run's fill there is taken out. A patch whose cells
# all fit keeps the first result.
if {[catch {detailed_placement} message]} {
  set boxes [closed_boxes]
  set unplaced {}
  foreach inst $added {
    lassign [dict get $target [$inst getName]] x y
    if {[unplaced_cell $inst $x $y $boxes]} {
      lappend unplaced $inst
    }
  }
  if {![llength $unplaced]} {
    error "function_eco: detailed placement failed ($message), yet every new cell has left its target"
  }
  puts $log "detailed placement at the targets: $message; [llength $unplaced] cells not placed"
  set runs [fill_runs $boxes]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $unplaced {
    lassign [dict get $target [$inst getName]] x y
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    lassign [outside_boxes $boxes $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] x y
    set best -1
    set best_distance 0
    set index 0
    foreach run $runs {
      lassign $run run_y run_x0 run_x1
      if {$run_x1 - $run_x0 >= $width} {
        set distance [expr {abs($run_y - $y) + max(0, $run_x0 - $x, $x + $width - $run_x1)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    if {$best < 0} {
      error "function_eco: no run of fill holds [$inst getName]"
    }
    lassign [lindex $runs $best] run_y run_x0 run_x1 run_cells
    set runs [lreplace $runs $best $best]
    set slot_x [expr {min(max($x, $run_x0 + $site_width), $run_x1 - $width + $site_width)}]
    set slot_x [expr {$run_x0 + (($slot_x - $run_x0) / $site_width) * $site_width}]
    foreach cell $run_cells {
      set box [$cell getBBox]
      if {[$box xMax] > $slot_x - $site_width && [$box xMin] < $slot_x + $width} {
        puts $log "fill removed [$cell getName] [[$cell getMaster] getName]"
        set locked [lsearch -all -inline -not -exact $locked $cell]
        odb::dbInst_destroy $cell
        incr fill_removed
      }
    }
    $inst setLocation $slot_x $run_y
    puts $log [format "no site near the target of %s; put in the run of fill at %.3f %.3f um" \
      [$inst getName] [expr {$slot_x / double($dbu)}] [expr {$run_y / double($dbu)}]]
  }
  detailed_placement
}
# With ECO_CLEAR_PINS at 1, no wire of the base on M2 may cross a new cell's
# pins. The route holds every wire of the base, so a cell whose input pins
# lie under the base's M2 wires may have no way out: release 1.6's OA211 of
# the STATUS read path, placed beside the status registers under two M2
# wires that crossed its four inputs' rows, beside M3 wires over its pin
# columns, kept one short after 19 of the router's iterations. Such a cell
# goes to the nearest slot, in a run of fill outside closed regions, whose
# pins no M2 wire of the base crosses.
if {$::env(ECO_CLEAR_PINS)} {
  set boxes [closed_boxes]
  set m2 [[ord::get_db_tech] findLayer M2]
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # The base's M2 wires, by row; wires of the new cells' nets are rerouted
  set own [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set own [[$iterm getNet] getName] 1
      }
    }
  }
  set m2_rows [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $own [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [$shape getTechLayer] ne $m2} {
          continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        for {set row [expr {[$shape yMin] / $row_height}]} {$row <= [$shape yMax] / $row_height} {incr row} {
          dict lappend m2_rows $row $box
        }
      }
    }
  }

  # Box of a cell's signal pins where it stands, and whether an M2 wire of
  # the base crosses it
  proc pin_box {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {![llength $result]} {
        set result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lassign $result x0 y0 x1 y1
        set result [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                         [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
      }
    }
    return $result
  }
  proc m2_crosses {m2_rows row_height box} {
    lassign $box x0 y0 x1 y1
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      if {![dict exists $m2_rows $row]} {
        continue
      }
      foreach wire [dict get $m2_rows $row] {
        lassign $wire wx0 wy0 wx1 wy1
        if {$wx1 > $x0 && $wx0 < $x1 && $wy1 > $y0 && $wy0 < $y1} {
          return 1
        }
      }
    }
    return 0
  }

  set row_orient [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
  }
  set runs [fill_runs $boxes]
  set moved 0
  foreach inst $added {
    if {![m2_crosses $m2_rows $row_height [pin_box $inst]]} {
      continue
    }
    lassign [$inst getLocation] from_x from_y
    set from_orient [$inst getOrient]
    lassign [dict get $target [$inst getName]] x y
    lassign [outside_boxes $boxes $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] x y
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]

    # Slots in runs that hold the cell and a site either side, nearest first
    set slots {}
    set index 0
    foreach run $runs {
      lassign $run run_y run_x0 run_x1
      for {set slot_x [expr {$run_x0 + $site_width}]} {$slot_x + $width - $site_width <= $run_x1} {incr slot_x $site_width} {
        lappend slots [list [expr {abs($run_y - $y) + abs($slot_x - $x)}] $slot_x $run_y $index]
      }
      incr index
    }
    set found 0
    foreach slot [lsort -integer -index 0 $slots] {
      lassign $slot distance slot_x slot_y index
      $inst setOrient [dict get $row_orient $slot_y]
      $inst setLocation $slot_x $slot_y
      if {![m2_crosses $m2_rows $row_height [pin_box $inst]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "function_eco: no slot in a run of fill leaves the pins of [$inst getName] clear of M2"
    }
    lassign [lindex $runs $index] run_y run_x0 run_x1 run_cells
    set runs [lreplace $runs $index $index]
    foreach cell $run_cells {
      set box [$cell getBBox]
      if {[$box xMax] > $slot_x - $site_width && [$box xMin] < $slot_x + $width - $site_width} {
        puts $log "fill removed [$cell getName] [[$cell getMaster] getName]"
        set locked [lsearch -all -inline -not -exact $locked $cell]
        odb::dbInst_destroy $cell
        incr fill_removed
      }
    }
    puts $log [format "pins of %s under an M2 wire of the base at %.3f %.3f um; put at %.3f %.3f um" \
      [$inst getName] [expr {$from_x / double($dbu)}] [expr {$from_y / double($dbu)}] \
      [expr {$slot_x / double($dbu)}] [expr {$slot_y / double($dbu)}]]
    incr moved
  }
  if {$moved} {
    detailed_placement
    foreach inst $added {
      if {[m2_crosses $m2_rows $row_height [pin_box $inst]]} {
        error "function_eco: after the placer, an M2 wire of the base crosses the pins of [$inst getName]"
      }
    }
  }
  puts $log "$moved cells moved clear of the base's M2 wires"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set displacement 0
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set displacement [expr {max($displacement, $moved)}]
  puts $log [format "placed %s at %.3f %.3f um, %.3f um from its target" \
    [$inst getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $moved]
}

# Fill goes back into the sites that the new cells left free
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect
check_placement -verbose
check_supplies

# ============================================================================
# Nets whose pins changed
# ============================================================================

set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before net $name] || [dict get $before net $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rewired [remove_wires $touched]

# Every other wire is held through the end of the incremental global route,
# which would otherwise drop the wires of nets next to the new cells. The
# detailed route of the touched nets follows in function_eco_route.py.
set held [hold_wires]
global_route -end_incremental
restore_wires $held
set unwired [expr {[unwired_nets] - [dict size $touched]}]
if {$unwired > 0} {
  error "function_eco: $unwired nets without a wire beyond the touched ones"
}

set handle [open [file join $stage touched_nets.txt] w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle

set summary [format "function_eco: %d cells removed, %d added, %d fill cells taken out,\
  largest move from target %.3f um, %d nets to route again (%d wires removed)" \
  [llength $plan_dead] [llength $added] $fill_removed $displacement [dict size $touched] $rewired]
puts $log $summary
close $log
puts $summary

write_db [file join $stage patch.odb]
