# Tap cells

# Cut the rows around each macro by its halo, drop any remnant shorter than 14 um, and tap every 25 um, inside the kit's
# 30 um rule. The floorplan leaves no channel that narrow, so the row limit only guards against a bad macro position.
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 14.0
