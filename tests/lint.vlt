`verilator_config
// Scan inputs are read only by the chains stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/mslsu.sv" -match "*scan_in*"
// Shared sizes that not every unit uses
lint_off -rule UNUSEDPARAM -file "*rtl/mslsu_pkg.sv"
