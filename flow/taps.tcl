# rows beside a macro are cut at its halo, and pieces too short for a tap are dropped
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y
