# taps only in the strip: row pieces in the channels and beside the outer banks are
# narrower than a tap interval and are removed, and a band along each bank's pin
# edge stays free for the pin wiring
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(ROW_MIN_WIDTH)
