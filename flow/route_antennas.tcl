# ANTENNAS
# The margin leaves room for the longer wires of detailed routing, which the global routes
# only estimate.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
