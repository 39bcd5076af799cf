# Placement rows

# Cut the rows around the memories and their halos
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
cut_rows -halo_width_x $halo -halo_width_y $halo
