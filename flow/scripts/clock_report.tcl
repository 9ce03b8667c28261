# ============================================================================
# clock_report.tcl: clock skew, insertion delay and slew on the layout
# ============================================================================

# One session for each corner and mode, as the views are timed one corner at
# a time; each appends its part to the report
set corner $::env(CORNER)
set mode   $::env(MODE)
set sdc    $::env([string toupper $mode]_SDC)
set report $::env(CLOCK_REPORT)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
# Parasitics first: the port budgets are taken from the register nearest the
# mean clock arrival on them
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which leaves the registers behind the gates without an arrival
# in shift mode. The test inputs are freed here, as the gates pass the clock
# in either state.
set handle [open $report a]
puts $handle "\n==== corner $corner, mode $mode ===="
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  puts $handle "test_mode and scan_en left free in this report, so that the gated registers are clocked"
}

# ============================================================================
# Latency at the register clock pins
# ============================================================================

# Each register's latency is taken midway between its early and late
# arrivals, so that the derates do not count as skew
set failures 0
set unclocked_total 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set unclocked 0
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e6 && abs($late) < 1e6} {
      lappend latencies [expr {($early + $late) / 2}]
    } else {
      incr unclocked
    }
  }
  if {$unclocked} {
    puts $handle [format "%-8s %5d registers without an arrival in this mode" $name $unclocked]
    incr unclocked_total $unclocked
  }
  if {![llength $latencies]} {
    continue
  }
  set least [tcl::mathfunc::min {*}$latencies]
  set most  [tcl::mathfunc::max {*}$latencies]
  set mean  [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $handle [format "%-8s %5d registers  insertion %6.1f ps mean, %6.1f to %6.1f  skew %6.1f ps" \
                  $name [llength $latencies] $mean $least $most [expr {$most - $least}]]
}

# OpenSTA's own view, derates included
close $handle
report_clock_skew -setup >> $report
report_clock_skew -hold  >> $report
report_clock_latency     >> $report
set handle [open $report a]

# ============================================================================
# Clock path slew
# ============================================================================

# Only a limit that the constraints set on clock paths is held here
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*set_max_transition\s+(\S+)\s+.*-clock_path} $text -> limit]} {
  # Every pin of the trees: buffers, inverters, gates and the clock pins
  set block   [ord::get_db_block]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend pending [[$block findBTerm [get_full_name $source]] getNet]
    }
  }
  set seen {}
  set pins {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  set over 0
  set worst 0.0
  foreach pin [lsort -unique $pins] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      puts $handle [format "OVER     %-60s slew %6.1f ps, limit %6.1f" [get_full_name $pin] $slew $limit]
      incr over
    }
  }
  puts $handle [format "clock slew: %d pins, worst %.1f ps, limit %.1f ps, %d over" \
                  [llength [lsort -unique $pins]] $worst $limit $over]
  incr failures $over
} else {
  puts $handle "clock slew: the constraints set no limit on clock paths, so none is held"
}

close $handle
if {$unclocked_total} {
  error "clock_report: $unclocked_total registers without a clock arrival at $corner in $mode"
}
if {$failures} {
  error "clock_report: $failures clock pins over the slew limit at $corner in $mode"
}
