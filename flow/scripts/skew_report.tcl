# ============================================================================
# skew_report.tcl: clk arrivals by sink group and on the label loop
# ============================================================================

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set count  [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set report $::env(SKEW_REPORT)
set spef   [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(SKEW_ODB)

# A database without extracted parasitics is timed on placement estimates,
# with the clock wires on M5 as the tree builder assumes
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $::env(RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# The constraints follow the parasitics, since the port budgets are taken from
# the register nearest the mean clock arrival on them
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set handle [open $report w]
puts $handle "clk arrivals, corner $corner, mode func"
puts $handle "database    $::env(SKEW_ODB)"
puts $handle "parasitics  $parasitics"

# ============================================================================
# Sink groups
# ============================================================================

# Gate that clocks a pin, through the tree's buffers and inverters, or an
# empty string for a pin fed from the clk port without a gate
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return $inst
    }
    set net [$input getNet]
  }
  return ""
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# Mean of the early and late arrival, so that the derates do not count as skew
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set block  [ord::get_db_block]
set groups {
  "label entry gates"      {}
  "label entry registers"  {}
  "label port gate"        {}
  "label port registers"   {}
  "memory clock pins"      {}
  "other clock gates"      {}
  "other gated registers"  {}
  "ungated registers"      {}
}

set sinks [get_pins -quiet [all_registers -clock clk -clock_pins -edge_triggered]]
# Gates, and every clock pin of the memories, which OpenSTA lists once each
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins "[$inst getName]/CLK"]
  } elseif {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

set unclocked 0
foreach pin [lsort -unique $sinks] {
  set arrival [mean_arrival $pin]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set name [plain_name $inst]
  if {[[$inst getMaster] isBlock]} {
    set group "memory clock pins"
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    if {[string match */u_label_file/gen_entry* $name]} {
      set group "label entry gates"
    } elseif {[string match */u_label_file/u_port_gate* $name]} {
      set group "label port gate"
    } else {
      set group "other clock gates"
    }
  } else {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate  [expr {$iterm eq "NULL" ? "" : [clock_gate_of $iterm]}]
    if {$gate eq ""} {
      set group "ungated registers"
    } elseif {[string match */u_label_file/gen_entry* [plain_name $gate]]} {
      set group "label entry registers"
    } elseif {[string match */u_label_file/u_port_gate* [plain_name $gate]]} {
      set group "label port registers"
    } else {
      set group "other gated registers"
    }
  }
  dict lappend groups $group $arrival
}

puts $handle "\nclk arrival at the sinks (ps, mean of early and late)"
puts $handle [format "%-24s %6s %8s %8s %8s %8s" group count min mean max spread]
set all {}
dict for {group arrivals} $groups {
  if {![llength $arrivals]} {
    puts $handle [format "%-24s %6d" $group 0]
    continue
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $handle [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $arrivals] $least $mean $most \
                  [expr {$most - $least}]]
  set all [concat $all $arrivals]
}
puts $handle [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" "all sinks" [llength $all] \
                [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
                [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
if {$unclocked} {
  puts $handle "$unclocked sinks without an arrival"
}

# ============================================================================
# Label loop paths
# ============================================================================

# Launch is the late clock arrival at the start register and capture the
# early one at the end register, as timed. Skew is OpenSTA's: launch less
# capture, less the common path credit, plus the setup uncertainty. The mean
# columns leave the derates out, so their difference is the tree's own skew.
set loop_stages {
  read    {*/compare_first_label* */compare_second_label*}
  compare {*/candidate_target* */candidate_label* */candidate_valid*}
  merge   {*/u_label_file/write_address* */u_label_file/write_data* */u_label_file/write_valid*}
  write   {*/u_label_file/gen_entry*stored_label* */u_label_file/gen_entry*u_entry_gate*}
}

# The path ends are read before any other timing query, which frees them
set ends {}
foreach {stage patterns} $loop_stages {
  set endpoints [get_cells -quiet -hierarchical $patterns]
  if {![llength $endpoints]} {
    puts $handle "\nlabel loop $stage: no cells match $patterns"
    continue
  }
  foreach path [find_timing_paths -to $endpoints -path_delay max -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    set capture_path [$path target_clk_path]
    if {$capture_path eq "NULL"} {
      continue
    }

    # The launch register's clock pin follows its output in the path's pins
    set pins  [[$path path] pins]
    set start [lsearch -exact $pins [[[$path path] start_path] pin]]
    lappend ends [list $stage [sta::time_sta_ui [$path slack]] [lindex $pins [expr {$start + 1}]] \
                    [$capture_path pin] [sta::time_sta_ui [$path target_clk_delay]] \
                    [sta::time_sta_ui [$path clk_skew]] [$path pin]]
  }
}

set rows {}
foreach end $ends {
  lassign $end stage slack launch_pin capture_pin capture skew endpoint
  set launch [get_property $launch_pin arrival_max_rise]
  lappend rows [list $stage $slack $launch $capture $skew [mean_arrival $launch_pin] \
                  [mean_arrival $capture_pin] [get_full_name $launch_pin] [get_full_name $endpoint]]
}

proc report_paths {handle title rows} {
  puts $handle "\n$title"
  puts $handle [format "%-8s %8s %8s %8s %8s %8s %8s %8s  %s" stage slack launch capture skew \
                  launch capture capture "launch clock pin, endpoint"]
  puts $handle [format "%-8s %8s %8s %8s %8s %8s %8s %8s" "" "" late early OpenSTA mean mean "-launch"]
  foreach row $rows {
    lassign $row stage slack launch capture skew launch_mean capture_mean start end
    puts $handle [format "%-8s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s\n%-76s %s" $stage $slack \
                    $launch $capture $skew $launch_mean $capture_mean [expr {$capture_mean - $launch_mean}] \
                    $start "" $end]
  }
}

foreach {stage patterns} $loop_stages {
  set stage_rows [lmap row $rows {expr {[lindex $row 0] eq $stage ? $row : [continue]}}]
  report_paths $handle "label loop $stage: $count worst setup paths, clock arrivals in ps" $stage_rows
}

# ============================================================================
# Skew on the worst loop paths
# ============================================================================

set worst [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]]
report_paths $handle "label loop: $count worst setup paths of all stages" $worst

set early_capture 0
set tree_loss  0.0
set tree_most  0.0
set timed_skew 0.0
set negative   0.0
set failing    0
set recovered  0
foreach row $worst {
  lassign $row stage slack launch capture skew launch_mean capture_mean
  set loss [expr {max(0.0, $launch_mean - $capture_mean)}]
  if {$loss > 0} {
    incr early_capture
  }
  set tree_loss  [expr {$tree_loss + $loss}]
  set tree_most  [expr {max($tree_most, $loss)}]
  set timed_skew [expr {$timed_skew + $skew}]
  if {$slack < 0} {
    incr failing
    set negative [expr {$negative + $slack}]
    if {$slack + $loss >= 0} {
      incr recovered
    }
  }
}
set paths [expr {max(1, [llength $worst])}]
puts $handle "\nsummary of the [llength $worst] worst loop paths"
puts $handle [format "  capture earlier than launch (mean arrivals)   %d" $early_capture]
puts $handle [format "  tree skew lost                                %.1f ps mean, %.1f ps most" \
                [expr {$tree_loss / $paths}] $tree_most]
puts $handle [format "  skew as timed (derates, credit, uncertainty)  %.1f ps mean" [expr {$timed_skew / $paths}]]
puts $handle [format "  failing paths                                 %d, %.1f ps in all" $failing $negative]
puts $handle [format "  failing paths that zero tree skew would pass  %d" $recovered]
close $handle

# Worst loop path in full, clock network included
if {[llength $worst]} {
  report_checks -path_delay max -to [get_pins [lindex $worst 0 8]] -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $report
}
