.PHONY: flat-timing flat-timing-inputs

# FLAT TIMING
# Both levels linked flat, one router session for each mode and corner. Each level is also timed alone, the top
# against the row decoder's timing view, for the comparison and for what the flat design may leave unconstrained.
FLAT_DIR := $(CHECK_DIR)/flat_timing
FLAT_STAGE ?= final
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

FLAT_TOP_NETLIST ?= $(BUILD)/$(CHECK_LEVEL)/$(FLAT_STAGE)/$(CHECK_LEVEL).v
FLAT_DECODER_NETLIST ?= $(BUILD)/row_decoder/$(FLAT_STAGE)/row_decoder.v
# The placed netlists have no parasitics.
FLAT_TOP_SPEF ?= $(if $(filter final,$(FLAT_STAGE)),$(BUILD)/$(CHECK_LEVEL)/final/$(CHECK_LEVEL).spef)
FLAT_DECODER_SPEF ?= $(if $(filter final,$(FLAT_STAGE)),$(BUILD)/row_decoder/final/row_decoder.spef)
FLAT_SDC_DIR ?= constraints
FLAT_PENDING ?= signoff/pending

# The SRAMs have one typical view, read at both corners.
FLAT_TYPICAL_MACROS := $(MACROS_row_decoder) $(MACROS_$(CHECK_LEVEL))
FLAT_LIBS_slow := $(call kit_libs,SS) $(foreach macro,$(FLAT_TYPICAL_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_LIBS_fast := $(call kit_libs,FF) $(foreach macro,$(FLAT_TYPICAL_MACROS),$(LIB_DIR)/$(macro).lib)
FLAT_VIEW_slow := $(ROW_DECODER_LIB_SLOW)
FLAT_VIEW_fast := $(ROW_DECODER_LIB_FAST)

# SESSIONS
# A run is MODE_CORNER. The flat session reads which row decoder pins the top's own session left unconstrained.
FLAT_ALONE := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/top_$(run)/status $(FLAT_DIR)/decoder_$(run)/status)
FLAT_JOINED := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/flat_$(run)/status)

FLAT_DESIGN_flat := $(CHECK_LEVEL)
FLAT_DESIGN_top := $(CHECK_LEVEL)
FLAT_DESIGN_decoder := row_decoder
# Both tops are timed by the constraints of juneberry_ecc.
FLAT_CONSTRAINTS_flat := juneberry_ecc
FLAT_CONSTRAINTS_top := juneberry_ecc
FLAT_CONSTRAINTS_decoder := row_decoder
FLAT_NETLISTS_flat = $(FLAT_DECODER_NETLIST) $(FLAT_TOP_NETLIST)
FLAT_NETLISTS_top = $(FLAT_TOP_NETLIST)
FLAT_NETLISTS_decoder = $(FLAT_DECODER_NETLIST)
FLAT_SPEF_flat = $(FLAT_TOP_SPEF)
FLAT_SPEF_top = $(FLAT_TOP_SPEF)
FLAT_SPEF_decoder = $(FLAT_DECODER_SPEF)

# flat_session,ROLE,MODE,CORNER: the session's exit status goes to its status file, and the summary judges it.
define flat_session
	@mkdir -p $(@D)
	@echo "flat_timing: $(1) $(2) $(3)"
	@env FLAT_ROLE=$(1) FLAT_OUT=$(@D) FLAT_TOP=$(FLAT_DESIGN_$(1)) FLAT_DECODER=row_decoder \
	    FLAT_LIBS="$(FLAT_LIBS_$(3)) $(if $(filter top,$(1)),$(FLAT_VIEW_$(3)))" \
	    FLAT_NETLISTS="$(FLAT_NETLISTS_$(1))" FLAT_TOP_SPEF="$(FLAT_SPEF_$(1))" FLAT_DECODER_SPEF="$(FLAT_DECODER_SPEF)" \
	    FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_CONSTRAINTS_$(1))_$(2).sdc FLAT_TYPICAL_MACROS="$(FLAT_TYPICAL_MACROS)" \
	    FLAT_PHYSICAL_CELLS='TAPCELL_*' FLAT_TOP_CHECKS=$(FLAT_DIR)/top_$(2)_$(3)/check_setup.txt \
	    $(PIN) $(PNR_BATCH) checks/flat_timing.tcl > $(@D)/log.txt 2>&1; echo $$? > $@
endef

flat_word = $(word $(1),$(subst _, ,$(2)))

flat-timing-inputs:
	$(call require_level,flat_timing)
	$(call require_files,$(FLAT_TOP_NETLIST) $(FLAT_DECODER_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_DECODER_SPEF) \
	    $(FLAT_VIEW_slow) $(FLAT_VIEW_fast),flat_timing)

$(FLAT_ALONE): $(FLAT_DIR)/%/status: flat-timing-inputs
	$(call flat_session,$(call flat_word,1,$*),$(call flat_word,2,$*),$(call flat_word,3,$*))

$(FLAT_JOINED): $(FLAT_DIR)/flat_%/status: $(FLAT_DIR)/top_%/status
	$(call flat_session,flat,$(call flat_word,1,$*),$(call flat_word,2,$*))

# SUMMARY
flat-timing: $(FLAT_ALONE) $(FLAT_JOINED)
	@$(PIN) python3 checks/flat_timing.py --dir $(FLAT_DIR) --runs $(FLAT_RUNS) --row-decoders $(CHECK_ROW_DECODERS) \
	    --pending $(FLAT_PENDING) --netlists $(FLAT_DECODER_NETLIST) $(FLAT_TOP_NETLIST) \
	    --spef $(FLAT_DECODER_SPEF) $(FLAT_TOP_SPEF)
