# rows stop short of the macros, and the pin channels lose their rows entirely
set halo_x [expr {$::env(CHANNEL_WIDTH) / 2.0}]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y 1.08 -row_min_width 14.04
