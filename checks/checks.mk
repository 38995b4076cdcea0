.PHONY: reset-x reset-x-netlist sram-idle sram-idle-netlist clock-gating vt-mix scan-chains scan-shift

# TOP UNDER CHECK
# Every check reads one top and the row decoder beneath it. CHECK_LEVEL follows LEVEL when that is a top, and each
# top keeps its results in a folder of its own.
CHECK_LEVEL ?= $(if $(IS_TOP),$(LEVEL),juneberry_ecc)
CHECK_DESIGN := $(if $(filter juneberry_ecc,$(CHECK_LEVEL)),design.json,designs/$(CHECK_LEVEL).json)
CHECK_DIR := $(BUILD)/checks/$(CHECK_LEVEL)
CHECK_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(CHECK_DESIGN) 2>/dev/null)
CHECK_MACRO_MODELS := macros/fakeram_256x64.v macros/fakeram7_64x256.v macros/fakeregfile_64x64.v
level_value = $(shell python3 checks/level.py --design $(CHECK_DESIGN) --value $(1) 2>/dev/null)
CHECK_ROW_DECODERS := $(call level_value,JUNEBERRY_ROW_DECODERS)
CHECK_SCAN_CHAINS := $(call level_value,JUNEBERRY_SCAN_CHAINS)
CHECK_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

# The design file's defines go to every simulation as a source file ahead of the rest, so that the package, the
# top's name and the testbenches elaborate as the level's synthesis does.
CHECK_DEFINES := $(CHECK_DIR)/defines.sv

$(CHECK_DEFINES): $(CHECK_DESIGN) checks/level.py
	@mkdir -p $(@D)
	python3 checks/level.py --design $(CHECK_DESIGN) --defines-file $@

# require_level,NAME: stops a check whose top has no design file or no row decoder and chain counts.
require_level = @test -n "$(CHECK_RTL)" -a -n "$(CHECK_ROW_DECODERS)" -a -n "$(CHECK_SCAN_CHAINS)" || \
    { echo "$(1) FAIL: cannot run: $(CHECK_DESIGN) gives no files, row decoders or scan chains"; exit 1; }

# The last netlist of each level, and for the scan check the last one with the chains stitched.
last_of = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).$(2) $(BUILD)/$(1)/place/$(1).$(2)) $(3))
CHECK_TOP_NETLIST ?= $(call last_of,$(CHECK_LEVEL),v,$(BUILD)/$(CHECK_LEVEL)/synth/$(CHECK_LEVEL).v)
CHECK_DECODER_NETLIST ?= $(call last_of,row_decoder,v,$(BUILD)/row_decoder/synth/row_decoder.v)
SCAN_TOP_NETLIST ?= $(call last_of,$(CHECK_LEVEL),v,$(BUILD)/$(CHECK_LEVEL)/place/$(CHECK_LEVEL).v)
SCAN_DECODER_NETLIST ?= $(call last_of,row_decoder,v,$(BUILD)/row_decoder/place/row_decoder.v)
VT_TOP_INPUT ?= $(call last_of,$(CHECK_LEVEL),def,$(CHECK_TOP_NETLIST))
VT_DECODER_INPUT ?= $(call last_of,row_decoder,def,$(CHECK_DECODER_NETLIST))

# CELL MODELS
# The kit models only its RVT cells, so copies named for every threshold are made here. The flops get 20 ps from
# clock to output, because a zero-delay flop races the flops behind a clock gate or tree buffer.
CHECK_CELLS := $(BUILD)/checks/cells/asap7_cells.v
KIT_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(CHECK_CELLS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	{ cat $^; for vt in L SL; do sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done; } \
	    | sed 's/buf (QN, int_fwire_IQN);/buf #0.02 (QN, int_fwire_IQN);/' > $@.new
	mv -f $@.new $@

CHECK_RTL_SOURCES = $(CHECK_DEFINES) $(CHECK_RTL) $(CHECK_MACRO_MODELS) tests/unit/icg_cell.sv tests/unit/inv_cell.sv \
    tests/unit/ao22_cell.sv
CHECK_GATE_SOURCES = $(CHECK_DEFINES) rtl/juneberry_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
    $(CHECK_DECODER_NETLIST) $(CHECK_TOP_NETLIST)

# run_check,LOG,NAME,COMMAND: passes only when the command exits 0 and printed the check's PASS line.
# The simulator's own options come from tools/tools.mk: SIM_TOP names the root module, SIM_GATE_OPTIONS sets up a
# netlist run on the kit's cell models, and SIM_THREADS limits the threads.
define run_check
	@mkdir -p $(dir $(1))
	@test -n "$(SIM_TOP)" || { echo "$(2) FAIL: cannot run: tools/tools.mk sets no SIM_TOP"; exit 1; }
	@$(3) > $(1) 2>&1; status=$$?; \
	grep -hE '$(2)( PASS| FAIL|:)' $(1); \
	if [ $$status -ne 0 ] || ! grep -q '^$(2) PASS' $(1); then \
	    grep -q '$(2) FAIL' $(1) || { tail -20 $(1); echo "$(2) FAIL: cannot run (exit $$status), see $(1)"; }; \
	    exit 1; \
	fi
endef

require_files = @for file in $(1); do test -f $$file || { echo "$(2) FAIL: cannot run: $$file is missing"; exit 1; }; done

# FOUR-STATE RESET
# Each reset from an unknown start, first on the RTL and then on the last netlists of both levels.
RESET_X_RTL = $(PIN) $(SIM) $(SIM_THREADS) $(CHECK_RTL_SOURCES) checks/reset_x_tb.sv $(SIM_TOP) reset_x_tb
RESET_X_NETLIST = $(PIN) $(SIM) $(SIM_THREADS) $(SIM_GATE_OPTIONS) $(CHECK_GATE_SOURCES) checks/reset_x_tb.sv \
    $(SIM_TOP) reset_x_tb

reset-x: reset-x-rtl-rst_n reset-x-rtl-trst_n

reset-x-netlist: reset-x-netlist-rst_n reset-x-netlist-trst_n

reset-x-rtl-%: $(CHECK_DEFINES) FORCE
	$(call require_level,reset_x)
	$(call run_check,$(CHECK_DIR)/reset_x/rtl_$*.log,reset_x,$(RESET_X_RTL) +reset=$*)

reset-x-netlist-%: $(CHECK_DEFINES) $(CHECK_CELLS) FORCE
	$(call require_level,reset_x)
	$(call require_files,$(CHECK_TOP_NETLIST) $(CHECK_DECODER_NETLIST),reset_x)
	$(call run_check,$(CHECK_DIR)/reset_x/netlist_$*.log,reset_x,$(RESET_X_NETLIST) +reset=$*)

# SRAM IDLE
SRAM_IDLE_RTL = $(PIN) $(SIM) $(SIM_THREADS) $(CHECK_RTL_SOURCES) checks/sram_idle_tb.sv $(SIM_TOP) sram_idle_tb
SRAM_IDLE_NETLIST = $(PIN) $(SIM) $(SIM_THREADS) $(SIM_GATE_OPTIONS) $(CHECK_GATE_SOURCES) checks/sram_idle_tb.sv \
    $(SIM_TOP) sram_idle_tb

sram-idle: $(CHECK_DEFINES)
	$(call require_level,sram_idle)
	$(call run_check,$(CHECK_DIR)/sram_idle/rtl.log,sram_idle,$(SRAM_IDLE_RTL))

sram-idle-netlist: $(CHECK_DEFINES) $(CHECK_CELLS)
	$(call require_level,sram_idle)
	$(call require_files,$(CHECK_TOP_NETLIST) $(CHECK_DECODER_NETLIST),sram_idle)
	$(call run_check,$(CHECK_DIR)/sram_idle/netlist.log,sram_idle,$(SRAM_IDLE_NETLIST))

# CLOCK GATING AND THRESHOLD MIX
clock-gating:
	$(call require_level,clock_gating)
	$(PIN) python3 checks/clock_gating.py --top $(CHECK_TOP_NETLIST) --top-name $(CHECK_LEVEL) \
	    --decoder $(CHECK_DECODER_NETLIST) --row-decoders $(CHECK_ROW_DECODERS) --lef $(CHECK_LEFS)

vt-mix:
	$(call require_level,vt_mix)
	$(PIN) python3 checks/vt_mix.py --top $(VT_TOP_INPUT) --top-name $(CHECK_LEVEL) --decoder $(VT_DECODER_INPUT) \
	    --row-decoders $(CHECK_ROW_DECODERS)

# SCAN SHIFT
# The chains are traced in the netlists first, which gives each chain's latency and inversion to the testbench.
SCAN_ARGUMENTS := $(CHECK_DIR)/scan_shift/chains.args
SCAN_SHIFT = $(PIN) $(SIM) $(SIM_THREADS) $(SIM_GATE_OPTIONS) $(CHECK_DEFINES) rtl/juneberry_pkg.sv $(CHECK_CELLS) \
    $(CHECK_MACRO_MODELS) $(SCAN_DECODER_NETLIST) $(SCAN_TOP_NETLIST) checks/scan_shift_tb.sv $(SIM_TOP) scan_shift_tb

# scan-chains traces the chains and holds every one within 5% of their mean length, which CI runs after the flow.
scan-chains:
	$(call require_level,scan_chains)
	@mkdir -p $(dir $(SCAN_ARGUMENTS))
	$(PIN) python3 checks/scan_chains.py --top $(SCAN_TOP_NETLIST) --top-name $(CHECK_LEVEL) \
	    --decoder $(SCAN_DECODER_NETLIST) --chains $(CHECK_SCAN_CHAINS) --lef $(CHECK_LEFS) --arguments $(SCAN_ARGUMENTS)

scan-shift: $(CHECK_DEFINES) $(CHECK_CELLS) scan-chains
	$(call run_check,$(CHECK_DIR)/scan_shift/netlist.log,scan_shift,$(SCAN_SHIFT) $$(cat $(SCAN_ARGUMENTS)))

# POWER, IR MAP, FLAT TIMING AND MBIST ON THE FINAL NETLISTS
-include checks/power.mk checks/ir_map.mk checks/flat_timing.mk

# SHORT EDGES
# Spacing at the short edges of M1 to M3, M8 and M9 over the whole die of a level's hand-off GDS (LEVEL, not
# CHECK_LEVEL, so that short-edges-row_decoder and short-edges-juneberry_ecc_x4 name their level). The row decoder
# ends at M6, so it is measured on M1 to M3. short-edges-cases runs the check on the bad input that
# tests/cases/short_edges/make_cases.py writes, where it must fail and report exactly the gaps planted there.
.PHONY: short-edges short-edges-cases
comma := ,
SHORT_EDGE_LAYERS := $(if $(IS_TOP),M1$(comma)M2$(comma)M3$(comma)M8$(comma)M9,M1$(comma)M2$(comma)M3)
SHORT_EDGE_CASES := $(BUILD)/checks/short_edges_cases

short-edges:
	@mkdir -p $(LEVEL_DIR)/checks
	$(PIN) $(PYTHON_EXE) checks/short_edges.py --gds $(HANDOFF)/$(LEVEL).gds --top $(LEVEL) \
	    --layers $(SHORT_EDGE_LAYERS) --report $(LEVEL_DIR)/checks/short_edges.txt

short-edges-cases:
	@mkdir -p $(SHORT_EDGE_CASES)
	$(PYTHON_EXE) tests/cases/short_edges/make_cases.py --gds $(SHORT_EDGE_CASES)/cases.gds \
	    --expected $(SHORT_EDGE_CASES)/expected.txt
	@if $(PYTHON_EXE) checks/short_edges.py --gds $(SHORT_EDGE_CASES)/cases.gds --top cases \
	    --layers M1,M2,M3,M8,M9 --report $(SHORT_EDGE_CASES)/found.txt; then \
	    echo "SHORT EDGE CASES FAIL: the check passed its bad input"; exit 1; fi
	@{ echo "# Generated by tests/cases/short_edges/make_cases.py. Do not edit."; \
	    awk '{print $$1}' $(SHORT_EDGE_CASES)/found.txt | sort | uniq -c | awk '{print $$2, $$1}'; } \
	    | diff $(SHORT_EDGE_CASES)/expected.txt - || { echo "SHORT EDGE CASES FAIL: found gaps differ from the planted ones"; exit 1; }
	@echo "SHORT EDGE CASES PASS: the check failed its bad input with every planted gap and no other"
