# ============================================================================
# func.sdc: functional mode constraints (ps, fF)
# ============================================================================

set core_period     1111.0
set register_period 10000.0

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name cfg_clk -period $register_period [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: scan shift off and the reset synchronisers in use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have a typical view only, so they take twice the margin
set memories [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late  -cell_delay 1.10 $memories

# ============================================================================
# Core clock ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Track input, north edge
set track_inputs [get_ports {track_valid track_start track_end track_data[*]}]
set_input_delay  {*}$core_clock -max [expr {0.40 * $core_period}] $track_inputs
set_input_delay  {*}$core_clock -min 0                            $track_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $core_period}] [get_ports track_ready]
set_output_delay {*}$core_clock -min 0                            [get_ports track_ready]

# Results, south edge
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core_clock -max [expr {0.50 * $core_period}] [get_ports result_ready]
set_input_delay  {*}$core_clock -min 0                            [get_ports result_ready]
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $result_outputs
set_output_delay {*}$core_clock -min 0                            $result_outputs

# Test ports, chains 0 to 14
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                 scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max [expr {0.50 * $core_period}] $core_test_inputs
set_input_delay  {*}$core_clock -min 0                            $core_test_inputs
set_output_delay {*}$core_clock -max [expr {0.50 * $core_period}] $core_test_outputs
set_output_delay {*}$core_clock -min 0                            $core_test_outputs

# ============================================================================
# Register clock ports
# ============================================================================

set register_clock [at_mean_arrival cfg_clk]

# Register port, west edge
set register_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$register_clock -max 5000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 5000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# Test ports, chain 15
set_input_delay  {*}$register_clock -max [expr {0.50 * $register_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$register_clock -min 0                                [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max [expr {0.50 * $register_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0                                [get_ports {scan_out[15]}]

# ============================================================================
# Crossings between clk and cfg_clk
# ============================================================================

# Synchroniser first stages and the words held across the crossing
set first_stages  [get_pins -hierarchical */first_stage*/D]
set request_word  [get_cells -hierarchical {*/request_write* */request_address* */request_data*}]
set response_word [get_cells -hierarchical {*/response_data*}]

# One core period: a held word settles before the synchronised level that
# qualifies it is seen two cycles later in either domain
set crossing_bound 1111.0

# Request level into the core synchroniser, bounded in place of a setup check
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks cfg_clk] -to $first_stages
# Request level, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks cfg_clk] -to $first_stages

# Held request word, bounded in place of a setup check
set_max_delay -ignore_clock_latency $crossing_bound -from $request_word -to [get_clocks clk]
# Held request word, no hold check across unrelated clocks
set_false_path -hold -from $request_word -to [get_clocks clk]

# Response and reset-window levels into the register-port synchronisers, bounded
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $first_stages
# Response and reset-window levels, no hold check across unrelated clocks
set_false_path -hold -from [get_clocks clk] -to $first_stages

# Held response word, bounded in place of a setup check
set_max_delay -ignore_clock_latency $crossing_bound -from $response_word -to [get_clocks cfg_clk]
# Held response word, no hold check across unrelated clocks
set_false_path -hold -from $response_word -to [get_clocks cfg_clk]

# ============================================================================
# Raw resets
# ============================================================================

set reset_pins [get_ports {rst_n cfg_rst_n}]

# Each reset pin takes its domain's clock, so that the bound below has a start
set_input_delay {*}$core_clock     0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports cfg_rst_n]

# Asynchronous reset pins into the reset synchronisers, bounded in place of a setup check
set_max_delay -ignore_clock_latency $crossing_bound -from $reset_pins
# Asynchronous reset pins, no hold check
set_false_path -hold -from $reset_pins
