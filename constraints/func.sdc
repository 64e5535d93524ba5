# mslsu functional mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 1176 [get_ports clk_core]
create_clock -name clk_fabric -period 1000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# Test pins
# scan_en and test_mode are tied low by the tester in functional mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode low lets the reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the derate of the cells. Their setup
# and hold checks are only lengthened, because a shorter check would help. A hold check is taken on the early
# side, so its factor is the early one.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only

# Register-file interface (clk_core)
set core [at_mean_arrival clk_core]
set rf_inputs [get_ports -filter "direction == input" rf_*]
set rf_outputs [get_ports -filter "direction == output" rf_*]
set_input_delay {*}$core -max 765 $rf_inputs
set_input_delay {*}$core -min 0 $rf_inputs
set_output_delay {*}$core -max 765 $rf_outputs
set_output_delay {*}$core -min 0 $rf_outputs

# L1 interface (clk_core)
set l1_inputs [get_ports -filter "direction == input" l1_*]
set l1_outputs [get_ports -filter "direction == output" l1_*]
set_input_delay {*}$core -max 530 $l1_inputs
set_input_delay {*}$core -min 0 $l1_inputs
set_output_delay {*}$core -max 530 $l1_outputs
set_output_delay {*}$core -min 0 $l1_outputs

# L2 link (clk_fabric)
set fabric [at_mean_arrival clk_fabric]
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set_input_delay {*}$fabric -max 400 $l2_inputs
set_input_delay {*}$fabric -min 0 $l2_inputs
set_output_delay {*}$fabric -max 400 $l2_outputs
set_output_delay {*}$fabric -min 0 $l2_outputs

# Test and scan pins
# Chains 0 to 13 are clocked by clk_core and chains 14 and 15 by clk_fabric.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set fabric_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 765 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_output_delay {*}$core -max 765 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 765 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 765 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Asynchronous resets
# rst_core_n and rst_fabric_n may assert at any time. Through the clear pins of the reset synchronizers they reach
# the gated ready and valid outputs and the synchronous resets of their domain, so those arcs are timed and every
# path from the two pins is bounded below. Their input delay of 0 only names a clock for them.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
# Reset assertion reaches the outputs and registers within one fabric period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Reset assertion is asynchronous to both clocks, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Clock-domain crossings
# The L2 link crosses in two FIFOs whose Gray pointers pass two-flop synchronizers and whose data words are
# qualified by the synchronized pointers. A bound of one fabric period keeps the skew between pointer bits below
# one destination period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The same bound on the way back from the fabric side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The same for the way back.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
