# FOUR-CHANNEL DERIVATIVE
# Built on the updated kit from the start: synthesis, repair and the tree never use a banned cell,
# and the flow's wire parasitics use the raised capacitance.
LEVEL_TOP := gfsk_demod_4ch
LEVEL_DESIGN := designs/gfsk_demod_4ch.json
LEVEL_BUILD := build/gfsk_demod_4ch
LEVEL_CHANNELS := 4
LEVEL_MACROS := 10
LEVEL_UPDATED_KIT := 1
LEVEL_ECO :=
# The outline follows the netlist, since the derivative's limits hold no die area
LEVEL_FROZEN_WIDTH :=
# Cells are spread further than at three channels. At 0.55, the tracks under channel 2's survivor
# memory, between its sample buffer and bank B, held twice the wires they can take.
LEVEL_PLACE_DENSITY := 0.50
# Leaf buffers gather up to 40 flops, where the builder's own choice copied the clock gates down to
# small clusters and built a deeper tree above them (the specification, Four-channel derivative).
LEVEL_TREE_CLUSTER := 40
LEVEL_TREE_SPAN :=
LEVEL_TREE_SKEW := 0.13
# The tree is built without the data paths' timing, which made it 0.5 ns earlier. Once routed,
# timing is repaired and the tree evened out again on extracted parasitics, aiming at 0.20 ns.
LEVEL_TREE_TIMING := off
LEVEL_ROUTED_TREE_SKEW := 0.20
# The root inverter is moved to the clk pin, so the SoC's driver sees no long wire.
LEVEL_CLOCK_ROOT := pin
# The router's extraction reads the trunk nets below sign-off's, so the routed tree's leaves are
# trimmed last on sign-off's own extraction, aiming at 0.36 ns of the 0.40 ns budget.
LEVEL_CLOCK_TRIM_SKEW := 0.36
LEVEL_CLOCK_LAYOUT := gfsk_demod_4ch
