# conb_1 beside some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule, so every
# legalisation from here on keeps a site free on both sides of it.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
