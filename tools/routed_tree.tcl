# ROUTED TREE
# Coupling on the trunk nets, which the tree's estimate leaves out, spreads the flops' clock
# arrivals once the design is routed, by up to 0.5 ns on the derivative. The tree is evened out
# again on the routed layout's extracted parasitics, in a session of the slow corner alone. Run
# in the router's own session, whose global routes held 6,759 tracks of overflow, each round
# left 7 or 8 routing violations and was undone. The rounds are judged on setup at ss, and hold
# at ff is left to sign-off. The router works on the nets that change, and antennas are
# repaired with them.
foreach lib $::env(ROUTED_SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $::env(ROUTED_SDC)
set_propagated_clock [all_clocks]
source $::env(ROUTED_LAYER_RC)
set_dont_use $::env(ROUTED_DONT_USE)
define_process_corner -ext_model_index 0 X
set rules [list -ext_model_file $::env(ROUTED_RULES_MAX)]

# A second call starts from the rounds that the first one kept, and on the derivative found
# 14 ps more (0.326 to 0.312 ns by this session's extraction). A third found nothing.
foreach call {1 2} {
    repair_clock_tree -max_skew $::env(ROUTED_TREE_SKEW) -extract_args $rules
}
write_db $::env(ROUTED_DB)
