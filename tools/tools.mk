# SYNTHESIS
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_SDC_DIR := /opt/signoff

# PLACE AND ROUTE
# The flow's stock scripts run on this executable in place of OpenROAD.
PNR_EXE := $(shell command -v laypnr)
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# EQUIVALENCE
EQUIVALENCE := $(PYTHON) tools/equivalence.py
EQUIVALENCE_THREADS ?= 2

# SIMULATION
SIMULATOR := poppy
# Four-state simulation of a file list, for the unit benches
SIMULATE := $(SIMULATOR) sim --threads 2 --build-threads 2

TOOL_VERSIONS = $(SYNTHESIS) --version; $(PNR_EXE) --version; $(SIMULATOR) --version; eqcheck --version

# $(call synthesize,NETLIST,FOLDER,UNITS): the synthesis script reads its settings from the environment.
synthesize = SYNTH_UNITS=$(if $(3),1,0) SYNTH_TOP=$(DESIGN) SYNTH_RTL="$(RTL_COPY)" SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" SYNTH_DONT_USE="$(NO_SCAN_TWIN) $(SCAN_FLOPS) $(KIT_DONT_USE) $(LEVEL_DONT_USE)" \
    SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(FUNC_SDC) SYNTH_SDC_DIR=$(SYNTHESIS_SDC_DIR) \
    SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) SYNTH_NETLIST=$(1) \
    $(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }

# $(call prove_equivalent,NETLIST,FOLDER): synthesis against the copied RTL, then NETLIST against synthesis.
prove_equivalent = $(EQUIVALENCE) --top $(DESIGN) --rtl $(RTL_COPY) --lib $(SLOW_LIB) $(SRAM_LIBS) \
    --synthesized $(BUILD)/synth.v --netlist $(1) --stages $(BUILD)/synth/stages --work $(2) \
    --threads $(EQUIVALENCE_THREADS) > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }; grep "^equivalence:" $(2).log
