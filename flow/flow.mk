# Darbuka-NI flow through placement

include flow/config.mk

# Revisions
# The final revision is the base with the patches in eco/ (RTL, then model and bench) applied to a copy of its
# sources, built by the same scripts into a folder of its own.
REVISION ?= base
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SCRIPTS := flow/load.tcl constraints/func.sdc
ifeq ($(REVISION),final)
DESIGN_DIR := $(BUILD)/darbuka_ni_final
SOURCE_DIR := $(BUILD)/final_source
DESIGN_JSON_FILE := $(SOURCE_DIR)/design.json
RTL_PATCH := eco/final_rtl.patch
REVISION_PATCH := $(RTL_PATCH) eco/final_bench.patch
# The final revision's dispatcher holds its link table in a register file of its own, which a step of its own places.
FLOORPLAN_EXTRA := flow/floorplan_link_table.tcl
# Its clock tree spread by 121.6 ps once routed (run final-signoff-1), so the routed tree's branches are hung again
# before the timing ECO (flow/eco_clock.tcl), and the ECO's hold passes at FF and TT repair slew too.
CLOCK_ECO := 1
else ifeq ($(REVISION),base)
DESIGN_DIR := $(BUILD)/darbuka_ni
DESIGN_JSON_FILE := design.json
RTL_PATCH :=
REVISION_PATCH :=
FLOORPLAN_EXTRA :=
CLOCK_ECO :=
else
$(error REVISION is base or final, not $(REVISION))
endif
# The final database of each revision gets a name check of the nets on its ports (flow/port_net_names.tcl). The base
# joined it once its output ports got buffers of their own: on that build, the ECO's hold buffer at scan_out[7] and
# scan_out[9] left the nets named after those ports on the driver side, whose QN also feeds logic inside the block,
# and the netlist joined each such net to its port by name, with two drivers.
FINAL_EXTRA := flow/port_net_names.tcl

export FLOW_HOME PLATFORM_DIR THREADS N_SOURCES
export CORE_SIDE NOTCH_SIDE CORE_MARGIN MACRO_KEEPOUT MACRO_CHANNEL CHANNEL_DENSITY PIN_END_CLEARANCE
export TAP_DISTANCE PLACE_DENSITY PORT_BUFFER PORT_DELAY_CELLS OUTPUT_PIN_DISTANCE OUTPUT_PIN_BUFFER OUTPUT_PIN_REACH DONT_USE_CELLS CTS_ROOT_BUFFER CTS_BUFFERS CTS_MEMORY_GATE CTS_MEMORY_LEAF MEMORY_CLOCK_LEAD CTS_GATE_RADIUS CTS_WIRE_DELAY ROUTE_ADJUST_M2 ROUTE_ADJUST FILL_CELLS SETUP_MARGIN HOLD_MARGIN
export MIN_ROUTING_LAYER MIN_CLOCK_ROUTING_LAYER MAX_ROUTING_LAYER TARGET_UTILIZATION PLANNED_CELLS MACRO_COUNT
export FLOW_DIR := $(CURDIR)/flow
export BUILD_DIR := $(abspath $(DESIGN_DIR))
export DESIGN_JSON := $(abspath $(DESIGN_JSON_FILE))
export SDC_FUNC := $(CURDIR)/constraints/func.sdc
export PIN_ORDER := $(abspath $(PIN_ORDER))
export TMPDIR := /tmp

# Stage stamps
# Each stage depends on a stamp that holds a hash of its input files and of the settings that its scripts read. The
# stamp is rewritten only when that hash changes, so a new checkout, whose files all carry new dates, reruns no stage
# whose inputs are unchanged. Paths that move with the checkout are left out of the hash.
STAMP_DIR := $(DESIGN_DIR)/stamps
UNSTAMPED_SETTINGS := BUILD_DIR CHECK_ODB DESIGN_JSON ECO_INPUT ECO_MODE ECO_OUTPUT ECO_SPEF ECO_STEPS EXTRACT_INPUT EXTRACT_OUTPUT FLOW_CORNERS FLOW_DIR PIN_ORDER \
    REPAIR_INPUT REPAIR_OUTPUT REPAIR_STEPS SDC_FUNC SDC_SHIFT
stage_settings = $(filter-out $(UNSTAMPED_SETTINGS),$(sort $(patsubst env(%),%,$(shell grep -oh 'env([A-Z_0-9]*)' $(filter %.tcl,$(1))))))

define stage_stamp
$(STAMP_DIR)/$(1): FORCE
	@mkdir -p $(STAMP_DIR)
	@set -o pipefail; { sha256sum $(2) && printf '%s\n' $(foreach setting,$(call stage_settings,$(2)) $(3),'$(setting)=$($(setting))'); } \
	    | sha256sum > $$@.new
	@if cmp -s $$@ $$@.new; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

.PHONY: FORCE stamps
FORCE:

# Synthesis reads only the top and the file list of design.json, so its bench entries don't stamp it.
SYNTH_DESIGN := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], *d["files"])')
$(eval $(call stage_stamp,synth,$(RTL_FILES) $(RTL_PATCH) flow/synth.tcl,SYNTH_DESIGN N_SOURCES DONT_USE_CELLS PLATFORM_DIR))
$(eval $(call stage_stamp,floorplan,flow/floorplan.tcl $(FLOORPLAN_EXTRA) flow/pin_order.txt $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,pdn,flow/pdn.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,place,flow/place.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,scan_swap,flow/scan_swap.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,scan,flow/scan_stitch.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,cts,flow/cts.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,cts_repair,flow/cts_repair.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,route,flow/route.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,detail_route,flow/detail_route.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,eco,flow/eco.tcl flow/eco_sizing.tcl constraints/shift.sdc $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,eco_route,flow/eco_route.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,eco_clock,flow/eco_clock.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,eco_slew,flow/eco_slew.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,eco_ports,flow/eco_port_buffers.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,extract,flow/extract.tcl $(FLOW_SCRIPTS)))
$(eval $(call stage_stamp,fill,flow/fill.tcl $(FINAL_EXTRA) $(FLOW_SCRIPTS)))

# Every stamp, written without running a stage
stamps: $(addprefix $(STAMP_DIR)/,synth floorplan pdn place scan_swap scan cts cts_repair route detail_route extract eco eco_close eco_route eco_ports eco_slew fill gds \
    $(if $(CLOCK_ECO),eco_clock) $(if $(filter 1,$(ECO_HOLD_RECOVERY)),eco_recovery))

# Progress lines of the stage scripts and every error reach the terminal; the whole log stays in logs/.
PROGRESS := grep --line-buffered -E '^(synth|floorplan|pdn|place|scan|cts|route|eco|check):|ERROR|Error'
OPENROAD := openroad -no_init -exit

.PHONY: synth floorplan pdn place early check-floorplan check-floorplan-fault picture

synth: $(DESIGN_DIR)/1_synth.v
floorplan: $(DESIGN_DIR)/2_floorplan.odb
pdn: $(DESIGN_DIR)/3_pdn.odb
place: $(DESIGN_DIR)/4_place.odb

# Copy of the sources with the final revision's patch
# The design description is rewritten to name the copies, so that synthesis and sign-off read them.
$(SOURCE_DIR)/design.json: design.json $(REVISION_PATCH) $(RTL_FILES) $(wildcard model/* tb/* macros/*)
	rm -rf $(SOURCE_DIR)
	mkdir -p $(SOURCE_DIR)
	cp -r rtl model tb macros design.json $(SOURCE_DIR)/
	set -e; for file in $(REVISION_PATCH); do patch -p1 -d $(SOURCE_DIR) --no-backup-if-mismatch < $$file; done
	python3 -c 'import json, sys; path, prefix = sys.argv[1:]; d = json.load(open(path)); \
	    d["files"] = [prefix + name for name in d["files"]]; d["bench"]["files"] = [prefix + name for name in d["bench"]["files"]]; \
	    d["model"] = prefix + d["model"]; json.dump(d, open(path, "w"), indent=2)' $@ $(SOURCE_DIR)/

$(DESIGN_DIR)/1_synth.v: $(STAMP_DIR)/synth | $(filter-out design.json,$(DESIGN_JSON_FILE))
	mkdir -p $(DESIGN_DIR)/reports $(DESIGN_DIR)/logs
	set -o pipefail; yosys -c flow/synth.tcl 2>&1 | tee $(DESIGN_DIR)/logs/1_synth.log | $(PROGRESS)

$(DESIGN_DIR)/2_floorplan.odb: $(DESIGN_DIR)/1_synth.v $(STAMP_DIR)/floorplan
	set -o pipefail; $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(DESIGN_DIR)/logs/2_floorplan.log | $(PROGRESS)
	set -o pipefail; for script in $(FLOORPLAN_EXTRA); do \
	  $(OPENROAD) $$script 2>&1 | tee -a $(DESIGN_DIR)/logs/2_floorplan.log | $(PROGRESS) || exit 1; \
	done

$(DESIGN_DIR)/3_pdn.odb: $(DESIGN_DIR)/2_floorplan.odb $(STAMP_DIR)/pdn
	set -o pipefail; $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(DESIGN_DIR)/logs/3_pdn.log | $(PROGRESS)

$(DESIGN_DIR)/4_1_place.odb: $(DESIGN_DIR)/3_pdn.odb $(STAMP_DIR)/place
	set -o pipefail; $(OPENROAD) flow/place.tcl 2>&1 | tee $(DESIGN_DIR)/logs/4_1_place.log | $(PROGRESS)

$(DESIGN_DIR)/4_place.odb: $(DESIGN_DIR)/4_1_place.odb $(STAMP_DIR)/scan_swap
	set -o pipefail; $(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(DESIGN_DIR)/logs/4_2_scan_swap.log | $(PROGRESS)

# Constraints and taps on the placed design
early: $(DESIGN_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(DESIGN_DIR)/4_place.odb --out $(BUILD)/signoff/early$(if $(filter final,$(REVISION)),_final)

# Floorplan and scan targets on the placed design
CHECK_ODB ?= $(DESIGN_DIR)/4_place.odb
check-floorplan: $(CHECK_ODB)
	set -o pipefail; CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | $(PROGRESS)

# The same check on a copy with one macro turned R180, which it must refuse
check-floorplan-fault: $(DESIGN_DIR)/4_place.odb
	set -o pipefail; $(OPENROAD) flow/turn_macro.tcl 2>&1 | $(PROGRESS)
	set -o pipefail; if $(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(DESIGN_DIR)/fault/4_place_turned.odb \
	    2>&1 | tee $(DESIGN_DIR)/fault/check.log; then \
	  echo "check: the turned macro was not caught"; exit 1; \
	fi
	grep -q "^check: macro orientation FAILED" $(DESIGN_DIR)/fault/check.log
	@echo "check: the turned macro was caught"

# Picture of the placed design
picture: $(DESIGN_DIR)/4_place.png

$(DESIGN_DIR)/4_place.png: $(DESIGN_DIR)/4_place.odb flow/picture.py
	PICTURE_DEF=$(DESIGN_DIR)/4_place.def PICTURE_PNG=$@ klayout -zz -r flow/picture.py

.PHONY: scan scan-shift scan-shift-fault

# Scan chains stitched by location on the placed design
scan: $(DESIGN_DIR)/4_scan.odb

$(DESIGN_DIR)/4_scan.odb: $(DESIGN_DIR)/4_place.odb $(STAMP_DIR)/scan
	set -o pipefail; $(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(DESIGN_DIR)/logs/4_3_scan.log | $(PROGRESS)

$(DESIGN_DIR)/4_scan.v $(DESIGN_DIR)/scan_chains.txt: $(DESIGN_DIR)/4_scan.odb ;

# Shift simulation of every chain on the final netlist, in the order that the clock tree stage gave the chains
# The cell models are copied at run time outside the checkout.
SCAN_SHIFT_WORK ?= /tmp/$(notdir $(DESIGN_DIR))_scan_shift
SCAN_SHIFT := python3 tests/scan_shift/scan_shift.py --netlist $(DESIGN_DIR)/6_final.v \
    --chains $(DESIGN_DIR)/scan_chains_tree.txt --macro macros/fakeregfile_128x64.v

scan-shift: $(DESIGN_DIR)/6_final.v
	$(SCAN_SHIFT) --work $(SCAN_SHIFT_WORK)

# The same simulation on a copy whose chains 2 and 11 exchange their tails, which it must fail
scan-shift-fault: $(DESIGN_DIR)/6_final.v
	if $(SCAN_SHIFT) --work $(SCAN_SHIFT_WORK)_fault --swap 2:300 11:300; then \
	  echo "scan-shift: the exchanged links were not caught"; exit 1; \
	fi
	grep -qx "scan-shift: FAIL" $(SCAN_SHIFT_WORK)_fault/scan_shift.log
	@echo "scan-shift: the exchanged links were caught"

.PHONY: cts route final

# Clock tree, timing repair and routing
# Each session loads one corner. With SS and FF loaded together, the register clock gets the slow latency up to its
# gate at FF too, which moves the register clock gate to the wrong net and shows false hold misses into csr_clk.
# Repair therefore runs in three passes: slew, setup and hold at SS, hold at FF, and setup and hold at SS again for
# what the FF pass took.
cts: $(DESIGN_DIR)/5_cts.odb
route: $(DESIGN_DIR)/6_1_grt.odb
final: $(DESIGN_DIR)/6_final.odb

$(DESIGN_DIR)/5_1_cts.odb: $(DESIGN_DIR)/4_scan.odb $(STAMP_DIR)/cts
	set -o pipefail; FLOW_CORNERS=SS $(OPENROAD) flow/cts.tcl 2>&1 | tee $(DESIGN_DIR)/logs/5_1_cts.log | $(PROGRESS)

$(DESIGN_DIR)/5_2_repair_ss.odb: $(DESIGN_DIR)/5_1_cts.odb $(STAMP_DIR)/cts_repair
	set -o pipefail; FLOW_CORNERS=SS REPAIR_INPUT=5_1_cts REPAIR_OUTPUT=5_2_repair_ss REPAIR_STEPS="design setup hold" \
	    $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(DESIGN_DIR)/logs/5_2_repair_ss.log | $(PROGRESS)

$(DESIGN_DIR)/5_3_repair_ff.odb: $(DESIGN_DIR)/5_2_repair_ss.odb $(STAMP_DIR)/cts_repair
	set -o pipefail; FLOW_CORNERS=FF REPAIR_INPUT=5_2_repair_ss REPAIR_OUTPUT=5_3_repair_ff REPAIR_STEPS="hold" \
	    $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(DESIGN_DIR)/logs/5_3_repair_ff.log | $(PROGRESS)

$(DESIGN_DIR)/5_cts.odb: $(DESIGN_DIR)/5_3_repair_ff.odb $(STAMP_DIR)/cts_repair
	set -o pipefail; FLOW_CORNERS=SS REPAIR_INPUT=5_3_repair_ff REPAIR_OUTPUT=5_cts REPAIR_STEPS="setup hold" \
	    $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(DESIGN_DIR)/logs/5_4_repair_ss.log | $(PROGRESS)

$(DESIGN_DIR)/6_1_grt.odb: $(DESIGN_DIR)/5_cts.odb $(STAMP_DIR)/route
	set -o pipefail; FLOW_CORNERS=SS $(OPENROAD) flow/route.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_1_grt.log | $(PROGRESS)

$(DESIGN_DIR)/6_2_route.odb: $(DESIGN_DIR)/6_1_grt.odb $(STAMP_DIR)/detail_route
	set -o pipefail; $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_2_route.log | $(PROGRESS)

# Timing ECO on the routed design
# A round extracts the routed wires, and six passes of one mode and one corner each repair them, as sign-off times
# them: hold in shift mode at SS, TT and FF, with a buffer on each port that shares its net, then hold in functional
# mode at FF and TT, and slew, setup and hold at SS. With several corners loaded, the port budgets count from a
# register that is nearest the mean at every corner together, not at each one, and hold misses at the register port
# in shift mode went unseen. Each pass routes the nets that it changed again globally, and the round ends by routing
# them in detail with the rest of the wiring kept. The second round repairs what the new wires of the first left.
# When the detailed router stops on a kept pin without an access point (DRT-1231) or on a kept net left open
# (DRT-0206), the attempt is repeated in a new session with that net unrouted as well, since a second try in the same
# session breaks its connectivity check.
ECO_ROUTE_ATTEMPTS := 1 2 3 4 5
export SDC_SHIFT := $(CURDIR)/constraints/shift.sdc
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_CELLS
ECO_PASSES := shift:SS:ports_hold shift:TT:hold shift:FF:hold func:FF:$(if $(CLOCK_ECO),design_)hold \
    func:TT:$(if $(CLOCK_ECO),design_)hold func:SS:design_setup_hold
# The final revision takes a third round: each round's detailed routing took 18 to 24 ps of the setup slack that its
# repair had left there (runs final-eco-2 and final-signoff-3), and a round that changes fewer nets loses less.
ECO_ROUNDS := 1 2 $(if $(CLOCK_ECO),3)

# A pass: round, index, input database, mode:corners:steps (corners joined by +), and for the closing rounds their
# stamp and settings.
define eco_pass
$(DESIGN_DIR)/6_eco_$(1)_$(2).odb: $(3) $(DESIGN_DIR)/eco_$(1).spef $(STAMP_DIR)/eco $(5)
	set -o pipefail; ECO_MODE=$(word 1,$(subst :, ,$(4))) FLOW_CORNERS="$(subst +, ,$(word 2,$(subst :, ,$(4))))" \
	    ECO_STEPS="$(subst _, ,$(word 3,$(subst :, ,$(4))))" ECO_INPUT=$(basename $(notdir $(3))) \
	    ECO_OUTPUT=6_eco_$(1)_$(2) ECO_SPEF=eco_$(1).spef $(6) \
	    $(OPENROAD) flow/eco.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_3_eco_$(1)_$(2).log | $(PROGRESS)
endef
define eco_round
$(DESIGN_DIR)/eco_$(1).spef: $(2) $(STAMP_DIR)/extract
	set -o pipefail; EXTRACT_INPUT=$(basename $(notdir $(2))) EXTRACT_OUTPUT=eco_$(1) $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_extract_$(1).log | $(PROGRESS)
$(foreach index,1 2 3 4 5 6,$(eval $(call eco_pass,$(1),$(index),$(if $(filter 1,$(index)),$(2),$(DESIGN_DIR)/6_eco_$(1)_$(shell expr $(index) - 1).odb),$(word $(index),$(ECO_PASSES)))))
$(call eco_detail_route,$(1),6_eco_$(1)_6)
endef
define eco_detail_route
$(DESIGN_DIR)/6_eco_$(1)_route.odb: $(DESIGN_DIR)/$(2).odb $(STAMP_DIR)/eco_route
	set -o pipefail; rm -f $(DESIGN_DIR)/eco_$(1)_failed.txt; \
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	  log=$(DESIGN_DIR)/logs/6_4_eco_$(1)_route_$$$$attempt.log; \
	  ECO_INPUT=$(2) ECO_OUTPUT=6_eco_$(1)_route ECO_FAILED_NETS=$(DESIGN_DIR)/eco_$(1)_failed.txt \
	      $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $$$$log | $(PROGRESS) && exit 0; \
	  sed -n -e 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$$$/\1/p' \
	      -e 's/^Error: checkConnectivity break, net \(.*\)$$$$/\1/p' $$$$log > $(DESIGN_DIR)/eco_$(1)_new.txt; \
	  test -s $(DESIGN_DIR)/eco_$(1)_new.txt || exit 1; \
	  cat $(DESIGN_DIR)/eco_$(1)_new.txt >> $(DESIGN_DIR)/eco_$(1)_failed.txt; \
	done; exit 1
endef

# Clock ECO round of the final revision
# The routed design is extracted, its tree's branches are hung again (flow/eco_clock.tcl), and the changed nets are
# routed in detail as in a timing ECO round. The timing ECO's first round then starts from that design.
ifneq ($(CLOCK_ECO),)
$(DESIGN_DIR)/eco_0.spef: $(DESIGN_DIR)/6_2_route.odb $(STAMP_DIR)/extract
	set -o pipefail; EXTRACT_INPUT=6_2_route EXTRACT_OUTPUT=eco_0 $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_extract_0.log | $(PROGRESS)
$(DESIGN_DIR)/6_eco_0_clock.odb: $(DESIGN_DIR)/6_2_route.odb $(DESIGN_DIR)/eco_0.spef $(STAMP_DIR)/eco_clock
	set -o pipefail; FLOW_CORNERS=SS ECO_INPUT=6_2_route ECO_OUTPUT=6_eco_0_clock ECO_SPEF=eco_0.spef \
	    $(OPENROAD) flow/eco_clock.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_3_eco_0_clock.log | $(PROGRESS)
$(eval $(call eco_detail_route,0,6_eco_0_clock))
ECO_START := $(DESIGN_DIR)/6_eco_0_route.odb
else
ECO_START := $(DESIGN_DIR)/6_2_route.odb
endif
$(eval $(call eco_round,1,$(ECO_START)))
$(eval $(call eco_round,2,$(DESIGN_DIR)/6_eco_1_route.odb))
$(eval $(call eco_round,3,$(DESIGN_DIR)/6_eco_2_route.odb))
ECO_LAST := $(DESIGN_DIR)/6_eco_$(lastword $(ECO_ROUNDS))_route.odb

# Output pin buffers of both revisions
# After the last timing ECO round, each output port whose driver stands far from its pin gets a buffer beside the pin
# (flow/eco_port_buffers.tcl), and the changed nets are routed in detail as in a timing ECO round. The slew ECO and,
# in the final revision, the closing rounds follow: on release-3's final revision (trial ports-1), the buffers put
# last left -0.5 ps of hold at FF in shift mode from csr_awvalid, whose port net the detailed routing had routed again.
$(DESIGN_DIR)/6_eco_ports.odb: $(ECO_LAST) $(STAMP_DIR)/eco_ports
	set -o pipefail; ECO_INPUT=$(basename $(notdir $<)) ECO_OUTPUT=6_eco_ports \
	    $(OPENROAD) flow/eco_port_buffers.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_3_eco_ports.log | $(PROGRESS)
$(eval $(call eco_detail_route,ports,6_eco_ports))
ECO_LAST := $(DESIGN_DIR)/6_eco_ports_route.odb

# Slew ECO of both revisions
# The routed design with the pin buffers is extracted, the nets with a load above the slew threshold on the extracted
# wires at SS and FF are split (flow/eco_slew.tcl), and the changed nets are routed in detail; with no net to split,
# nothing is routed again. The final revision has had it since runs final-signoff-3 and final-signoff-5 found slew
# misses after its ECO rounds. The base takes it with the pin buffers, whose routing moves other wires too: on release-3's base (trial ports-1) it lengthened scan_in_net_0 from
# 26.6 to 29.2 fF, and the scan input of link_out_data[511] read 321.6 ps of slew at SS against the 320 ps limit.
$(DESIGN_DIR)/eco_4.spef: $(ECO_LAST) $(STAMP_DIR)/extract
	set -o pipefail; EXTRACT_INPUT=$(basename $(notdir $<)) EXTRACT_OUTPUT=eco_4 $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_extract_4.log | $(PROGRESS)
$(DESIGN_DIR)/6_eco_4_slew.odb: $(ECO_LAST) $(DESIGN_DIR)/eco_4.spef $(STAMP_DIR)/eco_slew
	set -o pipefail; FLOW_CORNERS="SS FF" ECO_INPUT=$(basename $(notdir $<)) ECO_OUTPUT=6_eco_4_slew \
	    ECO_SPEF=eco_4.spef $(OPENROAD) flow/eco_slew.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_3_eco_4_slew.log | $(PROGRESS)
$(eval $(call eco_detail_route,4,6_eco_4_slew))
ECO_LAST := $(DESIGN_DIR)/6_eco_4_route.odb

# Closing ECO rounds of both revisions
# The slew ECO's routed design is extracted, and five passes repair it as sign-off times it: hold in shift and
# functional mode at FF, with a margin of ECO_CLOSE_HOLD_MARGIN on the paths inside the block (flow/config.mk), the
# port nets and the nets of the input ports' buffers kept; then hold on the paths from input ports on clk to the same
# margin in functional and then in shift mode, with SS and FF loaded together, so that a register pin takes a buffer
# only where its setup at SS keeps ECO_INPUT_SETUP_MARGIN (flow/eco_input_hold.tcl); then setup at SS by swapping
# cells' threshold voltages and sizes on the extracted wires (flow/eco_sizing.tcl), last, so that it sees what the
# hold buffers took. The functional input pass comes first, because the shift pass cannot see the 400 ps budget that
# functional mode gives scan_in: on copies of release-6's base, the functional pass took 102 pins, among them the
# scan inputs behind scan_in, and the shift pass after it only csr_rvalid's, whose functional paths are on csr_clk.
# The nets of the hold buffers and of the resized cells are routed in detail. A second round does the same on the first one's routed
# and extracted design; a pass that finds nothing to repair changes nothing, and a round that changed nothing is not
# routed again. The base takes the closing rounds too: without them, nothing repaired its hold after the pin buffers
# and the slew ECO, and it ended at +1.2 ps at FF (run release-4). Run release-5's base, whose closing rounds had no
# setup pass and put hold buffers on input port paths, read -72.6 ps of setup at SS on one of those (flow/eco.tcl,
# "Keep the input ports' paths"). A functional pass with SS and FF loaded together read hold misses of -87.5 ps and
# -121.0 ps that sign-off, one corner at a time, does not see, and added 305 buffers on the base and 617 on the final
# revision (the record of trial hold-1).
# The final revision's setup swaps: on the build of run release-2, the third round's setup repair met RSZ-0074 and
# ended on the resizer's estimates at +20.1 ps, and sign-off then found -22.8 ps at SS on clock gate enables and
# -5.0 ps of hold at FF on rst_n; the buffering repairs of each round had lost 28 to 43 ps once routed. Closing rounds
# with the resizer's own sizing and pin swaps took that build to -9.4 ps and then back to -22.4 ps, since the resizer
# estimates the nets of each cell that it changes again, below their extracted loads; the swaps on the extracted
# wires took the latter to +20.1 ps in the same session.
# Release 1.3 (run release-6) kept the input ports' paths at the timing ECO rounds' 2 ps margin: they ended at +0.8 ps
# at FF on the base and +2.2 ps on the final revision, on 83 and 16 register pins under 6 ps.
ECO_CLOSE_PASSES := shift:FF:keepports_keepinputs_hold func:FF:keepports_keepinputs_hold \
    $(if $(filter 1,$(ECO_INPUT_HOLD)),func:SS+FF:keepports_inputhold shift:SS+FF:keepports_inputhold) func:SS:sizing
ECO_CLOSE_SETTINGS := ECO_HOLD_MARGIN=$(ECO_CLOSE_HOLD_MARGIN) ECO_HOLD_CELLS='$(ECO_CLOSE_HOLD_CELLS)' \
    ECO_INPUT_SETUP_MARGIN=$(ECO_INPUT_SETUP_MARGIN)
$(eval $(call stage_stamp,eco_close,flow/eco.tcl flow/eco_sizing.tcl flow/eco_input_hold.tcl constraints/shift.sdc $(FLOW_SCRIPTS),ECO_CLOSE_HOLD_MARGIN ECO_CLOSE_HOLD_CELLS ECO_INPUT_SETUP_MARGIN ECO_CLOSE_PASSES))
define eco_close_round
$(DESIGN_DIR)/eco_$(1).spef: $(2) $(STAMP_DIR)/extract
	set -o pipefail; EXTRACT_INPUT=$(basename $(notdir $(2))) EXTRACT_OUTPUT=eco_$(1) $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_extract_$(1).log | $(PROGRESS)
$(foreach index,$(shell seq $(words $(ECO_CLOSE_PASSES))),$(eval $(call eco_pass,$(1),$(index),$(if $(filter 1,$(index)),$(2),$(DESIGN_DIR)/6_eco_$(1)_$(shell expr $(index) - 1).odb),$(word $(index),$(ECO_CLOSE_PASSES)),$(STAMP_DIR)/eco_close,$(ECO_CLOSE_SETTINGS))))
$(call eco_detail_route,$(1),6_eco_$(1)_$(words $(ECO_CLOSE_PASSES)))
endef
# Hold buffer recovery
# With ECO_HOLD_RECOVERY = 1, the slew ECO's routed design is extracted, and the hold buffers that repair inserted are
# measured in functional mode and then in shift mode, with SS, TT and FF loaded (flow/eco_hold_recovery.tcl). A buffer
# whose worst hold slack through it, less its own delay, stays at or above ECO_RECOVERY_MARGIN at every corner in both
# modes is removed, and its joined net is routed in detail as in a timing ECO round. On release-7's final revision,
# 479 of the 3,116 hold cells (48.9 um2) kept more than 6 ps at every corner in both modes with their delay taken out.
ifeq ($(ECO_HOLD_RECOVERY),1)
$(eval $(call stage_stamp,eco_recovery,flow/eco_recovery.tcl flow/eco_hold_recovery.tcl constraints/shift.sdc $(FLOW_SCRIPTS),ECO_RECOVERY_MARGIN))
$(DESIGN_DIR)/eco_r.spef: $(ECO_LAST) $(STAMP_DIR)/extract
	set -o pipefail; EXTRACT_INPUT=$(basename $(notdir $<)) EXTRACT_OUTPUT=eco_r $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_extract_r.log | $(PROGRESS)
$(DESIGN_DIR)/hold_recovery_func.txt: $(ECO_LAST) $(DESIGN_DIR)/eco_r.spef $(STAMP_DIR)/eco_recovery
	set -o pipefail; ECO_MODE=func FLOW_CORNERS="SS TT FF" ECO_INPUT=$(basename $(notdir $<)) ECO_SPEF=eco_r.spef \
	    RECOVERY_STEP=measure RECOVERY_FIGURES=$@.new $(OPENROAD) flow/eco_recovery.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_eco_r_measure.log | $(PROGRESS)
	mv $@.new $@
$(DESIGN_DIR)/6_eco_r_1.odb: $(ECO_LAST) $(DESIGN_DIR)/eco_r.spef $(DESIGN_DIR)/hold_recovery_func.txt $(STAMP_DIR)/eco_recovery
	set -o pipefail; ECO_MODE=shift FLOW_CORNERS="SS TT FF" ECO_INPUT=$(basename $(notdir $<)) ECO_SPEF=eco_r.spef \
	    RECOVERY_STEP=remove RECOVERY_FIGURES=$(DESIGN_DIR)/hold_recovery_func.txt ECO_OUTPUT=6_eco_r_1 \
	    ECO_RECOVERY_MARGIN=$(ECO_RECOVERY_MARGIN) $(OPENROAD) flow/eco_recovery.tcl 2>&1 \
	    | tee $(DESIGN_DIR)/logs/6_3_eco_r_remove.log | $(PROGRESS)
$(eval $(call eco_detail_route,r,6_eco_r_1))
ECO_LAST := $(DESIGN_DIR)/6_eco_r_route.odb
endif
$(eval $(call eco_close_round,5,$(ECO_LAST)))
$(eval $(call eco_close_round,6,$(DESIGN_DIR)/6_eco_5_route.odb))
ECO_LAST := $(DESIGN_DIR)/6_eco_6_route.odb

$(DESIGN_DIR)/6_2_route_eco.odb: $(ECO_LAST)
	cp $< $@

$(DESIGN_DIR)/6_final.odb: $(DESIGN_DIR)/6_2_route_eco.odb $(STAMP_DIR)/fill
	set -o pipefail; $(OPENROAD) flow/fill.tcl 2>&1 | tee $(DESIGN_DIR)/logs/6_3_fill.log | $(PROGRESS)
	set -o pipefail; for script in $(FINAL_EXTRA); do \
	  $(OPENROAD) $$script 2>&1 | tee -a $(DESIGN_DIR)/logs/6_3_fill.log | $(PROGRESS) || exit 1; \
	done

$(DESIGN_DIR)/6_final.def $(DESIGN_DIR)/6_final.v: $(DESIGN_DIR)/6_final.odb ;

.PHONY: paths

# Worst paths of a database after the clock tree, one corner per session
PATHS_ODB ?= $(DESIGN_DIR)/5_cts.odb
PATHS_CORNER ?= SS

paths: $(PATHS_ODB)
	mkdir -p $(DESIGN_DIR)/reports
	set -o pipefail; PATHS_ODB=$(abspath $(PATHS_ODB)) FLOW_CORNERS=$(PATHS_CORNER) THREADS=$(REPORT_THREADS) $(OPENROAD) \
	    flow/report_paths.tcl 2>&1 | tee $(DESIGN_DIR)/reports/paths_$(basename $(notdir $(PATHS_ODB)))_$(PATHS_CORNER).txt | $(PROGRESS)

.PHONY: pictures

# Routed layout and global-route congestion pictures for the documents
# The GUI draws offscreen. The pictures are committed under doc/figures, the final revision's with the prefix final_.
PICTURE_PREFIX := $(if $(filter final,$(REVISION)),final_)
PICTURES := doc/figures/$(PICTURE_PREFIX)routed.png doc/figures/$(PICTURE_PREFIX)congestion.png

pictures: $(DESIGN_DIR)/6_final.odb
	set -o pipefail; QT_QPA_PLATFORM=offscreen PICTURE=routed PICTURE_PNG=$(CURDIR)/doc/figures/$(PICTURE_PREFIX)routed.png \
	    THREADS=$(REPORT_THREADS) $(OPENROAD) flow/pictures.tcl 2>&1 | $(PROGRESS)
	set -o pipefail; QT_QPA_PLATFORM=offscreen PICTURE=congestion PICTURE_PNG=$(CURDIR)/doc/figures/$(PICTURE_PREFIX)congestion.png \
	    THREADS=$(REPORT_THREADS) $(OPENROAD) flow/pictures.tcl 2>&1 | $(PROGRESS)
