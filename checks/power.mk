.PHONY: power power-inputs mbist-netlist mbist-fault

# POWER AT THREE LOADS
# Each load is the testbench's own run, first on the RTL to find its window and then on the final netlists of both
# levels with the activity recorded. One router session for each load reads the activity with the parasitics.
POWER_DIR := $(CHECK_DIR)/power
POWER_TOP_NETLIST ?= $(BUILD)/$(CHECK_LEVEL)/final/$(CHECK_LEVEL).v
POWER_DECODER_NETLIST ?= $(BUILD)/row_decoder/final/row_decoder.v
POWER_TOP_SPEF ?= $(BUILD)/$(CHECK_LEVEL)/final/$(CHECK_LEVEL).spef
POWER_DECODER_SPEF ?= $(BUILD)/row_decoder/final/row_decoder.spef
# Both tops are timed by the constraints of juneberry_ecc.
POWER_SDC := constraints/juneberry_ecc_func.sdc
POWER_SRAMS := $(MACROS_row_decoder) $(MACROS_$(CHECK_LEVEL))
POWER_LIBS := $(call kit_libs,TT) $(foreach macro,$(POWER_SRAMS),$(LIB_DIR)/$(macro).lib)
POWER_LOADS := workload quarter idle
POWER_IDLE_LIMIT_PCT := 15
POWER_QUARTER_LIMIT_PCT := 40
POWER_MIN_ANNOTATED_PCT := 95
POWER_JOBS ?= 2

POWER_BENCH := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
    $(CHECK_DESIGN) 2>/dev/null)
POWER_GATE_SOURCES = $(CHECK_DEFINES) rtl/juneberry_pkg.sv $(CHECK_CELLS) $(CHECK_MACRO_MODELS) \
    $(POWER_DECODER_NETLIST) $(POWER_TOP_NETLIST)
# bench_run,TEST: the plusargs of the design file's one run with +test=TEST, and the clock period that sign-off adds
bench_run = $(shell python3 -c 'import json; design = json.load(open("$(CHECK_DESIGN)")); \
    runs = [run for run in design["bench"]["plusargs"] if "+test=$(1)" in run.split()]; \
    print(runs[0] + " +period_ns=" + str(design["clocks"][0]["period_ns"]) if len(runs) == 1 else "")')
power_fail = { echo "power FAIL: cannot run: $(1), see $(2)"; exit 1; }

# Every recording run has two threads of its own, so POWER_JOBS runs side by side take twice as many CPUs.
$(POWER_DIR)/%/window.args $(POWER_DIR)/%/activity.saif $(POWER_DIR)/%/session.log: override THREADS := 2

.PRECIOUS: $(POWER_DIR)/%/window.args $(POWER_DIR)/%/activity.saif

power-inputs: $(CHECK_DEFINES) $(CHECK_CELLS)
	$(call require_level,power)
	@$(foreach load,$(POWER_LOADS),test -n "$(call bench_run,$(load))" || \
	    { echo "power FAIL: cannot run: $(CHECK_DESIGN) has no single +test=$(load) run"; exit 1; };)
	$(call require_files,$(POWER_TOP_NETLIST) $(POWER_DECODER_NETLIST) $(POWER_TOP_SPEF) $(POWER_DECODER_SPEF) \
	    $(POWER_LIBS) $(POWER_SDC),power)

# RTL run and its window
$(POWER_DIR)/%/window.args: $(CHECK_DEFINES)
	@mkdir -p $(@D)
	@$(PIN) $(SIM) $(SIM_THREADS) $(CHECK_RTL_SOURCES) $(POWER_BENCH) $(SIM_TOP) tb_juneberry_ecc \
	    $(call bench_run,$*) > $(@D)/rtl.log 2>&1 || $(call power_fail,the RTL run of $*,$(@D)/rtl.log)
	@python3 checks/power.py window --design $(CHECK_DESIGN) --load $* --log $(@D)/rtl.log --out $(@D)/window.json \
	    > $@.new && mv -f $@.new $@ || { cat $@.new; exit 1; }

# Netlist run with the activity of the design
$(POWER_DIR)/%/activity.saif: $(POWER_DIR)/%/window.args $(CHECK_CELLS)
	@echo "power: $* on the netlists from $$(cut -d' ' -f1 $<) ps"
	@$(PIN) $(SIM) $(SIM_THREADS) $(SIM_GATE_OPTIONS) $(POWER_GATE_SOURCES) $(POWER_BENCH) checks/power_window.sv \
	    $(SIM_TOP) tb_juneberry_ecc $(call bench_run,$*) $$(cut -s -d' ' -f2- $<) \
	    $(call SIM_ACTIVITY,$(@D)/nets.saif,tb_juneberry_ecc.dut,$$(cut -d' ' -f1 $<)) > $(@D)/netlist.log 2>&1 \
	    || $(call power_fail,the netlist run of $*,$(@D)/netlist.log)
	@python3 checks/power.py netlist-run --load $* --log $(@D)/netlist.log --window $(@D)/window.json
	@$(PIN) python3 checks/power_activity.py --activity $(@D)/nets.saif --scope tb_juneberry_ecc/dut \
	    --top $(POWER_TOP_NETLIST) --top-name $(CHECK_LEVEL) --decoder $(POWER_DECODER_NETLIST) --out $@.new \
	    > $(@D)/activity.log 2>&1 || $(call power_fail,the pin activity of $*,$(@D)/activity.log)
	@mv -f $@.new $@

# Router session
$(POWER_DIR)/%/session.log: $(POWER_DIR)/%/activity.saif
	@env POWER_OUT=$(@D) POWER_LIBS="$(POWER_LIBS)" POWER_NETLISTS="$(POWER_DECODER_NETLIST) $(POWER_TOP_NETLIST)" \
	    POWER_TOP=$(CHECK_LEVEL) POWER_DECODER=row_decoder POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	    POWER_DECODER_SPEF=$(POWER_DECODER_SPEF) POWER_SDC=$(POWER_SDC) POWER_SCOPE=tb_juneberry_ecc/dut \
	    POWER_ACTIVITY=$< POWER_SRAMS="$(POWER_SRAMS)" POWER_PHYSICAL_CELLS='TAPCELL_*' \
	    POWER_INSTANCES=$(if $(filter workload,$*),1,0) \
	    $(PIN) $(PNR_BATCH) checks/power.tcl > $@.new 2>&1 || $(call power_fail,the router session of $*,$@.new)
	@mv -f $@.new $@

power: power-inputs
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@$(MAKE) --no-print-directory -j $(POWER_JOBS) \
	    $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load)/session.log)
	@$(PIN) python3 checks/power.py summary --dir $(POWER_DIR) --idle-limit-pct $(POWER_IDLE_LIMIT_PCT) \
	    --quarter-limit-pct $(POWER_QUARTER_LIMIT_PCT) --min-annotated-pct $(POWER_MIN_ANNOTATED_PCT) \
	    --row-decoders $(CHECK_ROW_DECODERS)

# MBIST THROUGH THE TAP ON THE FINAL NETLISTS
# The testbench's mbist run on both final netlists together, where sign-off's own netlist runs take one level at a
# time with the other as RTL.
MBIST_NETLIST_DIR := $(CHECK_DIR)/mbist_netlist
MBIST_TOP_NETLIST ?= $(POWER_TOP_NETLIST)
MBIST_DECODER_NETLIST ?= $(POWER_DECODER_NETLIST)
MBIST_RUN := $(call bench_run,mbist)
MBIST_NETLIST = $(PIN) $(SIM) $(SIM_THREADS) $(SIM_GATE_OPTIONS) $(CHECK_DEFINES) rtl/juneberry_pkg.sv $(CHECK_CELLS) \
    $(CHECK_MACRO_MODELS) $(MBIST_DECODER_NETLIST) $(MBIST_TOP_NETLIST) $(POWER_BENCH) \
    $(SIM_TOP) tb_juneberry_ecc $(MBIST_RUN)

mbist-netlist: $(CHECK_DEFINES) $(CHECK_CELLS)
	$(call require_level,mbist_netlist)
	@test -n "$(MBIST_RUN)" || \
	    { echo "mbist_netlist FAIL: cannot run: $(CHECK_DESIGN) has no single +test=mbist run"; exit 1; }
	$(call require_files,$(MBIST_TOP_NETLIST) $(MBIST_DECODER_NETLIST),mbist_netlist)
	@mkdir -p $(MBIST_NETLIST_DIR)
	@$(MBIST_NETLIST) > $(MBIST_NETLIST_DIR)/netlist.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(MBIST_NETLIST_DIR)/netlist.log | tail -1); \
	cycles=$$(sed -n 's/^FIGURE cycles //p' $(MBIST_NETLIST_DIR)/netlist.log); \
	failed=$$(grep -c '^BENCH FAIL' $(MBIST_NETLIST_DIR)/netlist.log); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && [ $$failed -eq 0 ]; then \
	    echo "mbist_netlist PASS: $(MBIST_RUN) on $(MBIST_DECODER_NETLIST) and $(MBIST_TOP_NETLIST), $$cycles cycles"; \
	elif [ -n "$$verdict" ]; then \
	    echo "mbist_netlist FAIL: $$verdict"; exit 1; \
	else \
	    tail -20 $(MBIST_NETLIST_DIR)/netlist.log; \
	    echo "mbist_netlist FAIL: cannot run (exit $$status), see $(MBIST_NETLIST_DIR)/netlist.log"; exit 1; \
	fi

# PLANTED FAULT
# The same run with one bit of the tree memory of an outer row decoder held at 1 by the SRAM model, which takes
# +sram_stuck and the instance path. It passes only when the testbench fails on the BIST's FAIL result and the status
# word flags that SRAM alone. The tiles' flags follow the ten buffer SRAMs, three a tile, the tree memory first.
MBIST_FAULT_DIR := $(CHECK_DIR)/mbist_fault
MBIST_FAULT_TILE ?= $(shell expr $(CHECK_ROW_DECODERS) - 1 2>/dev/null)
MBIST_FAULT_SRAM := g_row_decoder[$(MBIST_FAULT_TILE)].u_row_decoder.u_tree_memory.u_macro
MBIST_FAULT_FLAG = $(shell expr 10 + 3 \* $(MBIST_FAULT_TILE) 2>/dev/null)
MBIST_FAULT := '+sram_stuck=$(MBIST_FAULT_SRAM)' +sram_stuck_word=37 +sram_stuck_bit=141 +sram_stuck_value=1

mbist-fault: $(CHECK_DEFINES) $(CHECK_CELLS)
	$(call require_level,mbist_fault)
	@test -n "$(MBIST_RUN)" || \
	    { echo "mbist_fault FAIL: cannot run: $(CHECK_DESIGN) has no single +test=mbist run"; exit 1; }
	@test -n "$(MBIST_FAULT_FLAG)" || { echo "mbist_fault FAIL: cannot run: no tile $(MBIST_FAULT_TILE)"; exit 1; }
	$(call require_files,$(MBIST_TOP_NETLIST) $(MBIST_DECODER_NETLIST),mbist_fault)
	@mkdir -p $(MBIST_FAULT_DIR)
	@$(MBIST_NETLIST) $(MBIST_FAULT) > $(MBIST_FAULT_DIR)/netlist.log 2>&1; status=$$?; \
	python3 checks/mbist_fault.py --log $(MBIST_FAULT_DIR)/netlist.log --status $$status --sram '$(MBIST_FAULT_SRAM)' \
	    --flag $(MBIST_FAULT_FLAG)
