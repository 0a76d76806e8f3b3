include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The back end starts from its own copy of the placed design and the SRAM views, so a new
# placement in the front-end folders never changes a run that is under way.
BACKEND_DIR = $(PROJECT_DIR)/$(LEVEL_BUILD)/backend
export ADDITIONAL_LEFS = $(BACKEND_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(BACKEND_DIR)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(BACKEND_DIR)/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(BACKEND_DIR)/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
                        $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

# REPAIR MARGINS
# A small hold margin covers the gap between the flow's wire figures and sign-off's extraction.
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05

# Sign-off extracts with the kit's maximum RC. On long wires it read slews up to 1.35 times the
# flow's own figure (0.77 ns against 1.04 ns on a net that detours round a macro row).
export SLEW_MARGIN = 35
export CAP_MARGIN = 20

# Buffers are never taken out, so the input buffers that the port check asks for stay.
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
# Port budgets follow the mean clock arrival, so timing is repaired only after the tree is
# built and the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export BACKEND_SDC = $(PROJECT_DIR)/constraints/gfsk_demod_func.sdc

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
# Filler cells close the rows. Metal density fill is not added, since no check here reads it.
export USE_FILL = 0
export SKIP_REPORT_METRICS = 1
