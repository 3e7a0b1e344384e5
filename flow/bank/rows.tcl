# rows stop one halo short of every macro, and no row shorter than 14 um is kept
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
