# Constraints again after the clock tree, then timing repair

# Port delays are taken from the mean arrival of the built tree, which the constraints find through this flag.
set ::clock_tree_built 1
source $::env(MSLSU_SDC)

repair_timing_helper
detailed_placement
