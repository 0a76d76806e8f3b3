# THREE-CHANNEL BLOCK
# Release 1.1's level, built on the kit as installed. Its late kit update is applied by ECO.
LEVEL_TOP := gfsk_demod
LEVEL_DESIGN := design.json
LEVEL_BUILD := build
LEVEL_CHANNELS := 3
LEVEL_MACROS := 8
LEVEL_UPDATED_KIT :=
LEVEL_ECO := 1
# Release 1.0's outline, 3,278.88 x 2,186.88 um, which the limits' die-area goal holds
LEVEL_FROZEN_WIDTH := 3278.88
# Cells are spread as in the derivative. At 0.55 global routing left 2,392 tracks of overflow, and
# 25 pins of detoured nets missed the 1 ns slew limit at ss.
LEVEL_PLACE_DENSITY := 0.50
# Leaf clusters as the tree builder chooses them
LEVEL_TREE_CLUSTER :=
# Leaf clusters span at most 80 um. With the builder's own clusters it evened out the leaves'
# different delays with chains of small buffers in front of the early ones, which set the insertion
# delay of the whole tree (4.81 to 4.97 ns at the tree stage of run 37, 3.64 to 3.80 ns with 80 um).
LEVEL_TREE_SPAN := 80
LEVEL_TREE_SKEW := 0.2
LEVEL_TREE_TIMING := on
LEVEL_ROUTED_TREE_SKEW :=
# Slew and load are repaired once more on the routed layout's extraction, since detours near
# channel 2's survivor memory left routed nets over the slew limit.
LEVEL_ROUTED_REPAIR := 1
LEVEL_CLOCK_LAYOUT := base
