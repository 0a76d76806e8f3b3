# ROUTED TREE
# Coupling on the trunk nets, which the tree's estimate leaves out, spreads the flops' clock
# arrivals once the design is routed. The tree is evened out again on the routed layout's
# extracted parasitics, with the max-RC rules that the clock-tree check reads at ss, and the
# timing that this moves is repaired on the same parasitics. The router works on the nets that
# change, and antennas are repaired with them.
set rules [list -ext_model_file $::env(ROUTED_TREE_RULES)]
define_process_corner -ext_model_index 0 X
log_cmd repair_clock_tree -max_skew $::env(LEVEL_ROUTED_TREE_SKEW) -extract_args $rules
log_cmd repair_routed_timing -extract_args $rules -setup_margin 0.02 -hold_margin 0.02
