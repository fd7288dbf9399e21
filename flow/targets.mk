# Darbuka-NI targets that sign-off does not measure

TARGETS_DIR ?= $(BUILD)/targets$(if $(filter final,$(REVISION)),_final)

# Reports run on their own thread count, so that THREADS, which the flow stamps, stays as set.
REPORT_THREADS ?= 4
TARGETS_PROGRESS := grep --line-buffered -E '^(check|clock):|ERROR|Error'

# The database defaults to the final one here, while check-floorplan keeps the placed one.
TARGETS_ODB := $(if $(filter command line environment,$(origin CHECK_ODB)),$(CHECK_ODB),$(DESIGN_DIR)/6_final.odb)

.PHONY: targets targets-fault clock-report

# Cell shares, cell count, utilization and hold buffers
targets: $(TARGETS_ODB)
	mkdir -p $(TARGETS_DIR)
	set -o pipefail; CHECK_ODB=$(abspath $(TARGETS_ODB)) THREADS=$(REPORT_THREADS) $(OPENROAD) flow/check_targets.tcl 2>&1 \
	    | tee $(TARGETS_DIR)/targets.log | $(TARGETS_PROGRESS)

# Swap cells to their SLVT twins until 32% of them are SLVT
# The script is written out at run time into the scratch folder, so that no fault script sits among the flow's.
define SWAP_SLVT
source $$::env(FLOW_DIR)/load.tcl
read_db $$::env(FAULT_SOURCE)

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$$inst getMaster]
  if {[$$master isBlock] || [$$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} continue
  if {[string match *_SL [$$master getName]]} {
    incr slvt
  } else {
    lappend cells $$inst
  }
}

set total [expr {$$slvt + [llength $$cells]}]
set wanted [expr {int(0.32 * $$total)}]
set swapped 0
foreach inst $$cells {
  if {$$slvt >= $$wanted} break
  if {![regsub {_(L|R)$$} [[$$inst getMaster] getName] _SL name]} continue
  set twin [[ord::get_db] findMaster $$name]
  if {$$twin eq "NULL"} continue
  $$inst swapMaster $$twin
  incr slvt
  incr swapped
}
puts "check: swapped $$swapped cells to SLVT, $$slvt of $$total cells now SLVT"
write_db $$::env(FAULT_ODB)
endef

$(TARGETS_DIR)/fault:
	mkdir -p $@

# The target check on that copy, which it must refuse
targets-fault: $(TARGETS_ODB) | $(TARGETS_DIR)/fault
	$(file > $(TARGETS_DIR)/fault/swap_slvt.tcl,$(SWAP_SLVT))
	set -o pipefail; THREADS=$(REPORT_THREADS) FAULT_SOURCE=$(abspath $(TARGETS_ODB)) FAULT_ODB=$(abspath $(TARGETS_DIR))/fault/slvt.odb \
	    $(OPENROAD) $(TARGETS_DIR)/fault/swap_slvt.tcl 2>&1 | tee $(TARGETS_DIR)/fault/swap.log | $(TARGETS_PROGRESS)
	set -o pipefail; if CHECK_ODB=$(abspath $(TARGETS_DIR))/fault/slvt.odb THREADS=$(REPORT_THREADS) $(OPENROAD) flow/check_targets.tcl 2>&1 \
	    | tee $(TARGETS_DIR)/fault/check.log | $(TARGETS_PROGRESS); then \
	  echo "check: the SLVT cells were not caught"; exit 1; \
	fi
	grep -q "^check: SLVT share FAILED" $(TARGETS_DIR)/fault/check.log
	@echo "check: the SLVT cells were caught"

# Clock insertion, port registers and memory clock lead, one corner per session
SIGNOFF_SPEF := $(BUILD)/signoff/$(notdir $(DESIGN_DIR))/parasitics
CHECK_SPEF_SLOW ?= $(wildcard $(SIGNOFF_SPEF)/SS.spef)
CHECK_SPEF_FAST ?= $(wildcard $(SIGNOFF_SPEF)/FF.spef)
CLOCK_REPORT := CHECK_ODB=$(abspath $(TARGETS_ODB)) THREADS=$(REPORT_THREADS) CHECK_SPEF_SLOW=$(CHECK_SPEF_SLOW) CHECK_SPEF_FAST=$(CHECK_SPEF_FAST) \
    $(OPENROAD) flow/clock_report.tcl

# Both corners run even when the first fails.
clock-report: $(TARGETS_ODB)
	mkdir -p $(TARGETS_DIR)
	set -o pipefail; failed=0; for corner in SS FF; do \
	  FLOW_CORNERS=$$corner $(CLOCK_REPORT) 2>&1 | tee $(TARGETS_DIR)/clock_$$corner.log | $(TARGETS_PROGRESS) || failed=1; \
	done; exit $$failed
