# ==============================================================================
# tapcell.tcl : row cutting, end caps and well taps
# ==============================================================================

# Rows stop 2 um short of every macro. A row piece under 14 um wide gets no
# tap, so such pieces (the bank pin channels) are removed.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -distance       25 \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width  14
