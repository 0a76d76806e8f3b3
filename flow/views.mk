# HAND-OFF VIEWS
# The base layout as signed off and the ECO layout each get the same set of views, written from
# their own routed database into a views folder beside it. Logs, keys and intermediate files go
# to a work folder, so the views folder holds the hand-off alone.
.PHONY: views eco-views test-views test-eco-views test-views-sdc

OPENROAD := $(shell command -v openroad)

VIEW_MODES := func shift
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95
# Each process corner with the RC corner that sign-off extracts it with
VIEW_RC_PAIRS := ss_100C_1v60=max tt_025C_1v80=nom ff_n40C_1v95=min
view_rc = $(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEW_RC_PAIRS)))

# BASE LAYOUT
BASE_VIEWS := $(BACKEND)/views
BASE_VIEW_WORK := $(BACKEND)/view_work
BASE_VIEW_DB := $(BACKEND_RESULTS)/6_final.odb
BASE_VIEW_DEF := $(BACKEND)/$(DESIGN).def
BASE_VIEW_NETLIST := $(BACKEND_RESULTS)/6_final.v
BASE_VIEW_GDS := $(BACKEND)/$(DESIGN).gds
BASE_VIEW_GDS_KEY := $(BACKEND)/gds.key
BASE_VIEW_RULES := $(if $(LEVEL_UPDATED_KIT),$(UPDATED_KIT),$(PDK_ROOT)/sky130A/libs.tech/openlane)/rules.openrcx.sky130A
BASE_VIEW_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram).lef)
BASE_VIEW_LAYOUT := $(BACKEND)/final.done
BASE_VIEW_TITLE := the base layout as signed off

# ECO LAYOUT
ECO_VIEWS := $(ECO)/views
ECO_VIEW_WORK := $(ECO)/view_work
ECO_VIEW_DB := $(ECO_RESULTS)/6_final.odb
ECO_VIEW_DEF := $(ECO)/$(DESIGN).def
ECO_VIEW_NETLIST := $(ECO_RESULTS)/6_final.v
ECO_VIEW_GDS := $(ECO)/$(DESIGN).gds
ECO_VIEW_GDS_KEY := $(ECO)/gds.key
ECO_VIEW_RULES := $(ECO_KIT)/rules.openrcx.sky130A
ECO_VIEW_LEFS := $(ECO_KIT)/sky130_fd_sc_hd_eco.tlef $(CELL_LEF) $(foreach sram,$(SRAMS),$(BACKEND)/kit/$(sram).lef)
ECO_VIEW_LAYOUT := $(ECO)/eco.done $(ECO_KIT)/banned_cells.txt
ECO_VIEW_TITLE := the ECO layout of the late kit update, with the raised wire capacitance

# $(call view_files,VIEWS)
view_files = $(addprefix $(1)/$(DESIGN),.gds .lef .v $(foreach rc,max nom min,_$(rc).spef) \
    $(foreach mode,$(VIEW_MODES),_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),_$(corner).lib)) $(1)/manifest.txt

# $(call view_set,SET): the rules of one set, from its variables above. RULES is the extraction
# rules' path up to the RC corner, LAYOUT the stages that build the database, and GDS_KEY the key
# of the GDS stage. Every view keeps a key of its inputs, as the front end's stages do, and the
# layout's key holds the content of the database, DEF and netlist that the views are written from.
define view_set
.PRECIOUS: $($(1)_VIEW_WORK)/spef_%.key $($(1)_VIEW_WORK)/sdc_%.key $($(1)_VIEW_WORK)/lib_%.key

$($(1)_VIEW_WORK)/layout.key: $($(1)_VIEW_LAYOUT) FORCE
	+@$$(STAMP) $$@ $($(1)_VIEW_DB) $($(1)_VIEW_DEF) $($(1)_VIEW_NETLIST)

# PARASITICS
# OpenROAD's own extraction reads the routed DEF. The layout database's extraction gave 6 to 9%
# more wire capacitance than the kit's rules do in OpenROAD, by which the layout is signed off.
$($(1)_VIEW_WORK)/spef_%.key: $($(1)_VIEW_WORK)/layout.key FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/$(DESIGN)_$$*.spef $($(1)_VIEW_WORK)/layout.key \
	    $($(1)_VIEW_RULES).$$*.calibre $($(1)_VIEW_LEFS) flow/view_parasitics.tcl =$$(OPENROAD)

$($(1)_VIEWS)/$(DESIGN)_%.spef: $($(1)_VIEW_WORK)/spef_%.key
	mkdir -p $($(1)_VIEWS)
	VIEW_LEFS="$($(1)_VIEW_LEFS)" VIEW_DEF=$($(1)_VIEW_DEF) VIEW_RULES=$($(1)_VIEW_RULES).$$*.calibre VIEW_SPEF=$$@ \
	    $$(OPENROAD) -exit -no_splash -threads $$(THREADS) flow/view_parasitics.tcl > $($(1)_VIEW_WORK)/spef_$$*.log 2>&1 \
	    || { tail -20 $($(1)_VIEW_WORK)/spef_$$*.log; exit 1; }

# CONSTRAINTS
# Written at the slow corner with max RC, where the port registers' mean clock arrival is the one
# that setup is signed off against.
$($(1)_VIEW_WORK)/sdc_%.key: $($(1)_VIEWS)/$(DESIGN)_max.spef FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/$(DESIGN)_$$*.sdc $($(1)_VIEW_WORK)/layout.key \
	    $($(1)_VIEW_WORK)/spef_max.key constraints/gfsk_demod_$$*.sdc flow/view_sdc.tcl $$(SLOW_LIB) $$(SRAM_LIBS) \
	    =$$(PNR_EXE)

$($(1)_VIEWS)/$(DESIGN)_%.sdc: $($(1)_VIEW_WORK)/sdc_%.key
	VIEW_LIBS="$$(SLOW_LIB) $$(SRAM_LIBS)" VIEW_DB=$($(1)_VIEW_DB) \
	VIEW_SPEF=$($(1)_VIEWS)/$(DESIGN)_max.spef VIEW_MODE_SDC=constraints/gfsk_demod_$$*.sdc VIEW_SDC=$($(1)_VIEW_WORK)/$$*.sdc \
	    $$(PNR_RUN) flow/view_sdc.tcl > $($(1)_VIEW_WORK)/sdc_$$*.log 2>&1 \
	    || { tail -20 $($(1)_VIEW_WORK)/sdc_$$*.log; exit 1; }
	@if grep -nE '^\s*(source|read_sdc|include)\s|^[^#]*[ "{]/' $($(1)_VIEW_WORK)/$$*.sdc; then \
	    echo "$$@: the written SDC names a file outside the views"; exit 1; fi
	cp $($(1)_VIEW_WORK)/$$*.sdc $$@

# TIMING MODELS
# Each corner's model is timed with the SPEF of its RC corner and the functional SDC without its
# port drivers.
$($(1)_VIEW_WORK)/lib_%.key: $($(1)_VIEWS)/$(DESIGN)_func.sdc $($(1)_VIEWS)/$(DESIGN)_max.spef \
    $($(1)_VIEWS)/$(DESIGN)_min.spef FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/$(DESIGN)_$$*.lib $($(1)_VIEW_WORK)/layout.key \
	    $($(1)_VIEW_WORK)/spef_$$(call view_rc,$$*).key $($(1)_VIEW_WORK)/sdc_func.key flow/views.tcl \
	    $$(KIT_LIBS)/sky130_fd_sc_hd__$$*.lib $$(SRAM_LIBS) =$$(PNR_EXE)

$($(1)_VIEWS)/$(DESIGN)_%.lib: $($(1)_VIEW_WORK)/lib_%.key
	grep -v '^set_driving_cell' $($(1)_VIEWS)/$(DESIGN)_func.sdc > $($(1)_VIEW_WORK)/model_$$*.sdc
	VIEW_LIBS="$$(KIT_LIBS)/sky130_fd_sc_hd__$$*.lib $$(SRAM_LIBS)" VIEW_DB=$($(1)_VIEW_DB) \
	VIEW_SPEF=$($(1)_VIEWS)/$(DESIGN)_$$(call view_rc,$$*).spef VIEW_SDC=$($(1)_VIEW_WORK)/model_$$*.sdc \
	VIEW_NAME=$(DESIGN)_$$* VIEW_LIB=$$@ \
	    $$(PNR_RUN) flow/views.tcl > $($(1)_VIEW_WORK)/lib_$$*.log 2>&1 \
	    || { tail -20 $($(1)_VIEW_WORK)/lib_$$*.log; exit 1; }

# ABSTRACT
# Every layer is obstructed over the whole block but the keep-out, where the SoC places the
# circuit that it is kept for.
$($(1)_VIEW_WORK)/lef.key: $($(1)_VIEW_WORK)/layout.key FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/$(DESIGN).lef $($(1)_VIEW_WORK)/layout.key flow/view_lef.tcl \
	    flow/lef_keepout.py =$$(PNR_EXE)

$($(1)_VIEWS)/$(DESIGN).lef: $($(1)_VIEW_WORK)/lef.key
	mkdir -p $($(1)_VIEWS)
	VIEW_DB=$($(1)_VIEW_DB) VIEW_LEF=$($(1)_VIEW_WORK)/whole.lef \
	    $$(PNR_RUN) flow/view_lef.tcl > $($(1)_VIEW_WORK)/lef.log 2>&1 \
	    || { tail -20 $($(1)_VIEW_WORK)/lef.log; exit 1; }
	$$(PYTHON) flow/lef_keepout.py --lef $($(1)_VIEW_WORK)/whole.lef --def $($(1)_VIEW_DEF) --out $$@

# NETLIST, GDS AND MANIFEST
$($(1)_VIEW_WORK)/netlist.key: $($(1)_VIEW_WORK)/layout.key FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/$(DESIGN).v $($(1)_VIEW_WORK)/layout.key flow/view_netlist.tcl =$$(PNR_EXE)

$($(1)_VIEWS)/$(DESIGN).v: $($(1)_VIEW_WORK)/netlist.key
	mkdir -p $($(1)_VIEWS)
	VIEW_DB=$($(1)_VIEW_DB) VIEW_NETLIST=$$@ \
	    $$(PNR_RUN) flow/view_netlist.tcl > $($(1)_VIEW_WORK)/netlist.log 2>&1 \
	    || { tail -20 $($(1)_VIEW_WORK)/netlist.log; exit 1; }

$($(1)_VIEW_WORK)/gds.key: $($(1)_VIEW_GDS) FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/$(DESIGN).gds $($(1)_VIEW_GDS_KEY)

$($(1)_VIEWS)/$(DESIGN).gds: $($(1)_VIEW_WORK)/gds.key
	mkdir -p $($(1)_VIEWS)
	cp $($(1)_VIEW_GDS) $$@

$($(1)_VIEW_WORK)/manifest.key: FORCE
	+@$$(STAMP) $$@ --result $($(1)_VIEWS)/manifest.txt flow/views_manifest.txt '=$($(1)_VIEW_TITLE)'

$($(1)_VIEWS)/manifest.txt: $($(1)_VIEW_WORK)/manifest.key
	mkdir -p $($(1)_VIEWS)
	sed 's/@LAYOUT@/$($(1)_VIEW_TITLE)/' flow/views_manifest.txt > $$@
endef

$(eval $(call view_set,BASE))
$(eval $(call view_set,ECO))

views: $(call view_files,$(BASE_VIEWS))

eco-views: $(call view_files,$(ECO_VIEWS))

# STAND-ALONE TIMING
# Fresh timer sessions read the views with the kit's Liberty alone. Each worst slack is held to
# the sign-off command's figure for the same layout, mode and corner, within a share of the period.
# $(call test_views,VIEWS,SIGN-OFF NAME,WORK,OPTIONS)
test_views = $(PYTHON) scripts/test_views.py --views $(1) --design $(DESIGN) --report build/signoff/$(2)/report.json \
    --work $(3) --cell-lib '$(KIT_LIBS)/sky130_fd_sc_hd__%.lib' --sram-libs $(SRAM_LIBS) --corners $(VIEW_RC_PAIRS) \
    --share 0.02 --jobs 4 $(4)

test-views: $(call view_files,$(BASE_VIEWS))
	$(call test_views,$(BASE_VIEWS),$(DESIGN),$(BASE_VIEW_WORK)/test)

test-eco-views: $(call view_files,$(ECO_VIEWS))
	$(call test_views,$(ECO_VIEWS),$(DESIGN)_eco,$(ECO_VIEW_WORK)/test)

# A functional SDC that still sources a procedure file, which the views folder lacks, must fail the test.
BROKEN_VIEWS := $(BASE_VIEW_WORK)/broken
test-views-sdc: $(call view_files,$(BASE_VIEWS))
	rm -rf $(BROKEN_VIEWS) && mkdir -p $(BROKEN_VIEWS)
	cp -s $(addprefix $(CURDIR)/,$(call view_files,$(BASE_VIEWS))) $(BROKEN_VIEWS)/
	rm $(BROKEN_VIEWS)/$(DESIGN)_func.sdc
	{ echo "source clock_arrival.tcl"; cat $(BASE_VIEWS)/$(DESIGN)_func.sdc; } > $(BROKEN_VIEWS)/$(DESIGN)_func.sdc
	! $(call test_views,$(BROKEN_VIEWS),$(DESIGN),$(BASE_VIEW_WORK)/test_sdc,--modes func) > $(BASE_VIEW_WORK)/test_sdc.txt 2>&1
	grep -q "sources clock_arrival.tcl, which is not in the views folder" $(BASE_VIEW_WORK)/test_sdc.txt
	@echo "test-views-sdc: a functional SDC that sources a file outside the views fails the test"
