# ============================================================================
# tapcell.tcl: well taps and row ends
# ============================================================================

# The kit's tap cell serves as row end too. Rows stay clear of the macros by
# their row halo, and every row piece that is left gets taps, also in the
# channels between the way macros.

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
