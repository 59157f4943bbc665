# TAPS AND END CAPS
# Taps every 25 um keep every cell well inside the 30 um tap distance, and the rows stop
# MACRO_ROWS_HALO_X and _Y short of each memory.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
