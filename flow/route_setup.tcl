# LAYERS
# Signals and clocks stay on met1 to met4, since met5 carries only the grid. The capacities are
# cut here and not in the floorplan, where the placer would read them as cell inflation.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
