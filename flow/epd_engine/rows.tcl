# Row cutting around macros

cut_rows -halo_width_x $::env(EPD_HALO_X_UM) -halo_width_y $::env(EPD_HALO_Y_UM) \
  -row_min_width $::env(EPD_ROW_MIN_UM)
