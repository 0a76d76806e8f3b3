# ANTENNAS
# The margin leaves room for the longer wires of detailed routing, which the global routes
# only estimate.
repair_antennas -iterations 5 -ratio_margin 30

# The repeaters that antenna repair puts on long nets can leave their input slew over the limit,
# so slew and load are repaired once more and the cells that moved are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
