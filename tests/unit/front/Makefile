SHELL   := /bin/bash
ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/front/unit
KIT     := $(PDK_ROOT)/sky130A/libs.ref
PACKAGE := $(ROOT)/rtl/gfsk_demod_tables_pkg.sv
MODEL   := $(addprefix $(ROOT)/model/, demod.py tables.py correlator.py)

include $(ROOT)/tools/tools.mk

# The kit's SRAM model prints every access unless VERBOSE is 0, so the
# benches use a copy with VERBOSE set to 0.
SRAM_MODEL := $(BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

FARROW_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/, sram_512x32.sv sample_buffer.sv \
	farrow_interpolator.sv) $(SRAM_MODEL) farrow_tb.sv
CORRELATOR_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/, sram_512x32.sv sample_buffer.sv \
	cordic_vector.sv serial_divider.sv preamble_correlator.sv) $(SRAM_MODEL) correlator_tb.sv
ESTIMATE_SOURCES := $(PACKAGE) $(addprefix $(ROOT)/rtl/, cordic_vector.sv serial_divider.sv) estimate_tb.sv

FARROW_RUNS     := lag wait borrow carry full p0 p1 restart
CORRELATOR_RUNS := sets_ch0 sets_ch1 sets_ch2 gaps_ch0 gaps_ch1 gaps_ch2 \
	workload_ch0 workload_ch1 workload_ch2 noise index
UNITS           := sample_buffer farrow_interpolator preamble_correlator cordic_vector serial_divider

VERILATOR_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD

.PHONY: all lint verilator four-state
all: lint verilator four-state

$(SRAM_MODEL): $(KIT)/sky130_sram_macros/verilog/$(notdir $(SRAM_MODEL))
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

# VECTORS
$(BUILD)/vectors/farrow/%/config.hex: farrow_vectors.py $(MODEL)
	python3 farrow_vectors.py --scenario $* --out $(@D)

$(BUILD)/vectors/correlator/%/config.hex: correlator_vectors.py $(MODEL)
	python3 correlator_vectors.py --scenario $* --out $(@D)

$(BUILD)/vectors/estimate/count.hex: estimate_vectors.py $(MODEL)
	python3 estimate_vectors.py --out $(@D)

VECTORS := $(FARROW_RUNS:%=$(BUILD)/vectors/farrow/%/config.hex) \
	$(CORRELATOR_RUNS:%=$(BUILD)/vectors/correlator/%/config.hex) $(BUILD)/vectors/estimate/count.hex

# LINT
lint: $(UNITS:%=$(BUILD)/lint/%)

$(BUILD)/lint/%: lint.vlt $(FARROW_SOURCES) $(CORRELATOR_SOURCES)
	mkdir -p $(@D)
	verilator --lint-only -Wall --top-module $* lint.vlt $(PACKAGE) \
	  $(addprefix $(ROOT)/rtl/, sram_512x32.sv sample_buffer.sv farrow_interpolator.sv \
	  cordic_vector.sv serial_divider.sv preamble_correlator.sv) \
	  $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	touch $@

# VERILATOR
verilate = mkdir -p $(@D) && verilator $(VERILATOR_FLAGS) --top-module $(notdir $(@D)) -Mdir $(@D) $^

$(BUILD)/verilator/farrow_tb/Vfarrow_tb: $(FARROW_SOURCES)
	$(verilate)

$(BUILD)/verilator/correlator_tb/Vcorrelator_tb: $(CORRELATOR_SOURCES)
	$(verilate)

$(BUILD)/verilator/estimate_tb/Vestimate_tb: $(ESTIMATE_SOURCES)
	$(verilate)

verilator: $(BUILD)/verilator/farrow_tb/Vfarrow_tb $(BUILD)/verilator/correlator_tb/Vcorrelator_tb \
	$(BUILD)/verilator/estimate_tb/Vestimate_tb $(VECTORS)
	for run in $(FARROW_RUNS); do \
	  $(BUILD)/verilator/farrow_tb/Vfarrow_tb +vectors=$(BUILD)/vectors/farrow/$$run || exit 1; \
	done
	for run in $(CORRELATOR_RUNS); do \
	  $(BUILD)/verilator/correlator_tb/Vcorrelator_tb +vectors=$(BUILD)/vectors/correlator/$$run || exit 1; \
	done
	$(BUILD)/verilator/estimate_tb/Vestimate_tb +vectors=$(BUILD)/vectors/estimate

# FOUR-STATE SIMULATION
four-state: $(FARROW_SOURCES) $(CORRELATOR_SOURCES) $(ESTIMATE_SOURCES) $(VECTORS)
	@test -n "$(SIMULATE)" || { echo "tools.mk defines no SIMULATE command"; exit 1; }
	for run in $(FARROW_RUNS); do \
	  $(SIMULATE) $(FARROW_SOURCES) --top farrow_tb --timescale 1ns/1ps \
	    +vectors=$(BUILD)/vectors/farrow/$$run || exit 1; \
	done
	for run in $(CORRELATOR_RUNS); do \
	  $(SIMULATE) $(CORRELATOR_SOURCES) --top correlator_tb --timescale 1ns/1ps \
	    +vectors=$(BUILD)/vectors/correlator/$$run || exit 1; \
	done
	$(SIMULATE) $(ESTIMATE_SOURCES) --top estimate_tb --timescale 1ns/1ps +vectors=$(BUILD)/vectors/estimate
