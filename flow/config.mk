PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVEL_TOP ?= gfsk_demod
LEVEL_BUILD ?= build
BUILD_DIR := $(PROJECT_DIR)/$(LEVEL_BUILD)/$(LEVEL_TOP)
include $(PROJECT_DIR)/flow/cells.mk

# DESIGN
export DESIGN_NAME = $(LEVEL_TOP)
export DESIGN_NICKNAME = $(LEVEL_TOP)
export PLATFORM = sky130hd
export FLOW_DIR = $(PROJECT_DIR)/flow
export SDC_FILE = $(PROJECT_DIR)/constraints/gfsk_demod_func.sdc
export VERILOG_FILES = $(BUILD_DIR)/synth.v

# LIBRARIES
# The SRAMs have a typical view only, which serves at both corners.
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
MACRO_VIEWS = $(BUILD_DIR)/kit
export ADDITIONAL_LEFS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(MACRO_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export DONT_USE_CELLS += $(NO_SCAN_TWIN) $(LEVEL_DONT_USE)

# TIMING
# The shift paths are timed and repaired with the functional paths from the first stage on.
export POST_SYNTH_TCL = $(FLOW_DIR)/shift_paths.tcl

# FLOORPLAN
# The outline and macro slots come from the synthesised netlist's area.
export FLOORPLAN_SETTINGS = $(BUILD_DIR)/floorplan/settings.tcl
-include $(BUILD_DIR)/floorplan/outline.mk
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# Cells fill about a sixth of the free core, so a moderate density keeps each unit compact.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
