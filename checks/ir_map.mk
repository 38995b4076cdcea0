.PHONY: ir-map ir-map-picture

# STATIC DROP AT 1.25 X FULL LOAD
# The drop is taken at the slow corner's supply, the specification's operating point, where a given power draws
# the most current and 3% is the smallest margin.
IR_DIR := $(CHECK_DIR)/ir_map
IR_TOP_DB ?= $(call last_of,$(CHECK_LEVEL),odb,$(BUILD)/$(CHECK_LEVEL)/final/$(CHECK_LEVEL).odb)
IR_DECODER_DB ?= $(call last_of,row_decoder,odb,$(BUILD)/row_decoder/final/row_decoder.odb)
IR_BUMPS ?= $(BUILD)/$(CHECK_LEVEL)/floorplan/bumps.toml
IR_POWER ?= $(CHECK_DIR)/power/full_instances.tsv
IR_SCALE := 1.25
IR_SUPPLY := 0.63
IR_LIMIT_PCT := 3
IR_SRAM_MW := fakeram_256x64 1.5 fakeram7_64x256 2.5 fakeregfile_64x64 1.0
IR_LIBS := $(call kit_libs,SS) $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
IR_PICTURE ?= doc/$(subst juneberry_ecc,ir_map,$(CHECK_LEVEL)).png

ir_env = IR_OUT=$(IR_DIR) IR_TOP=$(CHECK_LEVEL) IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) \
    IR_SRAM_MW="$(IR_SRAM_MW)" IR_DECODER_MASTER=row_decoder IR_LIBS="$(IR_LIBS)" IR_RC=$(PLATFORM_DIR)/setRC.tcl \
    IR_POWER=$(IR_POWER) IR_BUMPS=$(IR_BUMPS)

# ir_session,STEP,DATABASE: one session of the router, which stops the check when it fails.
define ir_session
	@env $(ir_env) IR_STEP=$(1) IR_DB=$(2) $(PIN) $(PNR_BATCH) checks/ir_map.tcl > $(IR_DIR)/$(1).log 2>&1 || \
	    { tail -5 $(IR_DIR)/$(1).log; echo "ir_map FAIL: cannot run: the $(1) step failed, see $(IR_DIR)/$(1).log"; exit 1; }
endef

ir-map:
	$(call require_level,ir_map)
	$(call require_files,$(IR_TOP_DB) $(IR_DECODER_DB) $(IR_BUMPS) $(IR_POWER),ir_map)
	@rm -rf $(IR_DIR) && mkdir -p $(IR_DIR)
	$(call ir_session,srams,$(IR_DECODER_DB))
	$(call ir_session,top,$(IR_TOP_DB))
	$(call ir_session,decoder,$(IR_DECODER_DB))
	@$(PIN) python3 checks/ir_map.py --dir $(IR_DIR) --top $(CHECK_LEVEL) --supply $(IR_SUPPLY) \
	    --limit-pct $(IR_LIMIT_PCT) --scale $(IR_SCALE) --top-db $(IR_TOP_DB) --decoder-db $(IR_DECODER_DB) \
	    --power $(IR_POWER)

# The picture is drawn from the last ir-map run.
ir-map-picture:
	$(call require_files,$(IR_DIR)/summary.txt,ir_map)
	$(PIN) $(PYTHON_EXE) checks/ir_map.py --dir $(IR_DIR) --top $(CHECK_LEVEL) --supply $(IR_SUPPLY) \
	    --limit-pct $(IR_LIMIT_PCT) --scale $(IR_SCALE) --top-db $(IR_TOP_DB) --decoder-db $(IR_DECODER_DB) \
	    --power $(IR_POWER) --picture $(IR_PICTURE)
