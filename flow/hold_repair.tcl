# Hold repair with the library's delay cells

# The HB cells of the INVBUF library are buffers made slow for hold repair. One HB4xp67 gives about the delay of
# three BUFx2 at the fast corner in 1.4 times the area of one. The cell list keeps them out of every step, so
# that setup repair and the tree never pick a slow buffer, and they are allowed here for the hold pass alone.
# Their load limit is 23 fF, which the repair keeps like any other.
set ::hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]

proc repair_hold {margin setup_margin} {
    unset_dont_use $::hold_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -verbose
    set_dont_use $::hold_cells
}

# The stock global route step repairs setup and hold in one call, which is split here. Its hold pass is the last
# one before routing, so it keeps HOLD_REPAIR_SETUP_MARGIN of setup slack.
if {[info procs repair_timing_stock] eq ""} {
    rename repair_timing_helper repair_timing_stock
}

proc repair_timing_helper {args} {
    repair_timing_stock -setup {*}$args
    repair_hold $::env(HOLD_SLACK_MARGIN) $::env(HOLD_REPAIR_SETUP_MARGIN)
}
