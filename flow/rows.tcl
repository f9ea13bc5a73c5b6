# a 2 um halo keeps cell metal1 clear of the macros' obstructions
# Above and below a macro the halo is 2.5 um. The tables' wells reach their top edge, and a flipped row
# 2.18 um above them put its NWell 1.79 um from theirs, against the 1.8 um of rule NW.b1 (301 places
# along the north row of route-trial-2).
cut_rows -halo_width_x 2.0 -halo_width_y 2.5
