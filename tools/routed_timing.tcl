# ROUTED TIMING
# Setup at ss, hold at ff and the libraries' slew and load limits are repaired on the routed
# layout's extracted parasitics inside the router's session, before the tree is evened out in a
# session of its own. A first pass of the tree repair runs here too. Its round is undone on the
# derivative (the router left 8 violations in crowded wires), yet the timing repair after it
# kept three of its five rounds (setup -0.154 to +0.545 ns by its own reading), and without it
# the same repair undid every round, each of which lost setup slack.
# The router's step sets no cell list of its own, and repair used clkbuf_1, which the updated
# kit bans, for six slew buffers until the level's list was set here.
set_dont_use $::env(ROUTED_DONT_USE)
define_process_corner -ext_model_index 0 X
set rules [list -ext_model_file $::env(ROUTED_RULES_MAX)]
log_cmd repair_clock_tree -max_skew 0.3 -extract_args $rules
log_cmd repair_routed_timing -extract_args $rules -setup_margin 0.02 -hold_margin 0.02
