# Every target works on one level at a time, LEVEL=juneberry_ecc (the default), LEVEL=row_decoder, or the
# four-decoder derivative LEVEL=juneberry_ecc_x4.
# A target with a level's name behind it (make place-row_decoder) runs the same target for that level.
#
# Variables that the layout stages in flow/flow.mk read:
#   LEVEL, LEVEL_DIR        the level and its build folder, build/$(LEVEL)
#   SYNTH_NETLIST           the synthesized netlist, build/$(LEVEL)/synth/$(LEVEL).v
#   SDC_FUNC, SDC_SHIFT, SDC_MBIST
#                           the constraints of each mode, in ps and fF
#   TECH_LEF, CELL_LEFS, MACRO_LEFS, MACRO_GDS
#   LIBS_SLOW, LIBS_FAST, LIBS_TYPICAL
#                           the kit's cells and the level's macros at each corner, kit cells first
#   DONT_USE_CELLS          cells that neither synthesis nor repair may use
#   ROW_DECODER_LEF, ROW_DECODER_GDS, ROW_DECODER_LIB_SLOW, ROW_DECODER_LIB_FAST, ROW_DECODER_LIB_TYPICAL
#                           the hardened row decoder's views, as the top reads them
#   THREADS, PIN            the thread count of one run, and the taskset prefix that pins it (make CPUS=8-11)
#   PNR, PNR_BATCH          the router's command, from tools/tools.mk, and OPENROAD for pictures
#
# Files that flow/flow.mk writes for each level, with these names or its own in place of the defaults below:
#   PLACED_DEF, PLACED_NETLIST        after placement with scan stitched
#   FINAL_DEF, FINAL_GDS, FINAL_NETLIST, FINAL_SPEF
#   ABSTRACT_LEF, TIMING_LIB_SLOW, TIMING_LIB_FAST, TIMING_LIB_TYPICAL
# and the targets floorplan, place, route, final, views and floorplan-check.
#
# A stage restarts when the content of its inputs changes, whatever their dates. Its recipe depends on a .sha file
# that lists the hashes of the files in HASHED and the words in SETTINGS, and that file is rewritten only when they differ.

LEVELS := row_decoder juneberry_ecc juneberry_ecc_x4
TOP_LEVELS := juneberry_ecc juneberry_ecc_x4
LEVEL ?= juneberry_ecc
IS_TOP := $(filter $(LEVEL),$(TOP_LEVELS))
BUILD := build
LEVEL_DIR := $(BUILD)/$(LEVEL)

# The router repeats its results exactly only at one thread count. The layouts of record are built with THREADS=6,
# as CI builds them.
THREADS ?= 4
CPUS ?=
PIN := $(if $(CPUS),taskset -c $(CPUS))

include tools/tools.mk
OPENROAD ?= openroad

.DEFAULT_GOAL := synth
.PHONY: FORCE synth equiv early bench model-tests unit-tests ci-group cases handoff handoff-views signoff signoff-level own-checks release ci clean-level

# DESIGN
ifeq ($(LEVEL),juneberry_ecc)
DESIGN_JSON := design.json
else
DESIGN_JSON := designs/$(LEVEL).json
endif
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# The derivative is the same RTL with the design file's defines, which set its top's name and sizes.
RTL_DEFINES := $(shell python3 -c 'import json, sys; defines = json.load(open(sys.argv[1])).get("defines") or {}; \
    print(" ".join(f"{name}={value}" for name, value in defines.items()))' $(DESIGN_JSON))
# Both tops have the same ports, clocks and budgets, so the derivative is timed by the constraints of juneberry_ecc.
CONSTRAINTS_LEVEL := $(if $(IS_TOP),juneberry_ecc,$(LEVEL))
SDC_FUNC := constraints/$(CONSTRAINTS_LEVEL)_func.sdc
SDC_SHIFT := constraints/$(CONSTRAINTS_LEVEL)_shift.sdc
SDC_MBIST := constraints/$(CONSTRAINTS_LEVEL)_mbist.sdc

# KIT
# LVT is the base threshold. SLVT cells are read at every stage but barred until the ECO on the routed database, which
# may swap them onto the paths that still miss, so their share stays far below the specification's 32%.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS ?= LVT SLVT
FAST_VT_CELLS := *_ASAP7_75t_SL
vt_tag = $(patsubst %VT,%,$(1))
kit_libs = $(foreach vt,$(ASAP7_VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# Flops without a scan twin are barred, because the layout swaps every flop for its SDF twin. The TAP's flops keep
# DFFASRHQNx1 at the top: they are not scanned, and trst_n must clear them while tck is stopped.
DONT_USE_CELLS := DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7* $(FAST_VT_CELLS)
ifeq ($(IS_TOP),)
DONT_USE_CELLS += DFFASRHQNx1_*
endif

# MACROS
MACROS_row_decoder := fakeram7_64x256 fakeregfile_64x64
MACROS_juneberry_ecc := fakeram_256x64
MACROS_juneberry_ecc_x4 := fakeram_256x64
MACROS := $(MACROS_$(LEVEL))
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_GDS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# HARDENED ROW DECODER
ROW_DECODER_HANDOFF := $(BUILD)/row_decoder/handoff
ROW_DECODER_LEF := $(ROW_DECODER_HANDOFF)/row_decoder.lef
ROW_DECODER_GDS := $(ROW_DECODER_HANDOFF)/row_decoder.gds
ROW_DECODER_LIB_SLOW := $(ROW_DECODER_HANDOFF)/row_decoder_slow.lib
ROW_DECODER_LIB_FAST := $(ROW_DECODER_HANDOFF)/row_decoder_fast.lib
ROW_DECODER_LIB_TYPICAL := $(ROW_DECODER_HANDOFF)/row_decoder_typical.lib

# Until the row decoder has been laid out, the top is synthesized with the decoder as a black box without timing.
ifneq ($(IS_TOP),)
BLACKBOXES := row_decoder
BLOCK_LIBS_SLOW := $(wildcard $(ROW_DECODER_LIB_SLOW))
BLOCK_LIBS_FAST := $(wildcard $(ROW_DECODER_LIB_FAST))
BLOCK_LIBS_TYPICAL := $(wildcard $(ROW_DECODER_LIB_TYPICAL))
BLOCK_LEFS := $(wildcard $(ROW_DECODER_LEF))
else
BLACKBOXES :=
endif

LIBS_SLOW := $(call kit_libs,SS) $(MACRO_LIBS) $(BLOCK_LIBS_SLOW)
LIBS_FAST := $(call kit_libs,FF) $(MACRO_LIBS) $(BLOCK_LIBS_FAST)
LIBS_TYPICAL := $(call kit_libs,TT) $(MACRO_LIBS) $(BLOCK_LIBS_TYPICAL)

# CONTENT STAMPS
%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(HASHED) /dev/null && echo "$(SETTINGS)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# SYNTHESIS
SYNTH_DIR := $(LEVEL_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v

$(SYNTH_DIR)/inputs.sha: HASHED = $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(BLOCK_LIBS_SLOW) $(BLOCK_LEFS)
$(SYNTH_DIR)/inputs.sha: SETTINGS = $(LEVEL) $(SYNTH_EFFORT) $(ASAP7_VTS) $(DONT_USE_CELLS) $(BLACKBOXES) $(RTL_FILES) \
    $(RTL_DEFINES)

$(SYNTH_NETLIST): export SYNTH_TOP = $(LEVEL)
$(SYNTH_NETLIST): export SYNTH_OUT = $(SYNTH_DIR)
$(SYNTH_NETLIST): export SYNTH_RTL = $(RTL_FILES)
$(SYNTH_NETLIST): export SYNTH_DEFINES = $(RTL_DEFINES)
$(SYNTH_NETLIST): export SYNTH_SDC = $(SDC_FUNC)
$(SYNTH_NETLIST): export SYNTH_LIBS = $(LIBS_SLOW)
$(SYNTH_NETLIST): export SYNTH_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS)
$(SYNTH_NETLIST): export SYNTH_DONT_USE = $(DONT_USE_CELLS)
$(SYNTH_NETLIST): export SYNTH_BLACKBOXES = $(BLACKBOXES)
$(SYNTH_NETLIST): export SYNTH_THREADS = $(THREADS)
$(SYNTH_NETLIST): export SYNTH_EFFORT := $(SYNTH_EFFORT)
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(PIN) $(SYNTH) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
PLACED_DEF ?= $(LEVEL_DIR)/place/$(LEVEL).def
PLACED_NETLIST ?= $(LEVEL_DIR)/place/$(LEVEL).v
FINAL_DEF ?= $(LEVEL_DIR)/final/$(LEVEL).def
FINAL_GDS ?= $(LEVEL_DIR)/final/$(LEVEL).gds
FINAL_NETLIST ?= $(LEVEL_DIR)/final/$(LEVEL).v
FINAL_SPEF ?= $(LEVEL_DIR)/final/$(LEVEL).spef
ABSTRACT_LEF ?= $(LEVEL_DIR)/views/$(LEVEL).lef
TIMING_LIB_SLOW ?= $(LEVEL_DIR)/views/$(LEVEL)_slow.lib
TIMING_LIB_FAST ?= $(LEVEL_DIR)/views/$(LEVEL)_fast.lib
TIMING_LIB_TYPICAL ?= $(LEVEL_DIR)/views/$(LEVEL)_typical.lib

-include flow/flow.mk

# EQUIVALENCE
# The last netlist that the flow wrote is proved against the RTL through the synthesized one, with scan held off.
LAST_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST) $(PLACED_NETLIST)) $(SYNTH_NETLIST))
EQUIV_DIR := $(LEVEL_DIR)/equiv

equiv: export EQUIV_TOP = $(LEVEL)
equiv: export EQUIV_NETLIST = $(LAST_NETLIST)
equiv: export EQUIV_SYNTH = $(SYNTH_NETLIST)
equiv: export EQUIV_STAGES = $(SYNTH_DIR)/stages
equiv: export EQUIV_OUT = $(EQUIV_DIR)
equiv: export EQUIV_RTL = $(RTL_FILES)
equiv: export EQUIV_DEFINES = $(RTL_DEFINES)
equiv: export EQUIV_LIBS = $(call kit_libs,SS) $(MACRO_LIBS)
equiv: export EQUIV_BLACKBOXES = $(BLACKBOXES)
equiv: export EQUIV_CLOCKS = $(if $(IS_TOP),clk tck,clk)
equiv: export EQUIV_THREADS = $(THREADS)
equiv: $(LAST_NETLIST)
	$(PIN) $(EQUIV)

# EARLY CONSTRAINT CHECK
# Judged on the placed DEF once the layout has one, else on the synthesized netlist.
EARLY_INPUT ?= $(firstword $(wildcard $(PLACED_DEF)) $(SYNTH_NETLIST))

early: $(EARLY_INPUT)
	$(PIN) signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $(EARLY_INPUT) --out $(LEVEL_DIR)/early

# BENCH
bench:
	$(PIN) signoff run signoff/$(LEVEL).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(LEVEL_DIR)/bench

# MODEL AND UNIT TESTS
UNIT_DIR := $(BUILD)/unit
UNIT_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(THREADS)

model-tests:
	$(PIN) python3 -m pytest -q -p no:cacheprovider model

unit-tests:
	@mkdir -p $(UNIT_DIR)
	$(PIN) $(UNIT_VERILATOR) --top-module tb_tap_mbist -f tests/unit/tb_tap_mbist.f --Mdir $(UNIT_DIR)/tap -o tb
	$(PIN) $(UNIT_DIR)/tap/tb +verilator+rand+reset+2 +period_ns=0.952 | tee $(UNIT_DIR)/tap.log
	grep -q '^BENCH PASS' $(UNIT_DIR)/tap.log
	$(PIN) $(UNIT_VERILATOR) --top-module tb_rs_decoder rtl/rs_decoder.sv rtl/clock_gate.sv tests/unit/icg_cell.sv \
	    tests/unit/tb_rs_decoder.sv --Mdir $(UNIT_DIR)/rs -o tb
	$(PIN) $(UNIT_DIR)/rs/tb +period_ns=0.952 | tee $(UNIT_DIR)/rs.log
	grep -q '^BENCH PASS' $(UNIT_DIR)/rs.log

cases:
	python3 model/gen_cases.py

# HAND-OFF VIEWS
HANDOFF := $(LEVEL_DIR)/handoff
HANDOFF_FILES := $(HANDOFF)/$(LEVEL).gds $(HANDOFF)/$(LEVEL).def $(HANDOFF)/$(LEVEL).lef $(HANDOFF)/$(LEVEL).v \
    $(HANDOFF)/$(LEVEL)_slow.spef $(HANDOFF)/$(LEVEL)_fast.spef $(HANDOFF)/$(LEVEL)_typical.spef \
    $(HANDOFF)/$(LEVEL)_slow.lib $(HANDOFF)/$(LEVEL)_fast.lib $(HANDOFF)/$(LEVEL)_typical.lib \
    $(HANDOFF)/$(LEVEL)_func.sdc $(HANDOFF)/$(LEVEL)_shift.sdc $(HANDOFF)/$(LEVEL)_mbist.sdc $(HANDOFF)/$(LEVEL).odb

# A view is copied only when its content differs, so that the stages behind it keep their inputs' dates.
copy_view = mkdir -p $(@D) && { cmp -s $< $@ || cp -f $< $@; }

$(HANDOFF)/$(LEVEL).gds: $(FINAL_GDS) ; $(copy_view)
$(HANDOFF)/$(LEVEL).def: $(FINAL_DEF) ; $(copy_view)
$(HANDOFF)/$(LEVEL).lef: $(ABSTRACT_LEF) ; $(copy_view)
$(HANDOFF)/$(LEVEL).v: $(FINAL_NETLIST) ; $(copy_view)
# The kit has one set of extraction rules, so the slow (maximum RC), fast (minimum RC) and typical parasitics are
# the same extraction, given under each corner's name as sign-off reads them.
$(HANDOFF)/$(LEVEL)_%.spef: $(FINAL_SPEF) ; $(copy_view)
# The router's final database is the tapeout database.
$(HANDOFF)/$(LEVEL).odb: $(FINAL_DB) ; $(copy_view)
$(HANDOFF)/$(LEVEL)_slow.lib: $(TIMING_LIB_SLOW) ; $(copy_view)
$(HANDOFF)/$(LEVEL)_fast.lib: $(TIMING_LIB_FAST) ; $(copy_view)
$(HANDOFF)/$(LEVEL)_typical.lib: $(TIMING_LIB_TYPICAL) ; $(copy_view)
$(HANDOFF)/$(LEVEL)_%.sdc: constraints/$(CONSTRAINTS_LEVEL)_%.sdc ; $(copy_view)

handoff: $(HANDOFF_FILES)

# The views that the top reads, ahead of the rest of the hand-off.
handoff-views: $(HANDOFF)/$(LEVEL).lef $(HANDOFF)/$(LEVEL)_slow.lib $(HANDOFF)/$(LEVEL)_fast.lib $(HANDOFF)/$(LEVEL)_typical.lib

# POWER SOURCES
# A top's sign-off configuration includes the bump feed points that its floorplan stage writes (flow/pdn.tcl). The
# committed copy is compared with the stage's list, so that the two never drift apart.
BUMPS := $(BUILD)/$(LEVEL)/floorplan/bumps.toml
POWER_SOURCES := signoff/$(LEVEL)_power.toml
power_sources_text = { echo "\# Generated by make power-sources from the bump list of the top's floorplan stage. Do not edit."; \
    echo "[power]"; grep '^sources\.' $(BUMPS); }

power-sources: $(BUILD)/$(LEVEL)/floorplan/$(LEVEL).odb
	$(power_sources_text) > $(POWER_SOURCES)

power-sources-check: $(BUILD)/$(LEVEL)/floorplan/$(LEVEL).odb
	@$(power_sources_text) | cmp -s - $(POWER_SOURCES) || { echo "POWER SOURCES FAIL: $(POWER_SOURCES) differs from $(BUMPS); run make power-sources"; exit 1; }
	@echo "POWER SOURCES PASS: $$(grep -o '"M9"' $(POWER_SOURCES) | wc -l) feed points"

# SIGN-OFF
# Every level in order, the row decoder first because the top reads its views and its verdict, then the project's own
# checks of what sign-off does not measure.
-include checks/checks.mk

OWN_CHECKS ?= floorplan-check-row_decoder floorplan-check-juneberry_ecc short-edges-row_decoder \
    short-edges-juneberry_ecc reset-x reset-x-netlist sram-idle sram-idle-netlist clock-gating vt-mix scan-shift \
    flat-timing power ir-map mbist-netlist
# The derivative's, which the checks take with CHECK_LEVEL=juneberry_ecc_x4
OWN_CHECKS_X4 ?= floorplan-check-row_decoder floorplan-check-juneberry_ecc_x4 short-edges-row_decoder \
    short-edges-juneberry_ecc_x4 reset-x reset-x-netlist sram-idle sram-idle-netlist clock-gating vt-mix scan-shift \
    flat-timing power ir-map mbist-netlist mbist-fault

# SIGNOFF_FLAGS passes --record or --release to the sign-off command, and SIGNOFF_JOBS its parallel checks.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)

signoff-level: handoff
	$(PIN) signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

OWN_CHECK_LIST = $(if $(filter juneberry_ecc_x4,$(CHECK_LEVEL)),$(OWN_CHECKS_X4),$(OWN_CHECKS))
own-checks: $(OWN_CHECK_LIST)

# The IR map reads the instance powers of the power check's full-load run, so when both run in one make (make -j
# own-checks), the map waits for the power check. Alone, ir-map reads the last power check's results.
ifneq ($(filter own-checks,$(MAKECMDGOALS)),)
ifneq ($(filter power,$(OWN_CHECK_LIST)),)
ir-map: power
endif
endif

.PHONY: own-checks-x4
own-checks-x4:
	$(MAKE) CHECK_LEVEL=juneberry_ecc_x4 own-checks

signoff:
	$(MAKE) LEVEL=row_decoder signoff-level
	$(MAKE) LEVEL=juneberry_ecc signoff-level
	$(MAKE) LEVEL=juneberry_ecc_x4 signoff-level
	$(MAKE) -k own-checks
	$(MAKE) -k own-checks-x4

# RELEASE
# From an empty build folder, as in a fresh clone: every level to GDS and its hand-off views, the sign-off
# command's release run at each level, and the project's own checks of both tops (flow/release.sh). The layouts
# come first, the row decoder's and then both tops' side by side; then the three release runs one after the other,
# the row decoder's first, beside the own checks of both tops. Logs and the list of steps are in build/release.
RELEASE_JOBS ?= 9
RELEASE_TOP_JOBS ?= 8
RELEASE_X4_JOBS ?= 8
RELEASE_CHECK_JOBS ?= 2
RELEASE_CHECK_THREADS ?= 2
RELEASE_CPUS_SIGNOFF ?= 0-8
RELEASE_CPUS_CHECKS ?= 9-14
RELEASE_ROW_DECODER_VIEWS := $(ROW_DECODER_LEF) $(ROW_DECODER_GDS) $(ROW_DECODER_LIB_SLOW) $(ROW_DECODER_LIB_FAST) \
    $(ROW_DECODER_LIB_TYPICAL)

release:
	@test -z "$$(ls -A $(BUILD)/ 2>/dev/null)" || { echo "release: $(BUILD)/ is not empty"; exit 1; }
	MAKE="$(MAKE)" BUILD="$(BUILD)" THREADS="$(THREADS)" RELEASE_JOBS="$(RELEASE_JOBS)" \
	    RELEASE_TOP_JOBS="$(RELEASE_TOP_JOBS)" RELEASE_CHECK_JOBS="$(RELEASE_CHECK_JOBS)" \
	    RELEASE_X4_JOBS="$(RELEASE_X4_JOBS)" RELEASE_CHECK_THREADS="$(RELEASE_CHECK_THREADS)" \
	    RELEASE_CPUS_SIGNOFF="$(RELEASE_CPUS_SIGNOFF)" RELEASE_CPUS_CHECKS="$(RELEASE_CPUS_CHECKS)" \
	    ROW_DECODER_VIEWS="$(RELEASE_ROW_DECODER_VIEWS)" CHECK_CELLS="$(CHECK_CELLS)" \
	    OWN_CHECKS_TOP="$(filter-out floorplan-check-% short-edges-row_decoder,$(OWN_CHECKS))" \
	    OWN_CHECKS_X4="$(filter-out floorplan-check-% short-edges-row_decoder,$(OWN_CHECKS_X4))" sh flow/release.sh

# CONTINUOUS INTEGRATION
# Three groups run side by side on their own cores: the tests of the row decoder and 1.0's top, the derivative's
# bench, and the flow of every level in order. Each step runs even when an earlier one failed, and the closing line
# counts them. The flow goes through detailed routing and fill at every level, and the tops are laid out against the
# views of the routed row decoder.
CI_TESTS := model-tests unit-tests short-edges-cases bench-row_decoder bench-juneberry_ecc
CI_TESTS_X4 := bench-juneberry_ecc_x4
CI_FLOW := synth-row_decoder final-row_decoder route-check-row_decoder handoff-views-row_decoder \
    equiv-row_decoder early-row_decoder floorplan-check-row_decoder \
    synth-juneberry_ecc final-juneberry_ecc route-check-juneberry_ecc equiv-juneberry_ecc early-juneberry_ecc \
    floorplan-check-juneberry_ecc scan-chains power-sources-check \
    synth-juneberry_ecc_x4 final-juneberry_ecc_x4 route-check-juneberry_ecc_x4 equiv-juneberry_ecc_x4 \
    early-juneberry_ecc_x4 floorplan-check-juneberry_ecc_x4 scan-chains-juneberry_ecc_x4 \
    power-sources-check-juneberry_ecc_x4
CI_DIR := $(BUILD)/ci

ci-group:
	@mkdir -p $(CI_DIR); : > $(CI_DIR)/$(CI_GROUP).status; \
	for step in $(CI_STEPS); do \
	    echo "==== $$step"; \
	    if $(MAKE) --no-print-directory CPUS=$(CPUS) $$step; then echo "passed $$step" >> $(CI_DIR)/$(CI_GROUP).status; \
	    else echo "FAILED $$step" >> $(CI_DIR)/$(CI_GROUP).status; fi; \
	done

ci:
	@mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-group CI_GROUP=tests CI_STEPS="$(CI_TESTS)" CPUS=0-3 > $(CI_DIR)/tests.log 2>&1 & \
	$(MAKE) --no-print-directory ci-group CI_GROUP=tests_x4 CI_STEPS="$(CI_TESTS_X4)" CPUS=4-6 THREADS=3 \
	    > $(CI_DIR)/tests_x4.log 2>&1 & \
	$(MAKE) --no-print-directory ci-group CI_GROUP=flow CI_STEPS="$(CI_FLOW)" CPUS=7-14 THREADS=6 \
	    > $(CI_DIR)/flow.log 2>&1; \
	wait; \
	cat $(CI_DIR)/tests.log $(CI_DIR)/tests_x4.log $(CI_DIR)/flow.log; \
	echo "==== steps"; cat $(CI_DIR)/tests.status $(CI_DIR)/tests_x4.status $(CI_DIR)/flow.status; \
	passed=$$(cat $(CI_DIR)/*.status | grep -c '^passed'); \
	failed=$$(cat $(CI_DIR)/*.status | grep -c '^FAILED'); \
	echo "$$passed passed, $$failed failed"; \
	test "$$failed" -eq 0 && test "$$passed" -eq $(words $(CI_TESTS) $(CI_TESTS_X4) $(CI_FLOW))

# LEVEL SHORTHANDS
%-row_decoder: FORCE
	$(MAKE) --no-print-directory LEVEL=row_decoder $*

%-juneberry_ecc: FORCE
	$(MAKE) --no-print-directory LEVEL=juneberry_ecc $*

%-juneberry_ecc_x4: FORCE
	$(MAKE) --no-print-directory LEVEL=juneberry_ecc_x4 $*

clean-level:
	rm -rf $(LEVEL_DIR)
