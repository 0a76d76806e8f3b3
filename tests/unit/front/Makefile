SHELL     := /bin/bash
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/front/unit
PACKAGE   := $(ROOT)/rtl/gfsk_demod_tables_pkg.sv
MODEL     := $(ROOT)/model/demod.py $(ROOT)/model/tables.py
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SCENARIOS := lag wait borrow carry full

FARROW_SOURCES := $(PACKAGE) \
	$(ROOT)/rtl/sram_512x32.sv \
	$(ROOT)/rtl/sample_buffer.sv \
	$(ROOT)/rtl/farrow_interpolator.sv \
	$(SRAM_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	farrow_tb.sv

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
	-Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

.PHONY: all farrow
all: farrow

# FARROW INTERPOLATOR AND SAMPLE BUFFER
$(BUILD)/farrow/Vfarrow_tb: $(FARROW_SOURCES)
	mkdir -p $(BUILD)/farrow
	verilator $(VERILATOR_FLAGS) --top-module farrow_tb -Mdir $(BUILD)/farrow $(FARROW_SOURCES)

$(BUILD)/vectors/%/config.hex: farrow_vectors.py $(MODEL)
	python3 farrow_vectors.py --scenario $* --out $(BUILD)/vectors/$*

# The kit's macro model prints every access, which the run filters out.
farrow: $(BUILD)/farrow/Vfarrow_tb $(SCENARIOS:%=$(BUILD)/vectors/%/config.hex)
	set -o pipefail; for scenario in $(SCENARIOS); do \
	  $(BUILD)/farrow/Vfarrow_tb +vectors=$(BUILD)/vectors/$$scenario | grep -v ' Reading \| Writing ' || exit 1; \
	done
