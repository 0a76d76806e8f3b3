# BACK END
# The clock tree's settings come from the tree script (flow/cts_setup.tcl), which sets the
# builder's arguments before the clock-tree step runs.
PNR_BACKEND_SETTINGS :=

# A level whose tree is built without the data paths' timing (LEVEL_TREE_TIMING = off)
PNR_TREE_ARGS := $(if $(filter off,$(LEVEL_TREE_TIMING)),-no_timing)
export PNR_TREE_ARGS

# A level whose routed tree is evened out on extracted parasitics (LEVEL_ROUTED_TREE_SKEW, its aim)
ROUTED_TREE_SCRIPT := $(if $(LEVEL_ROUTED_TREE_SKEW),tools/routed_tree.tcl)
PNR_BACKEND_SETTINGS += $(if $(ROUTED_TREE_SCRIPT),POST_DETAIL_ROUTE_TCL=$(CURDIR)/$(ROUTED_TREE_SCRIPT) \
    ROUTED_TREE_RULES=$(CURDIR)/$(UPDATED_KIT)/rules.openrcx.sky130A.max.calibre)
