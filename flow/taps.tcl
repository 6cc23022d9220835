# TAPS
# Rows are cut around the macros with a small halo, so the channels keep
# their rows. A row piece that gets no tap is dropped, because any cell
# placed there would break the tap rule.
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROW_HALO_UM) \
  -halo_width_y $::env(MACRO_ROW_HALO_UM) \
  -row_min_width $::env(ROW_MIN_WIDTH_UM)
