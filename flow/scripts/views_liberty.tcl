# ============================================================================
# views_liberty.tcl: max and min timing models at one corner
# ============================================================================

# One corner a session, because a second corner's views would mix into this
# one's arcs: the fast model then gets the slow clock-to-output.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

read_db   $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc  $::env(VIEWS_SDC)

# The model carries the shift paths as well as the functional ones, so the
# test inputs are left free here as in the flow's hold repair. Held at 0 they
# would drop every scan arc from the model.
unset_case_analysis [get_ports {scan_en test_mode}]

# ============================================================================
# Arcs of the model
# ============================================================================

# write_timing_model sets the derates aside while it runs and keeps only the
# late clock-to-output, so its values are nominal and serve for the arcs and
# tables only. Every check and clock-to-output value is timed again below.
set raw_model $::env(VIEWS_LIB).raw
write_timing_model -library_name $::env(DESIGN)_$::env(VIEWS_CORNER) \
  -cell_name $::env(DESIGN) $raw_model

set checks  {}
set outputs {}
set pin ""
set related ""
set model_file [open $raw_model]
while {[gets $model_file line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {related_pin : "(\w+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_rising} $line -> check]} {
    dict set checks [list $pin $related $check] 1
  } elseif {[regexp {timing_type : rising_edge} $line]} {
    dict set outputs $pin $related
  }
}
close $model_file

# ============================================================================
# Port timing with the derates
# ============================================================================

# Each port at zero delay from its clock's ideal edge, as the model's arcs
# are counted from the clock pin
set_clock_uncertainty 0 [all_clocks]

proc pin_arrival {port side edge} {
  set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_${side}_${edge}]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# Worst slack from one input edge, and the input's arrival at its own pin.
# The driver's delay shows only in the path report's first line, because
# the graph puts it on the port's net.
proc input_check {port edge clock side} {
  sta::redirect_string_begin
  report_checks -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side \
    -format full -digits 4
  set report [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[\d.]+)\s+slack \(} $report -> slack]
      || ![regexp -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[v^]\s+\S+ \(in\)$} $report -> arrival]} {
    return {}
  }
  return [list $slack $arrival]
}

# The input's driver is left out of its checks: the chip times its own
# driver into the model's pin, so a driver inside the check would count twice
set values {}
foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set_input_delay  0 -clock $clock [all_inputs -no_clocks]
  set_output_delay 0 -clock $clock [all_outputs]

  foreach key [dict keys $checks] {
    lassign $key port related check
    if {$related ne $clock || $port in {rst_n cfg_rst_n}} {
      continue
    }
    foreach edge {rise fall} {
      set timed [input_check $port $edge $clock [expr {$check eq "setup" ? "max" : "min"}]]
      if {[llength $timed] == 2} {
        lassign $timed slack arrival
        if {$check eq "setup"} {
          dict set values $port $related $check $edge [expr {$period - $slack - $arrival}]
        } else {
          dict set values $port $related $check $edge [expr {$arrival - $slack}]
        }
      }
    }
  }

  dict for {port related} $outputs {
    if {$related ne $clock} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        dict set values $port $related $side $edge [pin_arrival $port $side $edge]
      }
    }
  }
  unset_input_delay  -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}

# ============================================================================
# Max and min views
# ============================================================================

# A clock-to-output table is moved as a whole, so that at the 10 fF port
# load of the constraints it gives the arrival timed above
proc table_at {indices entries load} {
  set count [llength $indices]
  for {set i 1} {$i < $count - 1} {incr i} {
    if {$load <= [lindex $indices $i]} {
      break
    }
  }
  set x0 [lindex $indices [expr {$i - 1}]]
  set x1 [lindex $indices $i]
  set y0 [lindex $entries [expr {$i - 1}]]
  set y1 [lindex $entries $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc numbers {line} {
  regexp {\("([^"]*)"\)} $line -> text
  return [lmap word [split $text ","] {string trim $word}]
}

set port_load 10.0
set missing {}
foreach {view side} [list $::env(VIEWS_LIB) max $::env(VIEWS_MIN_LIB) min] {
  set library [file rootname [file tail $view]]
  set model_file [open $raw_model]
  set out [open $view w]
  set pin ""
  set related ""
  set arc ""
  set table ""
  while {[gets $model_file line] >= 0} {
    if {[regexp {^library \(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*area : [0-9.]+)\s*$} $line -> area]} {
      set line "$area;"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set related ""
      set arc ""
    } elseif {[regexp {^\s*capacitance : ([0-9.]+)} $line -> capacitance]} {
      set pin_capacitance $capacitance
    } elseif {[regexp {related_pin : "(\w+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
      switch $type {
        setup_rising { set arc setup }
        hold_rising  { set arc hold }
        rising_edge  { set arc $side }
        default      { set arc "" }
      }
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> table]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> table]} {
    } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
      set table ""
    } elseif {[regexp {^\s*index_1\(} $line]} {
      set indices [numbers $line]
    } elseif {[regexp {^(\s*)values\(} $line -> indent] && $arc ne "" && $table ne ""} {
      set key [list $pin $related $arc $table]
      if {![dict exists $values {*}$key] || [dict get $values {*}$key] eq ""} {
        if {$pin ni {rst_n cfg_rst_n}} {
          lappend missing "$library $key"
        }
      } elseif {$arc in {setup hold}} {
        set line [format {%svalues("%.5f");} $indent [dict get $values {*}$key]]
      } else {
        set entries [numbers $line]
        set shift [expr {[dict get $values {*}$key] \
                           - [table_at $indices $entries [expr {$port_load + $pin_capacitance}]]}]
        set line "${indent}values(\"[join [lmap entry $entries {format %.5f [expr {$entry + $shift}]}] ,]\");"
      }
      set table ""
    }
    puts $out $line
  }
  close $out
  close $model_file
}
file delete $raw_model

if {[llength $missing] > 0} {
  puts "views_liberty: no timed value for [llength $missing] arcs: [lrange $missing 0 5]"
  exit 1
}
