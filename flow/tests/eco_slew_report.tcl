# ============================================================================
# eco_slew_report.tcl: the ECO's slew report reader on a good and a bad report
# ============================================================================

# The reader (slew_violators in eco.tcl) is taken from the stage script as it
# stands and run on stand-in reports, with the timing commands it calls
# replaced; no design is loaded. It must return each pin's slew from a report
# of the expected form and stop on a line of any other form. Run by make ci.

set handle [open [file join [file dirname [info script]] .. scripts eco.tcl]]
set text [read $handle]
close $handle
if {![regexp {(proc slew_violators \{margin_pct\} \{.*?\n\})\n} $text -> body]} {
  error "eco_slew_report: slew_violators not found in eco.tcl"
}
eval $body

namespace eval sta {}
proc sta::max_slew_check_limit {} { return 320.0 }
proc get_ports {args} { return test_inputs }
proc unset_case_analysis {args} {}
proc set_case_analysis {args} {}
proc set_max_transition {args} {}
proc current_design {} { return vertex_grouper }
namespace eval utl {
  variable captured ""
}
proc utl::redirectStringBegin {} { set ::utl::captured "" }
proc utl::redirectStringEnd {} { return $::utl::captured }
proc report_check_types {args} { append ::utl::captured $::report }

set header "max slew\n\nPin                                    Limit    Slew   Slack\n"
append header "------------------------------------------------------------\n"

# A report of the expected form: both pins, the worse slew of a pin listed twice
set ::report $header
append ::report "a/u1/A  304.00  417.56 -113.56 (VIOLATED)\n"
append ::report "b/r1/QN  304.00  323.09  -19.09 (VIOLATED)\n"
append ::report "\n$header"
append ::report "a/u1/A  304.00  410.00 -106.00 (VIOLATED)\n"
set pins [slew_violators 5]
if {$pins ne {a/u1/A 417.56 b/r1/QN 323.09}} {
  error "eco_slew_report: good report read as {$pins}"
}

# A line cut short must stop the reader, not be passed over
set ::report $header
append ::report "a/u1/A  304.00  417.56\n"
if {![catch {slew_violators 5} message]} {
  error "eco_slew_report: a bad report was read as {$message}"
}
if {![string match "eco: slew report line not understood:*" $message]} {
  error "eco_slew_report: a bad report stopped the reader with another error: $message"
}
puts "eco_slew_report: good report read, bad report stopped ($message)"
