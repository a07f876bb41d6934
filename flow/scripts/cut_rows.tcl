# Rows stop a halo short of every macro, and slivers narrower than a halo go
# too, so the corridors beside the queues stay free for routing
lassign $::env(MACRO_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $halo_x
