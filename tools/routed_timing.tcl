# ROUTED TIMING
# Setup at ss, hold at ff and the libraries' slew and load limits are repaired on the routed
# layout's extracted parasitics inside the router's session, before the tree is evened out in a
# session of its own. No tree repair runs here: on the derivative's tree it resized 1,071 tree
# cells, which moved the mean clock arrival 0.43 ns later for 16 ps less skew and cost 65 ps of
# setup slack.
# The router's step sets no cell list of its own, and repair used clkbuf_1, which the updated
# kit bans, for six slew buffers until the level's list was set here.
set_dont_use $::env(ROUTED_DONT_USE)
define_process_corner -ext_model_index 0 X
set rules [list -ext_model_file $::env(ROUTED_RULES_MAX)]
log_cmd repair_routed_timing -extract_args $rules -setup_margin 0.02 -hold_margin 0.02
