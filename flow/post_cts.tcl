# Constraints again after the clock tree, then timing repair

# Port delays are taken from the mean arrival of the built tree, which the constraints find through this flag.
set ::clock_tree_built 1
source $::env(MSLSU_SDC)

# Setup, the SRAM clocks from the slack that setup repair left, then hold
set flow_dir [file dirname [info script]]
source [file join $flow_dir hold_repair.tcl]
repair_timing_stock -setup
source [file join $flow_dir sram_clock.tcl]
repair_hold $::env(HOLD_SLACK_MARGIN) 0
detailed_placement
