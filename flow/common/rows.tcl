# Rows stop 20 um short of every macro, which also empties the channels and
# margins between the partitions.
cut_rows -halo_width_x 20 -halo_width_y 20
