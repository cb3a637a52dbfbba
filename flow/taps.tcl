# Ulva-TKA taps

# Cut the rows around the macros and place taps and end caps. The macros sit
# flush with the core edges or 35 um apart, so no row piece beside a macro
# is too short to get a tap.
tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
