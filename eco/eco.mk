# LATE KIT UPDATE
# The kit update is applied by ECO to a copy of the routed base database. Its kit files, layout
# and reports are built in build/eco, and the base layout stays as it was signed off.
ECO := $(LEVEL_BUILD)/eco
ECO_KIT := $(ECO)/kit
ECO_WORK := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/sky130hd/$(DESIGN)/eco
KIT_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
KIT_RULES := $(foreach rc,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(BACKEND_CONFIG) \
    WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=eco OPENROAD_EXE=$(PNR_EXE) NUM_CORES=8

.PHONY: kit-update test-kit-update eco count-eco test-eco-count check-floorplan-eco scan-shift-eco

# KIT FILES
# Written from the installed kit into the level's updated-kit folder, which is the ECO's kit on the
# three-channel level.
kit-update: $(UPDATED_KIT)/banned_cells.txt

$(UPDATED_KIT).key: FORCE
	+@$(STAMP) $@ --result $(UPDATED_KIT)/banned_cells.txt eco/kit_update.py $(KIT_TECH_LEF) $(CELL_LEF) $(KIT_RULES) \
	    $(KIT_PLATFORM)/setRC.tcl

$(UPDATED_KIT)/banned_cells.txt: $(UPDATED_KIT).key
	$(PYTHON) eco/kit_update.py --tech-lef $(KIT_TECH_LEF) --cell-lef $(CELL_LEF) --rules $(KIT_RULES) \
	    --layer-rc $(KIT_PLATFORM)/setRC.tcl --out $(UPDATED_KIT)

# A capacitance that falls and a kit without one of the banned names must both stop the script.
test-kit-update:
	rm -rf $(ECO)/test && mkdir -p $(ECO)/test
	! $(PYTHON) eco/kit_update.py --tech-lef $(KIT_TECH_LEF) --cell-lef $(CELL_LEF) --rules $(KIT_RULES) \
	    --layer-rc $(KIT_PLATFORM)/setRC.tcl --lower-factor 0.95 --out $(ECO)/test/lower 2> $(ECO)/test/lower.txt
	grep -q "capacitance falls" $(ECO)/test/lower.txt
	test ! -e $(ECO)/test/lower
	sed '/^MACRO sky130_fd_sc_hd__xor3_/,/^END sky130_fd_sc_hd__xor3_/d' $(CELL_LEF) > $(ECO)/test/cells.lef
	! $(PYTHON) eco/kit_update.py --tech-lef $(KIT_TECH_LEF) --cell-lef $(ECO)/test/cells.lef --rules $(KIT_RULES) \
	    --layer-rc $(KIT_PLATFORM)/setRC.tcl --out $(ECO)/test/cells 2> $(ECO)/test/cells.txt
	grep -q "no cell of the kit is named xor3" $(ECO)/test/cells.txt
	@echo "test-kit-update: a falling capacitance and a missing banned cell both fail"

# ECO ON THE ROUTED DATABASE
eco: $(ECO)/$(DESIGN).gds $(ECO)/eco_count.txt

ECO_FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Clock-pin slew at tt under the raised capacitance, read in a session of its own as sign-off
# reads it. $(call clock_slew,LABEL,DATABASE[,PLAN]) also writes the ECO's plan of clock-driver
# edits when PLAN is given.
TYPICAL_LIB := $(KIT_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib
clock_slew = SLEW_LABEL=$(1) SLEW_DB=$(2) $(if $(3),SLEW_PLAN=$(3)) SLEW_LIBS="$(TYPICAL_LIB) $(BACKEND_SRAM_LIBS)" \
    SLEW_SDC=$(FUNC_SDC) SLEW_LAYER_RC=$(ECO_KIT)/set_layer_rc.tcl SLEW_BANNED=$(ECO_KIT)/banned_cells.txt \
    SLEW_RULES=$(ECO_KIT)/rules.openrcx.sky130A.nom.calibre SLEW_SPEF=$(ECO)/reports/clock_slew_$(1).spef \
    $(PNR_RUN) eco/clock_slew.tcl > $(ECO)/reports/clock_slew_$(1).log 2>&1 \
    && grep "^clock_slew:" $(ECO)/reports/clock_slew_$(1).log \
    || { tail -20 $(ECO)/reports/clock_slew_$(1).log; exit 1; }

$(ECO)/eco.key: $(BACKEND)/final.done $(ECO_KIT)/banned_cells.txt FORCE
	+@$(STAMP) $@ --result $(ECO)/eco.done $(BACKEND)/final.key $(ECO_KIT).key eco/eco.tcl eco/clock_slew.tcl \
	    flow/route_setup.tcl $(FUNC_SDC) $(SLOW_LIB) $(TYPICAL_LIB) $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	    '=$(ECO_FILL_CELLS)' =$(PNR_EXE)

# The thread count is fixed, because the ECO shares the machine with sign-off runs.
$(ECO)/eco.done: override THREADS = 8
$(ECO)/eco.done: $(ECO)/eco.key
	rm -rf $(ECO_RESULTS) $(ECO)/reports && mkdir -p $(ECO_RESULTS) $(ECO)/reports
	$(call clock_slew,start,$(BACKEND_RESULTS)/6_final.odb,$(ECO_RESULTS)/clock_slew_plan.txt)
	ECO_SLOW_LIBS="$(SLOW_LIB) $(BACKEND_SRAM_LIBS)" \
	ECO_FAST_LIBS="$(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(BACKEND_SRAM_LIBS)" \
	ECO_START_DB=$(BACKEND_RESULTS)/6_final.odb ECO_SDC=$(BACKEND_RESULTS)/6_final.sdc \
	ECO_LAYER_RC=$(ECO_KIT)/set_layer_rc.tcl ECO_BANNED=$(ECO_KIT)/banned_cells.txt \
	ECO_RULES_MAX=$(ECO_KIT)/rules.openrcx.sky130A.max.calibre ECO_RULES_MIN=$(ECO_KIT)/rules.openrcx.sky130A.min.calibre \
	ECO_ROUTE_SETUP=flow/route_setup.tcl ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO)/reports \
	ECO_CLOCK_PLAN=$(ECO_RESULTS)/clock_slew_plan.txt \
	    $(PNR_RUN) eco/eco.tcl > $(ECO)/eco.log 2>&1 || { tail -30 $(ECO)/eco.log; exit 1; }
	grep "^eco:" $(ECO)/eco.log
	$(call clock_slew,final,$(ECO_RESULTS)/6_final.odb)
	cp $(ECO_RESULTS)/6_final.def $(ECO)/$(DESIGN).def
	touch $@

# GDS
# Streamed as the base is, by the flow's merge step on a variant of its own.
$(ECO)/gds.key: $(ECO)/eco.done FORCE
	+@$(STAMP) $@ --result $(ECO)/$(DESIGN).gds $(ECO)/eco.key flow/gds_pins.py $(BACKEND_CONFIG) =$(PNR_EXE) =$(KLAYOUT)

$(ECO)/$(DESIGN).gds: $(ECO)/gds.key
	mkdir -p $(ECO_WORK)/logs/sky130hd/$(DESIGN)/eco
	$(ECO_FLOW) do-gds
	$(PYTHON) flow/gds_pins.py --gds $(ECO_RESULTS)/6_final.gds --top $(DESIGN) --out $@

# COUNTS
# Banned cells left and the share of standard-cell instances that the ECO changed, the frozen
# check's except list, and for the hand-off a list of the changed cells and a table of the
# replaced banned cells.
count-eco: $(ECO)/eco_count.txt

$(ECO)/eco_count.key: $(ECO)/eco.done FORCE
	+@$(STAMP) $@ --result $(ECO)/eco_count.txt $(ECO)/eco.key eco/eco_count.py $(CELL_LEF)

$(ECO)/eco_count.txt: $(ECO)/eco_count.key
	$(PYTHON) eco/eco_count.py --start $(BACKEND)/$(DESIGN).def --final $(ECO)/$(DESIGN).def \
	    --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram).lef) --banned $(ECO_KIT)/banned_cells.txt \
	    --list $(ECO)/eco_changes.tsv --table $(ECO)/replaced_cells.rst > $@ || { cat $@; exit 1; }
	cat $@

# The base layout, which still holds its banned cells, must fail the count.
test-eco-count: $(ECO_KIT)/banned_cells.txt
	! $(PYTHON) eco/eco_count.py --start $(BACKEND)/$(DESIGN).def --final $(BACKEND)/$(DESIGN).def \
	    --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram).lef) --banned $(ECO_KIT)/banned_cells.txt > $(ECO)/test_count.txt
	grep -q "^FAIL banned cells remain" $(ECO)/test_count.txt
	@echo "test-eco-count: the base layout fails the count on its banned cells"

# FLOORPLAN AFTER THE ECO
# The floorplan and scan check on the routed ECO layout: keep-out, pins, macros, layers and chains.
check-floorplan-eco: $(ECO)/eco.done
	$(PYTHON) scripts/check_floorplan.py --def $(ECO)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --netlist $(BUILD)/synth.v --config flow/config.mk --pdn flow/pdn.tcl --macros $(LEVEL_MACROS)

# SCAN SHIFT AFTER THE ECO
scan-shift-eco: $(ECO)/eco.done $(SRAM_MODELS)
	$(call scan_shift_run,$(ECO_RESULTS)/6_final.v,$(VERIF)/scan/eco)
	$(call scan_shift_judge,$(ECO_RESULTS)/6_final.v,$(VERIF)/scan/eco)
