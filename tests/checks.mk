# VERIFICATION CHECKS
# Scan shift and four-state checks on the RTL and netlists, each with a target that plants a fault
# in a copy and expects the check to fail, and the sign-off command's coverage and mutant checks.
include tools/simulation.mk

VERIF := $(LEVEL_BUILD)/verif
SIGNOFF_CORES ?= 4
SRAM_MODELS = $(foreach sram,$(SRAMS),$(VERIF)/models/$(sram).v)
GATE_MODELS = $(KIT)/sky130_fd_sc_hd/verilog/primitives.v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(SRAM_MODELS)

.PHONY: scan-shift scan-shift-routed test-scan-shift xcheck xcheck-rtl xcheck-synth xcheck-layout test-xcheck \
        coverage mutants

# MODELS
# Run-time copies of the SRAM models that do not print every access.
$(VERIF)/models/%.v: $(KIT)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# SCAN SHIFT
# The chain lengths come from the stitching lines of the global placement log, which also holds
# for the later netlists of the same placement.
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_DEPENDS ?= $(BUILD)/placed.def
SCAN_REPORT ?= $(FLOW_WORK)/logs/sky130hd/$(DESIGN)/base/3_1_place_gp_skip_io.log
ROUTED_NETLIST := $(BACKEND)/results/sky130hd/$(DESIGN)/base/6_final.v

# $(call scan_shift_run,NETLIST,FOLDER)
define scan_shift_run
	rm -rf $(2) && mkdir -p $(2)
	$(PYTHON) tests/scan/scan_shift.py prepare --netlist $(1) --report $(SCAN_REPORT) \
	    --bench tests/scan/scan_shift_tb.sv --models $(GATE_MODELS) --out $(2)
	$(call four_state_run,scan_shift_tb,$(2)/arguments.f,$(2)/simulation.log); echo $$? > $(2)/status
endef

scan_shift_judge = $(PYTHON) tests/scan/scan_shift.py judge --netlist $(1) --report $(SCAN_REPORT) \
    --log $(2)/simulation.log --status $(2)/status

scan-shift: $(SCAN_DEPENDS) $(SRAM_MODELS)
	$(call scan_shift_run,$(SCAN_NETLIST),$(VERIF)/scan/shift)
	$(call scan_shift_judge,$(SCAN_NETLIST),$(VERIF)/scan/shift)

scan-shift-routed: $(BACKEND)/final.done $(SRAM_MODELS)
	$(call scan_shift_run,$(ROUTED_NETLIST),$(VERIF)/scan/routed)
	$(call scan_shift_judge,$(ROUTED_NETLIST),$(VERIF)/scan/routed)

# A chain cut open and a chain that skips a flop must both fail, each for its own reason.
test-scan-shift: $(SCAN_DEPENDS) $(SRAM_MODELS)
	$(PYTHON) tests/scan/plant_fault.py --netlist $(SCAN_NETLIST) --fault open --out $(VERIF)/scan/open.v
	$(call scan_shift_run,$(VERIF)/scan/open.v,$(VERIF)/scan/open)
	! $(call scan_shift_judge,$(VERIF)/scan/open.v,$(VERIF)/scan/open) > $(VERIF)/scan/open/verdict.txt
	grep -q "never repeats" $(VERIF)/scan/open/verdict.txt
	$(PYTHON) tests/scan/plant_fault.py --netlist $(SCAN_NETLIST) --fault skip --out $(VERIF)/scan/skip.v
	$(call scan_shift_run,$(VERIF)/scan/skip.v,$(VERIF)/scan/skip)
	! $(call scan_shift_judge,$(VERIF)/scan/skip.v,$(VERIF)/scan/skip) > $(VERIF)/scan/skip/verdict.txt
	grep -q "the stitching reports" $(VERIF)/scan/skip/verdict.txt
	@echo "test-scan-shift: both broken chains fail the scan shift"

# FOUR-STATE CHECK
# $(call xcheck_run,NAME,PREPARE_OPTIONS)
define xcheck_run
	rm -rf $(VERIF)/xcheck/$(1) && mkdir -p $(VERIF)/xcheck/$(1)
	$(PYTHON) tests/xcheck/xcheck.py prepare $(2) --bench tests/xcheck/xcheck_tb.sv --models $(GATE_MODELS) \
	    --out $(VERIF)/xcheck/$(1)
	$(call four_state_run,xcheck_tb,$(VERIF)/xcheck/$(1)/arguments.f,$(VERIF)/xcheck/$(1)/simulation.log); \
	    echo $$? > $(VERIF)/xcheck/$(1)/status
endef

xcheck_judge = $(PYTHON) tests/xcheck/xcheck.py judge --name $(1) --log $(VERIF)/xcheck/$(1)/simulation.log \
    --status $(VERIF)/xcheck/$(1)/status

XCHECK_NETLIST ?= $(BUILD)/synth.v
XCHECK_DEPENDS ?= $(BUILD)/synth.v

xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: $(SRAM_MODELS)
	$(call xcheck_run,rtl,--design $(LEVEL_DESIGN))
	$(call xcheck_judge,rtl)

xcheck-synth: $(XCHECK_DEPENDS) $(SRAM_MODELS)
	$(call xcheck_run,synth,--netlist $(XCHECK_NETLIST))
	$(call xcheck_judge,synth)

# The placed netlist's scan outputs come from the last flop of each chain.
xcheck-layout: $(SCAN_DEPENDS) $(SRAM_MODELS)
	$(call xcheck_run,placed,--netlist $(SCAN_NETLIST))
	$(call xcheck_judge,placed)

# The overflow flags without their reset, in the RTL and in the netlist.
test-xcheck: $(XCHECK_DEPENDS) $(SRAM_MODELS)
	$(call xcheck_run,planted_rtl,--design $(LEVEL_DESIGN) --plant)
	! $(call xcheck_judge,planted_rtl) > $(VERIF)/xcheck/planted_rtl/verdict.txt
	grep -q "unknown: rdata of a register" $(VERIF)/xcheck/planted_rtl/verdict.txt
	$(call xcheck_run,planted_synth,--netlist $(XCHECK_NETLIST) --plant)
	! $(call xcheck_judge,planted_synth) > $(VERIF)/xcheck/planted_synth/verdict.txt
	grep -q "unknown: rdata of a register" $(VERIF)/xcheck/planted_synth/verdict.txt
	@echo "test-xcheck: overflow flags without reset fail the four-state check in the RTL and the netlist"

# SIGN-OFF FUNCTION CHECKS
coverage:
	signoff run signoff/$(DESIGN).toml --only coverage -j $(SIGNOFF_CORES) --out $(VERIF)/coverage

mutants:
	signoff run signoff/$(DESIGN).toml --only mutants -j $(SIGNOFF_CORES) --out $(VERIF)/mutants
