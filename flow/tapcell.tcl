# Taps and end caps

# One tap every 50 um along a row, staggered by half of that in the next, keeps every cell within
# 25 um of a tap on both wells
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
