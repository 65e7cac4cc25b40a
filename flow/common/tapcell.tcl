# Well taps and end caps

# Taps stand 20 um apart in a checkerboard, so every cell is well within 30 um of one along
# both of its wells, and rows are cut 2 um clear of each SRAM.
tapcell \
  -distance 20 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
