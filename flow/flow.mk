.PHONY: floorplan place cts global-route route eco final views floorplan-check route-check picture session

FLOW_SCRIPTS := flow/setup.tcl flow/$(LEVEL).tcl
FLOORPLAN_DIR := $(LEVEL_DIR)/floorplan
PLACE_DIR := $(LEVEL_DIR)/place
CTS_DIR := $(LEVEL_DIR)/cts
GROUTE_DIR := $(LEVEL_DIR)/groute
ROUTE_DIR := $(LEVEL_DIR)/route
ECO_DIR := $(LEVEL_DIR)/eco
FINAL_DIR := $(LEVEL_DIR)/final
VIEWS_DIR := $(LEVEL_DIR)/views
FLOORPLAN_DB := $(FLOORPLAN_DIR)/$(LEVEL).odb
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/$(LEVEL).def
PLACED_DB := $(PLACE_DIR)/$(LEVEL).odb
CTS_DB := $(CTS_DIR)/$(LEVEL).odb
GROUTE_DB := $(GROUTE_DIR)/$(LEVEL).odb
ROUTED_DB := $(ROUTE_DIR)/$(LEVEL).odb
ECO_DB := $(ECO_DIR)/$(LEVEL).odb
FINAL_DB := $(FINAL_DIR)/$(LEVEL).odb
PYTHON_EXE ?= python3

# The layout reads the row decoder's views from its hand-off folder, which the row decoder's own make fills.
ifneq ($(IS_TOP),)
LAYOUT_BLOCK_LEFS := $(ROW_DECODER_LEF)
LAYOUT_BLOCK_LIBS_SLOW := $(ROW_DECODER_LIB_SLOW)
LAYOUT_BLOCK_LIBS_FAST := $(ROW_DECODER_LIB_FAST)
LAYOUT_BLOCK_VIEWS := $(ROW_DECODER_LEF) $(ROW_DECODER_LIB_SLOW) $(ROW_DECODER_LIB_FAST)
LAYOUT_BLOCK_GDS := $(ROW_DECODER_GDS)

# The typical view is not read by the layout, but the top's sign-off needs it in the hand-off folder.
$(FLOORPLAN_DB): | $(ROW_DECODER_LIB_TYPICAL)

$(LAYOUT_BLOCK_VIEWS) $(ROW_DECODER_LIB_TYPICAL) $(ROW_DECODER_GDS): FORCE
	$(MAKE) --no-print-directory LEVEL=row_decoder $@
endif

LAYOUT_LIBS_SLOW := $(call kit_libs,SS) $(MACRO_LIBS) $(LAYOUT_BLOCK_LIBS_SLOW)
LAYOUT_LIBS_FAST := $(call kit_libs,FF) $(MACRO_LIBS) $(LAYOUT_BLOCK_LIBS_FAST)
LAYOUT_LIBS_TYPICAL := $(call kit_libs,TT) $(MACRO_LIBS)

layout_env = LEVEL=$(LEVEL) SDC=$(SDC_FUNC) SHIFT_SDC=$(SDC_SHIFT) TECH_LEF=$(TECH_LEF) \
    CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS) $(LAYOUT_BLOCK_LEFS)" \
    LIBS_SLOW="$(LAYOUT_LIBS_SLOW)" LIBS_FAST="$(LAYOUT_LIBS_FAST)" LIBS_TYPICAL="$(LAYOUT_LIBS_TYPICAL)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS)" FAST_VT_CELLS="$(FAST_VT_CELLS)" RTL_DEFINES="$(RTL_DEFINES)"

# run_stage,SCRIPT,FOLDER,EXTRA: one batch session of the router, with its log kept beside the results.
define run_stage
	@mkdir -p $(2)
	@echo "$(LEVEL): $(1) into $(2)"
	@env $(layout_env) LAYOUT_DIR=$(2) $(3) $(PIN) $(PNR_BATCH) $(1) > $(2)/log.txt 2>&1 || { tail -30 $(2)/log.txt; exit 1; }
endef

# FLOORPLAN
# Floorplan, macros, taps, power grid, pins and the swap to scan flops.
$(FLOORPLAN_DIR)/inputs.sha: HASHED = $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl \
    flow/pins.tcl flow/pdn.tcl flow/scan.tcl flow/package.tcl flow/bus_registers.tcl $(LAYOUT_BLOCK_VIEWS)
$(FLOORPLAN_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(DONT_USE_CELLS) $(ASAP7_VTS)
$(FLOORPLAN_DIR)/inputs.sha: $(SYNTH_NETLIST) $(LAYOUT_BLOCK_VIEWS)

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha
	$(call run_stage,flow/floorplan.tcl,$(FLOORPLAN_DIR),NETLIST=$(SYNTH_NETLIST))
	@grep -h '^Floorplan:' $(FLOORPLAN_DIR)/log.txt

floorplan: $(FLOORPLAN_DB)

# PLACEMENT
# Global placement, scan stitching by location, timing-driven placement, repair and legalization.
# The package's scan allocation decides how many of the top's flops follow the tile chains.
$(PLACE_DIR)/inputs.sha: HASHED = $(FLOORPLAN_DB) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl \
    flow/package.tcl rtl/juneberry_pkg.sv
$(PLACE_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(DONT_USE_CELLS) $(RTL_DEFINES)
$(PLACE_DIR)/inputs.sha: $(FLOORPLAN_DB)

$(PLACED_DB): $(PLACE_DIR)/inputs.sha
	$(call run_stage,flow/place.tcl,$(PLACE_DIR),DESIGN_DB=$(FLOORPLAN_DB))
	@grep -hE '^(Scan:|worst slack|tns)' $(PLACE_DIR)/log.txt

$(PLACED_DEF) $(PLACED_NETLIST): $(PLACED_DB)

place: $(PLACED_DB)

# CLOCK TREE
# Clock trees, the SRAM clock pins hung on them, then setup and hold repair against the port budgets of the built tree.
$(CTS_DIR)/inputs.sha: HASHED = $(PLACED_DB) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/cts.tcl
$(CTS_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(DONT_USE_CELLS)
$(CTS_DIR)/inputs.sha: $(PLACED_DB)

$(CTS_DB): $(CTS_DIR)/inputs.sha
	$(call run_stage,flow/cts.tcl,$(CTS_DIR),DESIGN_DB=$(PLACED_DB))
	@grep -hE '^(Clock tree:|worst slack|tns)' $(CTS_DIR)/log.txt

cts: $(CTS_DB)

# GLOBAL ROUTE
# Global routing with its congestion report, repair on the routed estimate, and antenna repair.
$(GROUTE_DIR)/inputs.sha: HASHED = $(CTS_DB) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/global_route.tcl
$(GROUTE_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(DONT_USE_CELLS)
$(GROUTE_DIR)/inputs.sha: $(CTS_DB)

$(GROUTE_DB): $(GROUTE_DIR)/inputs.sha
	$(call run_stage,flow/global_route.tcl,$(GROUTE_DIR),DESIGN_DB=$(CTS_DB))
	@grep -hE '^(Global route:|worst slack|tns)' $(GROUTE_DIR)/log.txt

global-route: $(GROUTE_DB)

# DETAILED ROUTE
$(ROUTE_DIR)/inputs.sha: HASHED = $(GROUTE_DB) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/route.tcl
$(ROUTE_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(DONT_USE_CELLS)
$(ROUTE_DIR)/inputs.sha: $(GROUTE_DB)

$(ROUTED_DB): $(ROUTE_DIR)/inputs.sha
	$(call run_stage,flow/route.tcl,$(ROUTE_DIR),DESIGN_DB=$(GROUTE_DB))
	@grep -hE '^(Route:|worst slack|tns)' $(ROUTE_DIR)/log.txt

route: $(ROUTED_DB)

# ECO
# Setup and hold repaired on the extracted routed database, and the touched nets routed again.
$(ECO_DIR)/inputs.sha: HASHED = $(ROUTED_DB) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS) flow/eco.tcl
$(ECO_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(DONT_USE_CELLS)
$(ECO_DIR)/inputs.sha: $(ROUTED_DB)

$(ECO_DB): $(ECO_DIR)/inputs.sha
	$(call run_stage,flow/eco.tcl,$(ECO_DIR),DESIGN_DB=$(ROUTED_DB))
	@grep -hE '^(ECO:|Route:|worst slack|tns)' $(ECO_DIR)/log.txt

eco: $(ECO_DB)

# FINAL DATABASE
# Fill, extraction at both corners, the final netlist and DEF, and the GDS merged from the cells' layouts. The
# fakeram cells have no layout in the kit and stay empty in the GDS.
$(FINAL_DIR)/inputs.sha: HASHED = $(ECO_DB) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/final.tcl flow/gds.py
$(FINAL_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(CELL_GDS) $(MACRO_GDS) $(LAYOUT_BLOCK_GDS)
$(FINAL_DIR)/inputs.sha: $(ECO_DB)

$(FINAL_DB): $(FINAL_DIR)/inputs.sha
	$(call run_stage,flow/final.tcl,$(FINAL_DIR),DESIGN_DB=$(ECO_DB))
	@grep -hE '^(worst slack|tns)' $(FINAL_DIR)/log.txt

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DB)

$(FINAL_GDS): $(FINAL_DB) $(LAYOUT_BLOCK_GDS)
	$(PYTHON_EXE) flow/gds.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	    --lefs $(CELL_LEFS) $(MACRO_LEFS) $(LAYOUT_BLOCK_LEFS) \
	    --gds $(CELL_GDS) $(wildcard $(MACRO_GDS)) $(LAYOUT_BLOCK_GDS) \
	    --allow-empty 'fake.*' --out $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -20 $(FINAL_DIR)/gds.log; exit 1; }

final: $(FINAL_DB) $(FINAL_GDS)

# VIEWS
# The abstract and one timing view a corner, from constraints without the driving cells, which would otherwise
# count into every arc of the view.
VIEW_SOURCE_DB ?= $(FINAL_DB)
VIEW_SDC := $(VIEWS_DIR)/$(LEVEL)_views.sdc
VIEW_SPEF := $(if $(filter $(FINAL_DB),$(VIEW_SOURCE_DB)),VIEW_SPEF=$(FINAL_SPEF))

$(VIEWS_DIR)/inputs.sha: HASHED = $(VIEW_SOURCE_DB) $(if $(VIEW_SPEF),$(FINAL_SPEF)) $(SDC_FUNC) $(FLOW_SCRIPTS) flow/views.tcl
$(VIEWS_DIR)/inputs.sha: SETTINGS = $(LEVEL)
$(VIEWS_DIR)/inputs.sha: $(VIEW_SOURCE_DB)

$(VIEW_SDC): $(VIEWS_DIR)/inputs.sha
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(ABSTRACT_LEF) $(TIMING_LIB_SLOW): $(VIEW_SDC)
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/slow,DESIGN_DB=$(VIEW_SOURCE_DB) $(VIEW_SPEF) CORNERS=slow SDC=$(VIEW_SDC) VIEW_LIB=$(TIMING_LIB_SLOW) VIEW_LEF=$(ABSTRACT_LEF))

$(TIMING_LIB_FAST): $(VIEW_SDC)
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/fast,DESIGN_DB=$(VIEW_SOURCE_DB) $(VIEW_SPEF) CORNERS=fast SDC=$(VIEW_SDC) VIEW_LIB=$@)

$(TIMING_LIB_TYPICAL): $(VIEW_SDC)
	$(call run_stage,flow/views.tcl,$(VIEWS_DIR)/typical,DESIGN_DB=$(VIEW_SOURCE_DB) $(VIEW_SPEF) CORNERS=typical SDC=$(VIEW_SDC) VIEW_LIB=$@)

views: $(ABSTRACT_LEF) $(TIMING_LIB_SLOW) $(TIMING_LIB_FAST) $(TIMING_LIB_TYPICAL)

# FLOORPLAN CHECK
# The floorplan's database is held to the utilization target, the placed one to everything else as well.
floorplan-check: $(PLACED_DB)
	@for stage in floorplan place; do \
	    env $(layout_env) CHECK_DEF=$(LEVEL_DIR)/$$stage/$(LEVEL).def CHECK_STAGE=$$stage \
	        $(PNR_BATCH) flow/check_floorplan.tcl > $(LEVEL_DIR)/$$stage/check.txt 2>&1; \
	    status=$$?; \
	    grep -hE '^(Utilization|Pins|Rails|Bus registers|Scan|FLOORPLAN|Error)' $(LEVEL_DIR)/$$stage/check.txt; \
	    test $$status -eq 0 || exit 1; \
	done

# ROUTE CHECK
# The final database against the hand-off rules: constraints that match, no unconstrained endpoint, legal macros,
# connected supplies, routed nets, no router violation and no negative slack that signoff/pending does not list.
route-check: $(FINAL_DB)
	$(call run_stage,flow/check_route.tcl,$(FINAL_DIR)/check,DESIGN_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) \
	    DRC_REPORT=$(ECO_DIR)/reports/drc.rpt)
	@grep -hE '^(Constraints|Macros|Supplies|Routing|Slack|ROUTE CHECK)' $(FINAL_DIR)/check/log.txt

# PICTURE
# OpenROAD draws the final DEF, since the router's database is not readable there. The top's picture is the
# one in the documents.
PICTURE_FILE := $(if $(filter juneberry_ecc,$(LEVEL)),doc/layout.png,$(if $(filter juneberry_ecc_x4,$(LEVEL)),doc/layout_x4.png,$(FINAL_DIR)/$(LEVEL).png))

picture: $(FINAL_DB)
	env $(layout_env) PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(PICTURE_FILE) QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init flow/picture.tcl

# SESSION
# A router session with the level's settings on one of its databases: make session SCRIPT=FILE DESIGN_DB=FILE
session:
	@env $(layout_env) LAYOUT_DIR=$(LEVEL_DIR)/session DESIGN_DB=$(DESIGN_DB) $(PIN) $(PNR_BATCH) $(SCRIPT)
