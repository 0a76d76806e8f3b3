# BACK END
# The clock tree's settings come from the tree script (flow/cts_setup.tcl), which sets the
# builder's arguments before the clock-tree step runs.
PNR_BACKEND_SETTINGS =

# A level whose tree is built without the data paths' timing (LEVEL_TREE_TIMING = off)
PNR_TREE_ARGS := $(if $(filter off,$(LEVEL_TREE_TIMING)),-no_timing)
export PNR_TREE_ARGS

# A level whose routed timing is repaired in the router's own session, whose routed tree is then
# evened out on extracted parasitics in a session of its own (LEVEL_ROUTED_TREE_SKEW, its aim),
# and whose slew, load and setup are repaired last, before the fillers. $(call routed_step,SCRIPT,LOG)
# runs one of the last two on the routed database.
ROUTED_STAGE_SCRIPTS := $(if $(LEVEL_ROUTED_TREE_SKEW),tools/routed_timing.tcl tools/routed_tree.tcl flow/routed_repair.tcl \
    tools/route_length_bound.tcl)
# A level on the installed kit may take the last repair alone (LEVEL_ROUTED_REPAIR), with the
# installed kit's extraction rules and wire parasitics.
ROUTED_REPAIR_ONLY := $(if $(ROUTED_STAGE_SCRIPTS),,$(if $(LEVEL_ROUTED_REPAIR),flow/routed_repair.tcl \
    tools/route_length_bound.tcl))
ROUTED_RULES = $(if $(LEVEL_UPDATED_KIT),$(UPDATED_KIT),$(PDK_ROOT)/sky130A/libs.tech/openlane)/rules.openrcx.sky130A
ROUTED_LAYER_RC = $(if $(LEVEL_UPDATED_KIT),$(UPDATED_KIT)/set_layer_rc.tcl,$(FLOW_HOME)/platforms/sky130hd/setRC.tcl)
ROUTED_DONT_USE = $(NO_SCAN_TWIN) $(KIT_DONT_USE) $(LEVEL_DONT_USE)
PNR_BACKEND_SETTINGS += $(if $(ROUTED_STAGE_SCRIPTS),POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_timing.tcl \
    ROUTED_RULES_MAX=$(CURDIR)/$(ROUTED_RULES).max.calibre ROUTED_DONT_USE="$(ROUTED_DONT_USE)")
routed_step = ROUTED_DB=$(BACKEND_RESULTS)/5_2_route.odb ROUTED_SDC=$(FUNC_SDC) ROUTED_WORK=$(BACKEND) \
    ROUTED_SLOW_LIBS="$(SLOW_LIB) $(BACKEND_SRAM_LIBS)" ROUTED_FAST_LIBS="$(FAST_LIB) $(BACKEND_SRAM_LIBS)" \
    ROUTED_LAYER_RC=$(ROUTED_LAYER_RC) ROUTED_RULES_MAX=$(ROUTED_RULES).max.calibre \
    ROUTED_RULES_MIN=$(ROUTED_RULES).min.calibre ROUTED_TREE_SKEW=$(LEVEL_ROUTED_TREE_SKEW) \
    ROUTED_LENGTH_BOUND=tools/route_length_bound.tcl \
    ROUTED_DONT_USE="$(ROUTED_DONT_USE)" $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
