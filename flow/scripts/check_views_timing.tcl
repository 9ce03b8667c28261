# ============================================================================
# check_views_timing.tcl: port slacks of the block or its model
# ============================================================================

set mode $::env(CHECK_MODE)
if {$mode eq "block"} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# The block runs in openroad, the model in sta, which needs no technology
if {$mode eq "block"} {
  read_db   $::env(FINAL_ODB)
  read_spef $::env(CHECK_SPEF)
} else {
  # Max model for setup, min model for hold, as the chip reads them
  read_liberty -max $::env(CHECK_MODEL)
  read_liberty -min $::env(CHECK_MIN_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design  $::env(CHECK_TOP)
}

# ============================================================================
# Clocks, drivers, loads and derates
# ============================================================================

create_clock -name clk     -period 1111.0  [get_ports clk]
create_clock -name cfg_clk -period 10000.0 [get_ports cfg_clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The model's arcs hold the derates and its input pins the 10 fF port load
# that it was written with, so the block alone takes them here
if {$mode eq "block"} {
  set_load 10 [all_inputs]
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05
  set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
  set_timing_derate -early -cell_delay 0.90 $memories
  set_timing_derate -late  -cell_delay 1.10 $memories
}

# ============================================================================
# Ports at zero delay from their clock's edge at the block's pin
# ============================================================================

foreach port $::env(CHECK_PORTS) {
  set clock clk
  if {[string match cfg_* $port] || $port in {scan_in[15] scan_out[15]}} {
    set clock cfg_clk
  }
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

foreach port $::env(CHECK_PORTS) {
  set direction [get_property [get_ports $port] direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    }
    if {[llength $ends] == 0} {
      puts "slack $port $side none"
    } else {
      puts "slack $port $side [get_property [lindex $ends 0] slack]"
    }
  }
}
