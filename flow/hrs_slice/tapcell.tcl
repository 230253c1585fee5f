# ============================================================================
# tapcell.tcl : row cuts at the macros, well taps and end caps
# ============================================================================

# Rows keep four row heights from every macro edge, and a tap every 25 um
# leaves each cell well inside the kit's 30 um.
set macro_keepout 1.08
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $macro_keepout \
    -halo_width_y $macro_keepout
