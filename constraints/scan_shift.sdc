# mslsu scan shift mode (times in ps, capacitance in fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# Test pins
# scan_en is held high for the whole shift, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode high holds the synchronized resets released.
set_case_analysis 1 [get_ports test_mode]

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

# Ports on clk_core
# Chains 0 to 13 are clocked by clk_core and chains 14 and 15 by clk_fabric.
set core [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {rf_* l1_* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_outputs [get_ports -filter "direction == output" {rf_* l1_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ports on clk_fabric
set fabric [at_mean_arrival clk_fabric]
set fabric_inputs [get_ports -filter "direction == input" {l2_* scan_in[14] scan_in[15]}]
set fabric_outputs [get_ports -filter "direction == output" {l2_* scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max 2000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Asynchronous resets
# rst_core_n and rst_fabric_n may assert at any time. Their clear arcs are timed and bounded as in functional mode,
# and their input delay of 0 only names a clock for them.
set ::sta_preset_clear_arcs_enabled 1
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
# Reset assertion reaches the reset synchronizers within 1 ns, as in functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# Reset assertion is asynchronous to both clocks, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# Clock-domain crossings
# Each chain stays in one clock domain, so the L2 link FIFOs are the only paths between the clocks, bounded as in
# functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The same bound on the way back from the fabric side.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The two clocks are asynchronous, so a crossing has no hold requirement.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# The same for the way back.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
