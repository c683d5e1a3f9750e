# ---------------------------------------------------------------
# chip_trial.mk  Trial chip routed over the block abstract
# ---------------------------------------------------------------

CHIP_LEF ?= $(BUILD)/7_eco/$(DESIGN).lef
CHIP_DIR ?= build/chip_trial

.PHONY: chip-trial

chip-trial: $(RULES) $(if $(filter $(CHIP_LEF),$(BUILD)/7_eco/$(DESIGN).lef),eco)
	@mkdir -p $(CHIP_DIR)
	CHIP_LEF=$(CHIP_LEF) CHIP_DIR=$(CHIP_DIR) \
	  $(PNR_RUN) scripts/chip_trial.tcl > $(CHIP_DIR)/chip_trial.log 2>&1 || \
	  { grep -E "chip_trial:|Error" $(CHIP_DIR)/chip_trial.log | tail -20; echo "chip-trial failed, see $(CHIP_DIR)/chip_trial.log"; exit 1; }
	@cat $(CHIP_DIR)/chip_trial.rpt
