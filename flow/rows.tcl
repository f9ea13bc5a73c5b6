# a 2 um halo keeps cell metal1 clear of the macros' obstructions
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
