SHELL := /bin/bash
ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/shared/unit
KIT   := $(PDK_ROOT)/sky130A/libs.ref

include $(ROOT)/tools/tools.mk

RTL := $(addprefix $(ROOT)/rtl/, gfsk_demod_pkg.sv clock_gate.sv reset_synchronizer.sv \
	sync_reset_synchronizer.sv sram_512x32.sv register_file.sv core_registers.sv \
	coefficient_loader.sv coefficient_bank.sv gfsk_demod.sv)

# The clock gate and the SRAMs run on the kit's own models. The SRAM model prints
# every access unless VERBOSE is 0, which took a bench four times as long, so the
# bench uses a copy with VERBOSE set to 0.
SRAM_MODEL := $(BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

SOURCES := $(RTL) channel_stand_in.sv shared_tb.sv $(SRAM_MODEL) \
	$(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	$(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

# Splitting the bench's long initial block breaks Verilator's fork code
VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps --output-split-cfuncs 0 \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD $(DEFINES)

UNITS := register_file core_registers coefficient_loader coefficient_bank
RUNS  := regular irregular

PASSED = tee $@.log | grep 'checks,\|^BENCH'; grep -q '^BENCH PASS' $@.log

.PHONY: all lint verilator four-state
all: lint verilator four-state

# LINT
lint: $(foreach unit,$(filter-out coefficient_bank,$(UNITS)),$(foreach n,2 3 4,$(BUILD)/lint/$(unit)_$(n))) \
	$(BUILD)/lint/coefficient_bank_0 $(BUILD)/lint/coefficient_bank_1

# Every unit alone at 2, 3 and 4 channels, the bank at both settings of its port 1
channels = $(lastword $(subst _, ,$(1)))
unit = $(patsubst %_$(call channels,$(1)),%,$(1))

$(BUILD)/lint/%: lint.vlt
	mkdir -p $(@D)
	set -o pipefail; verilator --lint-only -Wall --top-module $(call unit,$*) \
	  $(if $(filter coefficient_bank,$(call unit,$*)),-GPORT1_USED=$(call channels,$*),-GNUM_CHANNELS=$(call channels,$*)) \
	  lint.vlt $(ROOT)/rtl/gfsk_demod_pkg.sv $(ROOT)/rtl/sram_512x32.sv $(ROOT)/rtl/$(call unit,$*).sv \
	  $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v 2>&1 | tee $@.log

$(SRAM_MODEL): $(KIT)/sky130_sram_macros/verilog/$(notdir $(SRAM_MODEL))
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# VERILATOR
$(BUILD)/verilator/Vshared_tb: $(SOURCES)
	mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module shared_tb -Mdir $(@D) $(SOURCES)

verilator: $(RUNS:%=$(BUILD)/verilator/%)

$(BUILD)/verilator/regular: $(BUILD)/verilator/Vshared_tb
	set -o pipefail; $< | $(PASSED)

$(BUILD)/verilator/irregular: $(BUILD)/verilator/Vshared_tb
	set -o pipefail; $< +irregular | $(PASSED)

# FOUR-STATE SIMULATION
four-state: $(RUNS:%=$(BUILD)/four-state/%)

$(BUILD)/four-state/%: $(SOURCES)
	@test -n "$(SIMULATE)" || { echo "tools.mk defines no SIMULATE command"; exit 1; }
	mkdir -p $(@D)
	set -o pipefail; $(SIMULATE) $(SOURCES) --top shared_tb --timescale 1ns/1ps $(DEFINES) \
	  $(if $(filter irregular,$*),+irregular) | $(PASSED)
