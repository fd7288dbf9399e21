# Darbuka-NI build

SHELL := /bin/bash
BUILD ?= build
N_SOURCES ?= 14
CORES ?= 4

.PHONY: all bench ci clean signoff signoff-revision own-checks power-sources ir-offsets

all: place

include flow/flow.mk
SIGNOFF_CONFIG := signoff/darbuka_ni$(if $(filter final,$(REVISION)),_final).toml

# Register file view without placeholder power
# The kit's view charges 1.345 pJ on each clock edge, and sign-off adds the specification's 3 mW for each SRAM on
# top, so every sign-off check reads a copy without internal power.
MACRO_LIB := $(DESIGN_DIR)/fakeregfile_128x64.nopower.lib

include flow/gds.mk
include flow/targets.mk
include flow/views.mk
include protocol/protocol.mk
include tests/four_state/four_state.mk

# RTL checks through the sign-off command: lock, design, bench, coverage and mutants
bench: $(MACRO_LIB) $(DESIGN_JSON_FILE)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CORES) \
	    --out $(BUILD)/signoff/bench$(if $(filter final,$(REVISION)),_final)

# Everything that runs on every landing
ci: bench four-state place early check-floorplan

$(MACRO_LIB): flow/strip_macro_power.py
	mkdir -p $(DESIGN_DIR)
	python3 flow/strip_macro_power.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

early: $(MACRO_LIB)

# Full sign-off of both revisions from the RTL to GDS, each followed by the project's own target scripts
# RECORD=1 writes each run's figures into its sign-off record. The final revision's frozen check reads the base's
# placed database, so its sign-off waits for the base. Its layout, which takes longest, builds beside the base's from
# the start (CORES threads each), with its output in $(BUILD)/final_layout.log; the two share no build file.
SIGNOFF_OPTIONS ?= -j $(CORES)

signoff:
	mkdir -p $(BUILD)
	status=0; \
	  $(MAKE) --no-print-directory REVISION=final gds >$(BUILD)/final_layout.log 2>&1 & layout=$$!; \
	  $(MAKE) --no-print-directory signoff-revision REVISION=base || status=1; \
	  if ! wait $$layout; then status=1; echo "final revision layout failed: tail of $(BUILD)/final_layout.log"; \
	    tail -n 40 $(BUILD)/final_layout.log; fi; \
	  $(MAKE) --no-print-directory signoff-revision REVISION=final || status=1; \
	  exit $$status

signoff-revision: $(DESIGN_DIR)/6_final.gds $(MACRO_LIB) $(if $(filter final,$(REVISION)),$(BUILD)/darbuka_ni/4_place.odb)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) $(if $(RECORD),--record) --out $(BUILD)/signoff/$(notdir $(DESIGN_DIR)); \
	  status=$$?; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  exit $$status

# Bump feed points for the IR drop check, from the final DEF
# The generated file is committed, so that sign-off reads the same points in a clean checkout.
POWER_SOURCES := signoff/darbuka_ni.power.toml

power-sources: $(DESIGN_DIR)/6_final.def flow/power_sources.py
	python3 flow/power_sources.py --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --shift-x $(BUMP_SHIFT_X) \
	    --shift-y $(BUMP_SHIFT_Y) $< > $(POWER_SOURCES).new
	mv $(POWER_SOURCES).new $(POWER_SOURCES)

# Static IR drop with the bump array at its nominal place and moved by half a pitch each way
# Each case runs the sign-off command's power and ir checks on a copy of the configuration that reads that case's
# feed points. The committed feed points are those of the worst case.
IR_DIR := $(BUILD)/ir$(if $(filter final,$(REVISION)),_final)
IR_CONFIG := $(basename $(notdir $(SIGNOFF_CONFIG)))
IR_SHIFTS := 0:0 0.5:0 0:0.5 0.5:0.5

ir-offsets: $(DESIGN_DIR)/6_final.def flow/power_sources.py $(MACRO_LIB)
	mkdir -p $(IR_DIR)
	set -o pipefail; failed=0; for shift in $(IR_SHIFTS); do \
	  name=$${shift/:/_}; \
	  python3 flow/power_sources.py --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --shift-x $${shift%:*} --shift-y $${shift#*:} \
	      $< > $(IR_DIR)/power_$$name.toml || failed=1; \
	  sed 's#$(POWER_SOURCES)#$(IR_DIR)/power_'$$name'.toml#' $(SIGNOFF_CONFIG) > $(IR_DIR)/$(IR_CONFIG)_ir_$$name.toml; \
	  signoff run $(IR_DIR)/$(IR_CONFIG)_ir_$$name.toml --only power,ir -v $(SIGNOFF_OPTIONS) --out $(IR_DIR)/out_$$name \
	      | tee $(IR_DIR)/run_$$name.log || failed=1; \
	done; \
	for shift in $(IR_SHIFTS); do name=$${shift/:/_}; echo "ir-offsets: shift $$shift"; grep -E "drop/|^(PASS|FAIL) +ir" $(IR_DIR)/run_$$name.log; done; \
	exit $$failed

# The project's own scripts on the final design
own-checks: scan-shift four-state four-state-netlist check-floorplan targets clock-report

clean:
	rm -rf $(BUILD)/darbuka_ni $(BUILD)/darbuka_ni_final $(BUILD)/final_source $(BUILD)/signoff $(BUILD)/protocol
