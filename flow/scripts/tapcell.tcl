# Taps and end caps
# Rows under a macro and its halo are cut first.  A row left narrower than
# MIN_ROW_WIDTH_UM beside a macro would get no tap, so it is dropped as well.
tapcell \
  -distance $::env(TAP_DISTANCE_UM) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO_UM) \
  -halo_width_y $::env(MACRO_HALO_UM) \
  -row_min_width $::env(MIN_ROW_WIDTH_UM)
