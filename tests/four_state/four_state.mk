# Four-state reset simulation

FOUR_STATE := tests/four_state/run_four_state.sh --build $(BUILD) --sources $(N_SOURCES) --design $(DESIGN_JSON_FILE) --revision $(REVISION)

.PHONY: four-state four-state-fault four-state-netlist

# No control output may be unknown after reset or in idle
four-state: $(DESIGN_JSON_FILE)
	$(FOUR_STATE)

# The same run on an RTL copy with one reset removed, which it must refuse
four-state-fault:
	@mkdir -p $(BUILD)/four_state
	@set -o pipefail; if $(FOUR_STATE) --fault 2>&1 | tee $(BUILD)/four_state/fault.log; then \
	  echo "four-state: the missing reset was not caught"; exit 1; \
	fi
	grep -q "^FOUR-STATE FAIL: [0-9]* unknown samples" $(BUILD)/four_state/fault.log
	@echo "four-state: the missing reset was caught"

# The synthesized netlist on the kit's RVT cell models
four-state-netlist: $(DESIGN_DIR)/1_synth.v
	$(FOUR_STATE) --netlist $<
