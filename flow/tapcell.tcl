# Rows stop 2 um short of every macro, and a tap stands every 14 um along what is left.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 2 -halo_width_y 2
