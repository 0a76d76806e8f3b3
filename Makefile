# LEVEL
# Each hardened level has its settings in flow/levels, and the same scripts build every level.
LEVEL ?= gfsk_demod
include flow/levels/$(LEVEL).mk
DESIGN := $(LEVEL_TOP)
export LEVEL LEVEL_TOP LEVEL_BUILD LEVEL_CHANNELS LEVEL_TREE_SKEW LEVEL_TREE_CLUSTER LEVEL_TREE_SPAN LEVEL_ROUTED_TREE_SKEW
PYTHON ?= python3
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

include tools/tools.mk
include flow/cells.mk

BUILD := $(LEVEL_BUILD)/$(DESIGN)
FLOW_WORK := $(LEVEL_BUILD)/flow
BACKEND := $(LEVEL_BUILD)/backend
RESULTS := $(FLOW_WORK)/results/sky130hd/$(DESIGN)/base
STAMP := $(PYTHON) flow/stamp.py

# SOURCES AND VIEWS
RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["files"]))')
RTL_COPY = $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL)))
BENCH_DEFINES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LEVEL_DESIGN)"))["bench"].get("defines", [])))')
FUNC_SDC := constraints/gfsk_demod_func.sdc
SHIFT_SDC := constraints/gfsk_demod_shift.sdc
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
KIT_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# UPDATED KIT
# The late kit update's files are written at build time from the installed kit. A level built on
# the updated kit reads its technology LEF, wire parasitics and banned cells everywhere, and the
# three-channel level gets them only in its ECO.
UPDATED_KIT := $(if $(LEVEL_UPDATED_KIT),$(LEVEL_BUILD)/updated_kit,$(LEVEL_BUILD)/eco/kit)
UPDATED_KIT_FILES := $(if $(LEVEL_UPDATED_KIT),$(UPDATED_KIT)/banned_cells.txt)
TECH_LEF := $(if $(LEVEL_UPDATED_KIT),$(UPDATED_KIT)/sky130_fd_sc_hd_eco.tlef,$(KIT_TECH_LEF))
LEVEL_DONT_USE = $(if $(LEVEL_UPDATED_KIT),$(shell cat $(UPDATED_KIT)/banned_cells.txt))
LEVEL_FLOW_SETTINGS = $(strip $(if $(LEVEL_UPDATED_KIT),TECH_LEF=$(CURDIR)/$(TECH_LEF) \
    LAYER_PARASITICS_FILE=$(CURDIR)/$(UPDATED_KIT)/set_layer_rc.tcl LEVEL_DONT_USE="$(LEVEL_DONT_USE)") \
    $(if $(LEVEL_PLACE_DENSITY),PLACE_DENSITY=$(LEVEL_PLACE_DENSITY)))
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
MACRO_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram).lef)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(LEVEL_FLOW_SETTINGS)

.PHONY: all signoff synth units floorplan global-place place check-flow timing check-floorplan check-floorplan-routed \
        test-check-floorplan \
        equivalence early bench cases ci picture versions clean FORCE
all: place

# Each stage keeps a key of its inputs' content, rewritten only when that content changes, and
# rebuilds when its key is newer than its result. A rewritten key removes the results that it
# guards. The key rules also run under make -n, which then prints only the stages that would run.

# MACRO VIEWS
$(BUILD)/kit.key: FORCE
	+@$(STAMP) $@ --result $(BUILD)/kit/done flow/macro_views.py $(SRAM_LEFS) $(SRAM_LIBS)

$(BUILD)/kit/done: $(BUILD)/kit.key
	$(PYTHON) flow/macro_views.py --lef $(SRAM_LEFS) --lib $(SRAM_LIBS) --out $(BUILD)/kit
	touch $@

# SYNTHESIS
synth: $(BUILD)/synth.v

# The synthesis command itself is part of the key, rather than the whole tool layer.
$(BUILD)/synth.key: $(UPDATED_KIT_FILES) FORCE
	+$(shell mkdir -p $(BUILD))$(file >$(BUILD)/synth.command,$(call synthesize,$(BUILD)/synth.v,$(BUILD)/synth))
	+@$(STAMP) $@ --result $(BUILD)/synth.v $(RTL) $(FUNC_SDC) $(SYNTHESIS_SCRIPT) $(BUILD)/synth.command flow/cells.mk \
	    $(SLOW_LIB) $(SRAM_LIBS) $(UPDATED_KIT_FILES)

# Synthesis and the equivalence check read one copy of the RTL, taken with the key.
$(BUILD)/synth.v: $(BUILD)/synth.key
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth/rtl
	cp $(RTL) $(BUILD)/synth/rtl/
	$(call synthesize,$@,$(BUILD)/synth)

# A second synthesis keeps the units apart in the cell names, for counting only.
units: $(BUILD)/units/units.txt

$(BUILD)/units/units.txt: $(BUILD)/synth.v
	rm -rf $(BUILD)/units && mkdir -p $(BUILD)/units
	$(call synthesize,$(BUILD)/units/synth.v,$(BUILD)/units,units)
	$(PYTHON) flow/cell_counts.py $(BUILD)/units/synth.v > $@
	cat $@

# FLOORPLAN
floorplan: $(BUILD)/floorplan.done

$(BUILD)/floorplan.key: $(BUILD)/synth.v $(BUILD)/kit/done FORCE
	+@$(STAMP) $@ --result $(BUILD)/floorplan.done $(BUILD)/synth.v $(BUILD)/kit.key flow/config.mk flow/cells.mk \
	    flow/floorplan.py flow/post_floorplan.tcl flow/floorplan.tcl flow/macro_query.tcl flow/scan_swap.tcl \
	    flow/tapcell.tcl flow/pdn.tcl flow/shift_paths.tcl $(FUNC_SDC) flow/levels/$(LEVEL).mk $(UPDATED_KIT_FILES) \
	    =$(PNR_EXE) '=$(LEVEL_FLOW_SETTINGS)'

# The floorplan script places the macros, so the stock macro placer is passed over by a copy.
$(BUILD)/floorplan.done: $(BUILD)/floorplan.key
	mkdir -p $(BUILD)/floorplan $(RESULTS)
	$(PYTHON) flow/floorplan.py --netlist $(BUILD)/synth.v --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --mk $(BUILD)/floorplan/outline.mk --tcl $(BUILD)/floorplan/settings.tcl --report $(BUILD)/floorplan/area.txt \
	    --channels $(LEVEL_CHANNELS) $(if $(LEVEL_FROZEN_WIDTH),--frozen-width $(LEVEL_FROZEN_WIDTH))
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

# GLOBAL PLACEMENT
global-place: $(BUILD)/global_place.done

$(BUILD)/global_place.key: $(BUILD)/floorplan.done FORCE
	+@$(STAMP) $@ --result $(BUILD)/global_place.done $(BUILD)/floorplan.key flow/scan_stitch.tcl flow/pins.tcl

$(BUILD)/global_place.done: $(BUILD)/global_place.key
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# DETAILED PLACEMENT
place: $(BUILD)/placed.def $(BUILD)/timing/summary.txt

$(BUILD)/place.key: $(BUILD)/global_place.done FORCE
	+@$(STAMP) $@ --result $(BUILD)/place.done $(BUILD)/global_place.key

$(BUILD)/place.done: $(BUILD)/place.key
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# The placed design is written as DEF and Verilog, and the flow stops here on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply.
$(BUILD)/check.key: $(BUILD)/place.done FORCE
	+@$(STAMP) $@ --result $(BUILD)/placed.def --result $(BUILD)/timing/summary.txt $(BUILD)/place.key \
	    flow/check_placed.tcl flow/report_timing.tcl

$(BUILD)/placed.def: $(BUILD)/check.key
	CHECK_LIBS="$(SLOW_LIB) $(foreach sram,$(SRAMS),$(BUILD)/kit/$(sram)_TT_1p8V_25C.lib)" \
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(FUNC_SDC) CHECK_DEF=$@ CHECK_NETLIST=$(BUILD)/placed.v \
	CHECK_REPORT=$(BUILD)/check_placed.txt $(PNR_RUN) flow/check_placed.tcl > $(BUILD)/check_placed.log 2>&1 \
	    || { grep check_placed: $(BUILD)/check_placed.log; exit 1; }
	@grep check_placed: $(BUILD)/check_placed.log

check-flow: $(BUILD)/placed.def

$(BUILD)/timing/summary.txt: $(BUILD)/check.key
	REPORT_STAGE=3_place REPORT_DIR=$(CURDIR)/$(BUILD)/timing \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl > $(BUILD)/report_timing.log 2>&1
	cat $@

# CHECKS
equivalence: $(BUILD)/placed.def
	$(call prove_equivalent,$(BUILD)/placed.v,$(BUILD)/equivalence)

# The sign-off configuration names the SRAM views of the back end's copy, which its first step makes.
early: $(BUILD)/placed.def backend-start
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

# The reference model writes the tables package, the coefficient page, the bench's cases and the
# unit vectors, and fails when its own decoding of a case does. The preamble, low_snr, rearm,
# late_preamble, carrier_lead, offset_carrier and weak_after_strong cases take only the model's
# channel, and their expectations come from the documents.
cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) tb/fade_case.py
	$(PYTHON) tb/preamble_case.py
	$(PYTHON) tb/low_snr_case.py
	$(PYTHON) tb/rearm_case.py
	$(PYTHON) tb/late_preamble_case.py
	$(PYTHON) tb/carrier_lead_case.py
	$(PYTHON) tb/carrier_lead_case.py --case offset_carrier
	$(PYTHON) tb/weak_after_strong_case.py

# The bench with its line and branch coverage and the mutants that it must catch.
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS)

check-floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/placed.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --netlist $(BUILD)/synth.v --config flow/config.mk --pdn flow/pdn.tcl --macros $(LEVEL_MACROS)

# The same check on the routed base layout, whose DEF goes to sign-off and the hand-off.
check-floorplan-routed: $(BACKEND)/final.done
	$(PYTHON) scripts/check_floorplan.py --def $(BACKEND)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --netlist $(BUILD)/synth.v --config flow/config.mk --pdn flow/pdn.tcl --macros $(LEVEL_MACROS)

test-check-floorplan: $(BUILD)/placed.def
	$(PYTHON) scripts/test_check_floorplan.py --def $(BUILD)/placed.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --netlist $(BUILD)/synth.v --config flow/config.mk --pdn flow/pdn.tcl --macros $(LEVEL_MACROS)

# BANNED CELLS
# A level on the updated kit holds its synthesised, placed and routed netlists free of the cells
# that the kit update bans. A copy of the synthesised netlist with one banned cell must fail.
.PHONY: check-banned check-banned-routed test-check-banned
check_banned = $(PYTHON) scripts/check_banned.py --banned $(UPDATED_KIT)/banned_cells.txt --netlist $(1)

check-banned: $(BUILD)/placed.def $(UPDATED_KIT)/banned_cells.txt
	$(call check_banned,$(BUILD)/synth.v $(BUILD)/placed.v)

check-banned-routed: $(BACKEND)/final.done $(UPDATED_KIT)/banned_cells.txt
	$(call check_banned,$(BACKEND_RESULTS)/6_final.v)

test-check-banned: $(BUILD)/synth.v $(UPDATED_KIT)/banned_cells.txt
	mkdir -p $(BUILD)/test_banned
	sed '0,/^\s*sky130_fd_sc_hd__buf_1 /s//  sky130_fd_sc_hd__clkbuf_1 /' $(BUILD)/synth.v > $(BUILD)/test_banned/synth.v
	! $(call check_banned,$(BUILD)/test_banned/synth.v) > $(BUILD)/test_banned/verdict.txt
	grep -q "the banned sky130_fd_sc_hd__clkbuf_1 has 1 instance$$" $(BUILD)/test_banned/verdict.txt
	@echo "test-check-banned: a netlist with one banned cell fails the check"

# RESET CROSSINGS
# Sign-off's crossing check does not judge reset-domain crossings. In the synthesised netlist no
# flop may take, through logic, a flop that the other domain's reset synchronizer clears, but at a
# synchronizer's first stage. A copy in which a register-file flop takes a page flag must fail.
.PHONY: check-reset-crossings test-check-reset-crossings
check_reset_crossings = $(PYTHON) scripts/check_reset_crossings.py --netlist $(1)

check-reset-crossings: $(BUILD)/synth.v
	$(call check_reset_crossings,$<)

test-check-reset-crossings: $(BUILD)/synth.v
	mkdir -p $(BUILD)/test_reset_crossings
	$(call check_reset_crossings,$<) --plant $(BUILD)/test_reset_crossings/synth.v
	! $(call check_reset_crossings,$(BUILD)/test_reset_crossings/synth.v) > $(BUILD)/test_reset_crossings/verdict.txt
	cat $(BUILD)/test_reset_crossings/verdict.txt
	grep -q "FAIL .*u_register_file.axi_rdata\[0\] (register synchronous reset) takes .*u_coefficient_loader.page_valid\[0\] (core reset)$$" \
	    $(BUILD)/test_reset_crossings/verdict.txt
	@echo "test-check-reset-crossings: a register-file flop that takes a page flag fails the check"

# THE DERIVATIVE IN CI
# The four-channel derivative's bench, and its synthesis held to the cell count by sign-off's size
# check on the synthesis folder's netlist. Its coverage and mutants (nine minutes) run in its
# whole sign-off, outside CI.
.PHONY: derivative-bench derivative-size
DERIVATIVE := gfsk_demod_4ch
# The configuration names the updated kit's extraction rules, which must exist for any check.
derivative-bench:
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) kit-update
	signoff run signoff/$(DERIVATIVE).toml --only lock,design,bench -j $(THREADS) \
	    --out build/signoff/$(DERIVATIVE)_bench

derivative-size:
	$(MAKE) --no-print-directory LEVEL=$(DERIVATIVE) synth
	signoff run signoff/$(DERIVATIVE).toml --only lock,size -D synth=build/$(DERIVATIVE)/$(DERIVATIVE)/synth.v \
	    --out build/signoff/$(DERIVATIVE)_size

# Every step runs even after one fails, and the last line counts them.
CI_STEPS := bench place equivalence early check-floorplan test-check-floorplan derivative-bench derivative-size
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
	    else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The picture is drawn by OpenROAD's own viewer, which reads the placed DEF.
picture: $(BUILD)/placed.png

$(BUILD)/picture.key: $(BUILD)/placed.def FORCE
	+@$(STAMP) $@ --result $(BUILD)/placed.png $(BUILD)/check.key flow/picture.tcl

$(BUILD)/placed.png: $(BUILD)/picture.key
	PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash flow/picture.tcl > $(BUILD)/picture.log 2>&1

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(FLOW_WORK)

# LATER STAGES
include flow/backend.mk
include tests/checks.mk
include eco/eco.mk
include flow/views.mk

# A key or guarded result dated in the future is dated back before make reads any date.
STAMP_KEYS := $(wildcard $(BUILD)/*.key $(BACKEND)/*.key $(ECO)/*.key $(BASE_VIEW_WORK)/*.key $(ECO_VIEW_WORK)/*.key)
$(if $(STAMP_KEYS),$(shell $(STAMP) --settle $(STAMP_KEYS)))

# CLOCK TREE
# Mean insertion delay and skew of both clocks at ss, on each routed layout with its hand-off SPEF
# at max RC.
.PHONY: check-clock-tree check-clock-tree-eco test-check-clock-tree test-check-clock-tree-planted

# $(call check_clock_tree,LAYOUT,LEFS,SRAM_LIBS,DEF,SPEF,LOG): LAYOUT names the release figures.
check_clock_tree = ( CLOCK_LAYOUT=$(1) CLOCK_LEFS="$(2)" CLOCK_LIBS="$(SLOW_LIB) $(3)" CLOCK_DEF=$(4) CLOCK_SPEF=$(5) \
    CLOCK_SDC=$(FUNC_SDC) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_tree.tcl > $(6) 2>&1; \
    status=$$?; grep '^clock_tree:' $(6); \
    test $$status -eq 0 && grep -q '^clock_tree: $(1) passes$$' $(6) || { echo "clock_tree: FAIL $(1), see $(6)"; false; } )

check-clock-tree: $(BASE_VIEWS)/$(DESIGN)_max.spef
	$(call check_clock_tree,$(LEVEL_CLOCK_LAYOUT),$(BASE_VIEW_LEFS),$(BACKEND_SRAM_LIBS),$(BASE_VIEW_DEF),$<,$(BACKEND)/clock_tree.log)

check-clock-tree-eco: $(ECO_VIEWS)/$(DESIGN)_max.spef
	$(call check_clock_tree,eco,$(ECO_VIEW_LEFS),$(BACKEND_SRAM_LIBS),$(ECO_VIEW_DEF),$<,$(ECO)/clock_tree.log)

# The release 1.0 layout, built from its own commit in a worktree with its own build folder, must
# fail on the insertion delay of the core clock.
RELEASE_COMMIT := bcbc8da
RELEASE_TREE := build/release-1.0
RELEASE_BACKEND := $(RELEASE_TREE)/build/backend
RELEASE_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(RELEASE_BACKEND)/kit/$(sram).lef)
RELEASE_SRAM_LIBS := $(foreach sram,$(SRAMS),$(RELEASE_BACKEND)/kit/$(sram)_TT_1p8V_25C.lib)
test-check-clock-tree:
	test -e $(RELEASE_TREE) || { git worktree prune && git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT); }
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = "$$(git rev-parse $(RELEASE_COMMIT)^{commit})"
	git -C $(RELEASE_TREE) diff --quiet HEAD
	mkdir -p $(RELEASE_TREE)/build
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) THREADS=$(THREADS) build/backend/views/$(DESIGN)_max.spef \
	    > $(RELEASE_TREE)/build/make.log 2>&1 || { tail -30 $(RELEASE_TREE)/build/make.log; exit 1; }
	! $(call check_clock_tree,base,$(RELEASE_LEFS),$(RELEASE_SRAM_LIBS),$(RELEASE_BACKEND)/$(DESIGN).def,$(RELEASE_BACKEND)/views/$(DESIGN)_max.spef,$(RELEASE_BACKEND)/clock_tree.log) \
	    > $(RELEASE_TREE)/build/check.txt
	cat $(RELEASE_TREE)/build/check.txt
	grep -q '^clock_tree: FAIL base core_clk mean insertion delay .* is over 3.2 ns$$' $(RELEASE_TREE)/build/check.txt
	@echo "test-check-clock-tree: the release 1.0 layout fails the check on the insertion delay of its core clock"

# A copy of the level's routed layout in which the clock driver of the latest flop is the kit's
# weakest cell of its kind must fail on the skew of the core clock, with a skew wider than the
# layout's own.
PLANTED_TREE := $(BACKEND)/clock_tree_planted
clock_tree_skew = sed -n 's/^clock_tree: .* core_clk  *flops .* skew \([0-9.]*\) ns .*/\1/p' $(1)
test-check-clock-tree-planted: $(BASE_VIEWS)/$(DESIGN)_max.spef
	mkdir -p $(PLANTED_TREE)
	$(call check_clock_tree,$(LEVEL_CLOCK_LAYOUT),$(BASE_VIEW_LEFS),$(BACKEND_SRAM_LIBS),$(BASE_VIEW_DEF),$<,$(PLANTED_TREE)/own.log) \
	    > $(PLANTED_TREE)/own.txt || true
	driver=$$(sed -n 's/^clock_tree: .* core_clk latest flop .*, driven by \([^ ]*\) .*/\1/p' $(PLANTED_TREE)/own.log); \
	test -n "$$driver" && awk -v name="$$driver" '$$1 == "-" && $$2 == name { \
	    sub(/sky130_fd_sc_hd__[a-z0-9]+_[0-9]+/, $$3 ~ /inv/ ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__clkbuf_1") } { print }' \
	    $(BASE_VIEW_DEF) > $(PLANTED_TREE)/$(DESIGN).def
	! cmp -s $(BASE_VIEW_DEF) $(PLANTED_TREE)/$(DESIGN).def
	! $(call check_clock_tree,$(LEVEL_CLOCK_LAYOUT),$(BASE_VIEW_LEFS),$(BACKEND_SRAM_LIBS),$(PLANTED_TREE)/$(DESIGN).def,$<,$(PLANTED_TREE)/clock_tree.log) \
	    > $(PLANTED_TREE)/check.txt
	cat $(PLANTED_TREE)/check.txt
	grep -q '^clock_tree: FAIL $(LEVEL_CLOCK_LAYOUT) core_clk skew .* is over' $(PLANTED_TREE)/check.txt
	own=$$($(call clock_tree_skew,$(PLANTED_TREE)/own.log)); planted=$$($(call clock_tree_skew,$(PLANTED_TREE)/clock_tree.log)); \
	    echo "test-check-clock-tree-planted: core_clk skew $$own ns, $$planted ns with the weak driver"; \
	    awk -v own="$$own" -v planted="$$planted" 'BEGIN { exit !(own != "" && planted > own + 0.01) }'
	@echo "test-check-clock-tree-planted: a layout with a weak clock driver at its latest flop fails the check on its skew"

# HOLD BUFFERS
# The hold buffers' share of the standard-cell area on each routed layout, with the cells counted
# as the ECO dry count counts them.
.PHONY: check-hold check-hold-eco test-check-hold
check_hold = $(PYTHON) scripts/check_hold_buffers.py --layout $(1) --def $(2) --lef $(CELL_LEF) $(MACRO_LEFS)

check-hold: $(BACKEND)/final.done
	$(call check_hold,$(DESIGN),$(BACKEND)/$(DESIGN).def)

check-hold-eco: $(ECO)/eco.done
	$(call check_hold,$(DESIGN)_eco,$(ECO)/$(DESIGN).def)

# A copy of the placed layout with hold buffers added up to the limit must fail.
PLANTED_HOLD := $(BUILD)/hold_planted
test-check-hold: $(BUILD)/placed.def
	mkdir -p $(PLANTED_HOLD)
	$(PYTHON) scripts/plant_hold_buffers.py --def $< --lef $(CELL_LEF) $(MACRO_LEFS) --out $(PLANTED_HOLD)/$(DESIGN).def
	! $(call check_hold,planted,$(PLANTED_HOLD)/$(DESIGN).def) > $(PLANTED_HOLD)/check.txt
	cat $(PLANTED_HOLD)/check.txt
	grep -q "^hold_buffers: FAIL planted hold buffers take .*, not under the specification's limit" $(PLANTED_HOLD)/check.txt
	@echo "test-check-hold: a layout with hold buffers at the limit fails the check"

# SIGN-OFF
# From a clean checkout: the level's layout to GDS and its views, the sign-off command on it, for
# the three-channel block the kit update's ECO on that layout with its views and its own sign-off,
# then the project's own checks. Outside CI, since each sign-off run takes about 45 minutes.
# SIGNOFF_FLAGS passes --release or --record to every sign-off run.
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := check-floorplan check-floorplan-routed test-views test-views-sdc scan-shift-routed test-scan-shift \
    xcheck test-xcheck check-clock-tree check-hold test-check-hold check-reset-crossings test-check-reset-crossings
ifdef LEVEL_ECO
SIGNOFF_STEPS += count-base count-eco test-kit-update test-eco-count check-floorplan-eco test-eco-views scan-shift-eco \
    check-clock-tree-eco test-check-clock-tree check-hold-eco
endif
ifdef LEVEL_UPDATED_KIT
SIGNOFF_STEPS += check-banned check-banned-routed test-check-banned test-check-clock-tree-planted
endif
signoff: gds views
	@failed=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(if $(LEVEL_ECO),{ $(MAKE) --no-print-directory eco eco-views && \
	  signoff run signoff/$(DESIGN)_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS); } || failed=$$((failed + 1));) \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

FORCE:

.DELETE_ON_ERROR:
