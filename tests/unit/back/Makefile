SHELL    := /bin/bash
ROOT     := $(abspath ../../..)
BUILD    ?= $(ROOT)/build/back/unit
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
PACKAGES := $(ROOT)/rtl/gfsk_demod_pkg.sv $(ROOT)/rtl/gfsk_demod_tables_pkg.sv

include $(ROOT)/tools/tools.mk

VERILATOR_FLAGS := --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal \
	-Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

.PHONY: all lint verilator four-state matched_filter output_fifo survivor_memory channel_control
SEED ?= 1
all: lint verilator four-state

verilator: matched_filter output_fifo survivor_memory channel_control

# LINT
# The channel is linted with the other engineers' units as they are in rtl/.
CELL_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHANNEL_RTL := $(addprefix $(ROOT)/rtl/, clock_gate.sv sram_256x32.sv sram_512x32.sv output_fifo.sv \
	survivor_memory.sv matched_filter_bank.sv channel_control.sv sample_buffer.sv farrow_interpolator.sv \
	preamble_correlator.sv cordic_vector.sv serial_divider.sv trellis.sv add_compare_select.sv \
	best_state_search.sv branch_rotator.sv sine_cosine_table.sv survivor_phase_update.sv demod_channel.sv)
CHANNEL_MODELS := $(SRAM_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.v $(SRAM_KIT)/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(CELL_KIT)/sky130_fd_sc_hd__blackbox.v

lint:
	for unit in matched_filter_bank output_fifo survivor_memory channel_control demod_channel; do \
	  verilator --lint-only -Wall --timescale 1ns/1ps --top-module $$unit lint.vlt $(PACKAGES) $(CHANNEL_RTL) \
	    $(CHANNEL_MODELS:%=-v %) || exit 1; \
	done
	TMPDIR=/tmp yosys -q -p "read_verilog -lib $(CHANNEL_MODELS); read_slang --top demod_channel $(PACKAGES) $(CHANNEL_RTL)"

# MATCHED-FILTER BANK
MATCHED_FILTER_SOURCES := $(PACKAGES) $(ROOT)/rtl/matched_filter_bank.sv matched_filter_tb.sv

$(BUILD)/matched_filter/Vmatched_filter_tb: $(MATCHED_FILTER_SOURCES)
	mkdir -p $(BUILD)/matched_filter
	verilator $(VERILATOR_FLAGS) --top-module matched_filter_tb -Mdir $(BUILD)/matched_filter $(MATCHED_FILTER_SOURCES)

MODEL_PACKET := +page=$(ROOT)/tests/cases/coef_page.hex +vectors=$(ROOT)/tests/cases/units/p0

matched_filter: $(BUILD)/matched_filter/Vmatched_filter_tb
	$< $(MODEL_PACKET)

# OUTPUT FIFO
OUTPUT_FIFO_SOURCES := $(PACKAGES) $(ROOT)/rtl/output_fifo.sv output_fifo_tb.sv

$(BUILD)/output_fifo/Voutput_fifo_tb: $(OUTPUT_FIFO_SOURCES)
	mkdir -p $(BUILD)/output_fifo
	verilator $(VERILATOR_FLAGS) --top-module output_fifo_tb -Mdir $(BUILD)/output_fifo $(OUTPUT_FIFO_SOURCES)

output_fifo: $(BUILD)/output_fifo/Voutput_fifo_tb
	$< +verilator+seed+$(SEED)

# SURVIVOR MEMORY
SURVIVOR_SOURCES := $(PACKAGES) $(ROOT)/rtl/output_fifo.sv $(ROOT)/rtl/sram_256x32.sv \
	$(ROOT)/rtl/survivor_memory.sv $(SRAM_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8.v survivor_memory_tb.sv

$(BUILD)/survivor_memory/Vsurvivor_memory_tb: $(SURVIVOR_SOURCES)
	mkdir -p $(BUILD)/survivor_memory
	verilator $(VERILATOR_FLAGS) --top-module survivor_memory_tb -Mdir $(BUILD)/survivor_memory $(SURVIVOR_SOURCES)

# The kit's macro model prints every access, which the runs filter out.
MACRO_LOG := grep -v -E '^ *[0-9]+ (Reading|Writing) '

survivor_memory: $(BUILD)/survivor_memory/Vsurvivor_memory_tb
	set -o pipefail; $< +verilator+seed+$(SEED) | $(MACRO_LOG)

# CHANNEL CONTROL
CONTROL_SOURCES := $(ROOT)/rtl/channel_control.sv channel_control_tb.sv

$(BUILD)/channel_control/Vchannel_control_tb: $(CONTROL_SOURCES)
	mkdir -p $(BUILD)/channel_control
	verilator $(VERILATOR_FLAGS) --top-module channel_control_tb -Mdir $(BUILD)/channel_control $(CONTROL_SOURCES)

channel_control: $(BUILD)/channel_control/Vchannel_control_tb
	$<

# FOUR-STATE SIMULATION
four-state:
	@test -n "$(SIMULATE)" || { echo "tools.mk defines no SIMULATE command"; exit 1; }
	$(SIMULATE) $(MATCHED_FILTER_SOURCES) --top matched_filter_tb --timescale 1ns/1ps $(MODEL_PACKET)
	$(SIMULATE) $(OUTPUT_FIFO_SOURCES) --top output_fifo_tb --timescale 1ns/1ps
	set -o pipefail; $(SIMULATE) $(SURVIVOR_SOURCES) --top survivor_memory_tb --timescale 1ns/1ps | $(MACRO_LOG)
	$(SIMULATE) $(CONTROL_SOURCES) --top channel_control_tb --timescale 1ns/1ps
