# rows stop short of every macro by its halo, so its pins stay reachable
# gpl keeps cells off rowless ground by itself, and a placement blockage there would count into every fence
cut_rows -halo_width_x [lindex $::env(MACRO_PLACE_HALO) 0] -halo_width_y [lindex $::env(MACRO_PLACE_HALO) 1]
