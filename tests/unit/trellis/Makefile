SHELL   := /bin/bash
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/trellis/unit
PACKAGE ?= $(ROOT)/rtl/gfsk_demod_tables_pkg.sv

RTL := $(ROOT)/rtl/gfsk_demod_pkg.sv \
	$(PACKAGE) \
	$(ROOT)/rtl/sine_cosine_table.sv \
	$(ROOT)/rtl/branch_rotator.sv \
	$(ROOT)/rtl/add_compare_select.sv \
	$(ROOT)/rtl/survivor_phase_update.sv \
	$(ROOT)/rtl/best_state_search.sv \
	$(ROOT)/rtl/trellis.sv

SOURCES := $(RTL) trellis_tb.sv
SEED    ?= 1

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

.PHONY: all lint run sources
all: lint run

# LINT
# The shared packages hold constants of every unit, so the unit alone
# leaves most of them unused.
lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module trellis

# SIMULATION
$(BUILD)/Vtrellis_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) --top-module trellis_tb -Mdir $(BUILD) $(SOURCES)

run: $(BUILD)/Vtrellis_tb
	$(BUILD)/Vtrellis_tb +verilator+seed+$(SEED) +units=$(ROOT)/tests/cases/units

# For another simulator: the sources in compile order
sources:
	@echo $(SOURCES:trellis_tb.sv=$(CURDIR)/trellis_tb.sv)
