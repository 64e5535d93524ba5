# Taps and end caps

# Taps every 25 um in a checkerboard keep each cell within the kit's 30 um of a tap on both its wells. The end
# caps are taps as well, so that the short row pieces beside the macros get one at each end.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
