# FOUR-STATE SIMULATION
# The simulator compiles and runs in one call. Netlists run on the kit's functional cell models
# without timing checks, and every flop output takes a unit delay, so that a clock behind a gate
# or a tree buffer never races the data launched on the same edge.
SIMULATION_THREADS ?= 4

# $(call four_state_run,TOP,ARGUMENT_FILE,LOG): the level's bench defines give the channel count
# and the top's name.
four_state_run = $(SIMULATOR) sim -f $(2) --top $(1) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify \
    $(addprefix -D,$(BENCH_DEFINES)) --threads $(SIMULATION_THREADS) > $(3) 2>&1
