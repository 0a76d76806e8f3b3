# BACK END
# Clock tree, routing, the final database and GDS. The stages work on a copy of the placed design
# in build/backend, and each leaves its database for the next. The hand-off views are in views.mk.
include tools/backend.mk

BACKEND_RESULTS := $(BACKEND)/results/sky130hd/$(DESIGN)/base
BACKEND_REPORTS := $(BACKEND)/reports/sky130hd/$(DESIGN)/base
BACKEND_CONFIG := flow/backend_config.mk
BACKEND_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(BACKEND_CONFIG) \
    WORK_HOME=$(CURDIR)/$(BACKEND) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(PNR_BACKEND_SETTINGS) $(LEVEL_FLOW_SETTINGS)
KLAYOUT := $(shell command -v klayout)

# Each stage has a key as the front end's stages do, which chains the previous stage's key with
# the stage's own scripts. The keys of the flow's stages also hold its settings and executable.
# They leave out the thread count, so that a run on more threads finds its stages current.
BACKEND_KEY_SETTINGS := $(BACKEND_CONFIG) tools/backend.mk =$(PNR_EXE)

.PHONY: backend-start cts global-route route final gds layout-picture count-base

# START
backend-start: $(BACKEND)/start.done

$(BACKEND)/start.key: $(BUILD)/placed.def FORCE
	+@$(STAMP) $@ --result $(BACKEND)/start.done $(BUILD)/check.key

$(BACKEND)/start.done: $(BACKEND)/start.key
	mkdir -p $(BACKEND_RESULTS)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BACKEND_RESULTS)/
	cp $(BUILD)/synth.v $(BACKEND)/synth.v
	rm -rf $(BACKEND)/kit $(BACKEND)/floorplan
	cp -r $(BUILD)/kit $(BACKEND)/kit
	cp -r $(BUILD)/floorplan $(BACKEND)/floorplan
	touch $@

# CLOCK TREE
# A level whose clock root stands at the clk pin (LEVEL_CLOCK_ROOT = pin) moves the root and its
# repeaters after the tree is built, ahead of the tree stage's repair.
CTS_ROOT_SCRIPT := $(if $(filter pin,$(LEVEL_CLOCK_ROOT)),flow/clock_root.tcl)
PNR_BACKEND_SETTINGS += $(if $(CTS_ROOT_SCRIPT),POST_CTS_TCL=$(CURDIR)/$(CTS_ROOT_SCRIPT))

cts: $(BACKEND)/cts.done

$(BACKEND)/cts.key: $(BACKEND)/start.done FORCE
	+@$(STAMP) $@ --result $(BACKEND)/cts.done $(BACKEND)/start.key flow/cts_setup.tcl flow/cts_repair.tcl \
	    flow/shift_paths.tcl $(FUNC_SDC) $(CTS_ROOT_SCRIPT) $(BACKEND_KEY_SETTINGS) =$(LEVEL_TREE_SKEW) =$(LEVEL_TREE_CLUSTER) =$(LEVEL_TREE_SPAN) =$(PNR_TREE_ARGS)

$(BACKEND)/cts.done: $(BACKEND)/cts.key
	$(BACKEND_FLOW) do-4_1_cts do-4_cts
	touch $@

# ROUTING
global-route: $(BACKEND)/global_route.done

$(BACKEND)/global_route.key: $(BACKEND)/cts.done FORCE
	+@$(STAMP) $@ --result $(BACKEND)/global_route.done $(BACKEND)/cts.key flow/route_setup.tcl flow/route_antennas.tcl \
	    $(BACKEND_KEY_SETTINGS)

$(BACKEND)/global_route.done: $(BACKEND)/global_route.key
	$(BACKEND_FLOW) do-5_1_grt
	touch $@

route: $(BACKEND)/route.done

# A level whose tree is trimmed on sign-off's extraction (LEVEL_CLOCK_TRIM_SKEW, the skew to aim
# at) has its repaired layout extracted by OpenROAD as sign-off extracts it, and the tree cells
# above its latest and earliest flops resized on those parasitics.
ROUTED_SHARED := $(if $(ROUTED_STAGE_SCRIPTS)$(ROUTED_REPAIR_ONLY),flow/route_changed.tcl)
CLOCK_TRIM_SCRIPTS := $(if $(LEVEL_CLOCK_TRIM_SKEW),flow/final_def.tcl flow/view_parasitics.tcl flow/clock_trim.tcl)
CLOCK_TRIM_DEF = $(BACKEND)/clock_trim.def
CLOCK_TRIM_SPEF = $(BACKEND)/clock_trim_max.spef
clock_trim_step = FINAL_DB=$(BACKEND_RESULTS)/5_2_route.odb FINAL_DEF=$(CLOCK_TRIM_DEF) \
    $(PNR_RUN) flow/final_def.tcl > $(BACKEND)/clock_trim_def.log 2>&1 || { tail -20 $(BACKEND)/clock_trim_def.log; exit 1; }; \
    VIEW_LEFS="$(BASE_VIEW_LEFS)" VIEW_DEF=$(CLOCK_TRIM_DEF) VIEW_RULES=$(BASE_VIEW_RULES).max.calibre VIEW_SPEF=$(CLOCK_TRIM_SPEF) \
    $(OPENROAD) -exit -no_splash -threads $(THREADS) flow/view_parasitics.tcl > $(BACKEND)/clock_trim_spef.log 2>&1 \
    || { tail -20 $(BACKEND)/clock_trim_spef.log; exit 1; }; \
    ROUTED_TRIM_SPEF=$(CLOCK_TRIM_SPEF) ROUTED_TRIM_SKEW=$(LEVEL_CLOCK_TRIM_SKEW) \
    $(call routed_step,flow/clock_trim.tcl,$(BACKEND)/clock_trim.log)

$(BACKEND)/route.key: $(BACKEND)/global_route.done FORCE
	+@$(STAMP) $@ --result $(BACKEND)/route.done $(BACKEND)/global_route.key $(BACKEND_KEY_SETTINGS) \
	    $(ROUTED_STAGE_SCRIPTS) =$(LEVEL_ROUTED_TREE_SKEW) $(ROUTED_REPAIR_ONLY) $(ROUTED_SHARED) $(CLOCK_TRIM_SCRIPTS) \
	    $(if $(CLOCK_TRIM_SCRIPTS),=$(LEVEL_CLOCK_TRIM_SKEW) =$(OPENROAD))

# A level with routed steps keeps the router's database beside the repaired one.
$(BACKEND)/route.done: $(BACKEND)/route.key
	$(BACKEND_FLOW) do-5_2_route
	$(if $(ROUTED_STAGE_SCRIPTS),cp $(BACKEND_RESULTS)/5_2_route.odb $(BACKEND_RESULTS)/5_2_route_router.odb)
	$(if $(ROUTED_STAGE_SCRIPTS),$(call routed_step,tools/routed_tree.tcl,$(BACKEND)/routed_tree.log))
	$(if $(ROUTED_STAGE_SCRIPTS)$(ROUTED_REPAIR_ONLY),$(call routed_step,flow/routed_repair.tcl,$(BACKEND)/routed_repair.log))
	$(if $(CLOCK_TRIM_SCRIPTS),$(clock_trim_step))
	$(BACKEND_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# FINAL DATABASE
# The database, DEF and netlist are written before extraction, which drops the router's patches.
# The stock final step also takes the routing obstructions off before it writes the DEF, so the
# DEF is written again from the final database, which keeps the keep-out closed on every layer.
final: $(BACKEND)/final.done

$(BACKEND)/final.key: $(BACKEND)/route.done FORCE
	+@$(STAMP) $@ --result $(BACKEND)/final.done $(BACKEND)/route.key flow/final_def.tcl $(BACKEND_KEY_SETTINGS)

$(BACKEND)/final.done: $(BACKEND)/final.key
	$(BACKEND_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	FINAL_DB=$(BACKEND_RESULTS)/6_final.odb FINAL_DEF=$(BACKEND_RESULTS)/6_final.def \
	    $(PNR_RUN) flow/final_def.tcl > $(BACKEND)/final_def.log 2>&1 || { tail -20 $(BACKEND)/final_def.log; exit 1; }
	cp $(BACKEND_RESULTS)/6_final.def $(BACKEND)/$(DESIGN).def
	touch $@

# GDS
# The streamed ports lie on the pin datatype alone and are drawn again as metal.
gds: $(BACKEND)/$(DESIGN).gds

$(BACKEND)/gds.key: $(BACKEND)/final.done FORCE
	+@$(STAMP) $@ --result $(BACKEND)/$(DESIGN).gds $(BACKEND)/final.key flow/gds_pins.py $(BACKEND_KEY_SETTINGS) \
	    =$(KLAYOUT)

$(BACKEND)/$(DESIGN).gds: $(BACKEND)/gds.key
	$(BACKEND_FLOW) do-gds
	$(PYTHON) flow/gds_pins.py --gds $(BACKEND_RESULTS)/6_final.gds --top $(DESIGN) --out $@

# TIMING LIBRARIES
# The kit's cell Liberty and the back end's copies of the SRAM views, which the ECO reads too
KIT_LIBS := $(KIT)/sky130_fd_sc_hd/lib
BACKEND_SRAM_LIBS = $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram)_TT_1p8V_25C.lib)

# LAYOUT PICTURE
# OpenROAD's own viewer draws the routed DEF. The three-channel block's picture is the README's.
LAYOUT_PICTURE := $(if $(filter gfsk_demod,$(DESIGN)),doc/layout.png,doc/$(DESIGN)_layout.png)
layout-picture: $(LAYOUT_PICTURE)

$(BACKEND)/picture.key: $(BACKEND)/final.done FORCE
	+@$(STAMP) $@ --result $(LAYOUT_PICTURE) $(BACKEND)/final.key flow/picture_routed.tcl =$(OPENROAD)

$(LAYOUT_PICTURE): $(BACKEND)/picture.key
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram).lef)" \
	PICTURE_DEF=$(BACKEND)/$(DESIGN).def PICTURE_PNG=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture_routed.tcl > $(BACKEND)/picture.log 2>&1 || { tail -20 $(BACKEND)/picture.log; exit 1; }

# ECO DRY COUNT
# Cells that the late kit update bans, and the hold buffers' share of the cell area.
count-base: $(BACKEND)/eco_count.txt

$(BACKEND)/eco_count.key: $(BACKEND)/final.done FORCE
	+@$(STAMP) $@ --result $(BACKEND)/eco_count.txt $(BACKEND)/final.key flow/eco_count.py $(CELL_LEF)

$(BACKEND)/eco_count.txt: $(BACKEND)/eco_count.key
	$(PYTHON) flow/eco_count.py --def $(BACKEND)/$(DESIGN).def --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram).lef) > $@
	cat $@
