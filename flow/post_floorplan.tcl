source $::env(FLOW_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
