SHELL     := /bin/bash
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/front/unit
PACKAGE   := $(ROOT)/rtl/gfsk_demod_tables_pkg.sv
MODEL     := $(ROOT)/model/demod.py $(ROOT)/model/tables.py $(ROOT)/model/correlator.py
SRAM_KIT  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SCENARIOS := lag wait borrow carry full p0 p1
CORRELATOR_SCENARIOS := sets_ch0 sets_ch1 sets_ch2 gaps_ch0 gaps_ch1 gaps_ch2 \
	workload_ch0 workload_ch1 workload_ch2 noise index

FARROW_SOURCES := $(PACKAGE) \
	$(ROOT)/rtl/sram_512x32.sv \
	$(ROOT)/rtl/sample_buffer.sv \
	$(ROOT)/rtl/farrow_interpolator.sv \
	$(SRAM_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	farrow_tb.sv

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal \
	-Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

.PHONY: all farrow correlator estimate
all: farrow correlator estimate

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

# PREAMBLE CORRELATOR
CORRELATOR_SOURCES := $(PACKAGE) \
	$(ROOT)/rtl/sram_512x32.sv \
	$(ROOT)/rtl/sample_buffer.sv \
	$(ROOT)/rtl/cordic_vector.sv \
	$(ROOT)/rtl/serial_divider.sv \
	$(ROOT)/rtl/preamble_correlator.sv \
	$(SRAM_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	correlator_tb.sv

$(BUILD)/correlator/Vcorrelator_tb: $(CORRELATOR_SOURCES)
	mkdir -p $(BUILD)/correlator
	verilator $(VERILATOR_FLAGS) --top-module correlator_tb -Mdir $(BUILD)/correlator $(CORRELATOR_SOURCES)

$(BUILD)/correlator_vectors/%/config.hex: correlator_vectors.py $(MODEL)
	python3 correlator_vectors.py --scenario $* --out $(BUILD)/correlator_vectors/$*

correlator: $(BUILD)/correlator/Vcorrelator_tb $(CORRELATOR_SCENARIOS:%=$(BUILD)/correlator_vectors/%/config.hex)
	set -o pipefail; for scenario in $(CORRELATOR_SCENARIOS); do \
	  $(BUILD)/correlator/Vcorrelator_tb +vectors=$(BUILD)/correlator_vectors/$$scenario | grep -v ' Reading \| Writing ' || exit 1; \
	done

# CORDIC AND DIVIDER
ESTIMATE_SOURCES := $(PACKAGE) \
	$(ROOT)/rtl/cordic_vector.sv \
	$(ROOT)/rtl/serial_divider.sv \
	estimate_tb.sv

$(BUILD)/estimate/Vestimate_tb: $(ESTIMATE_SOURCES)
	mkdir -p $(BUILD)/estimate
	verilator $(VERILATOR_FLAGS) --top-module estimate_tb -Mdir $(BUILD)/estimate $(ESTIMATE_SOURCES)

$(BUILD)/estimate_vectors/count.hex: estimate_vectors.py $(MODEL)
	python3 estimate_vectors.py --out $(BUILD)/estimate_vectors

estimate: $(BUILD)/estimate/Vestimate_tb $(BUILD)/estimate_vectors/count.hex
	$(BUILD)/estimate/Vestimate_tb +vectors=$(BUILD)/estimate_vectors
