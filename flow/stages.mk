include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
NUM_CORES ?= 4
export NUM_CORES
export FLOW_DIR

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
       WORK_HOME=$(abspath $(FLOW_DIR))/orfs NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)"
ORFS_RESULTS = $(abspath $(FLOW_DIR))/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
ORFS_REPORTS = $(abspath $(FLOW_DIR))/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# CONTENT KEYS
# Each stage is keyed by the content of its inputs and by the key of the stage before it,
# so a stage reruns exactly when something it reads has changed.
key = $(shell (echo $(2); cat /dev/null $(1)) | sha256sum | cut -c1-16)

SYNTH_SETTINGS = $(SYNTH_HDL_FRONTEND) $(SYNTH_HIERARCHICAL) $(ABC_AREA) $(ABC_CLOCK_PERIOD_IN_PS) \
                 $(DONT_USE_CELLS) $(LIB_FILES) $(ADDITIONAL_LEFS)
SYNTH_KEY := $(call key,$(VERILOG_FILES),$(SYNTH_SETTINGS))
FLOORPLAN_SETTINGS = $(REMOVE_ABC_BUFFERS) $(PAD_RING_DEPTH) $(CORE_WIDTH) $(CORE_HEIGHT) $(DIE_SIZE) $(MACRO_HALO) \
                     $(RING_CHANNEL) $(STACK_CHANNEL) $(LANE_DENSITY) $(SPINE_WIDTH) $(RC_SCALES)
FLOORPLAN_KEY := $(call key,flow/load.tcl flow/wire_rc.tcl flow/floorplan.tcl $(wildcard constraints/*.sdc),$(SYNTH_KEY) $(FLOORPLAN_SETTINGS))
SCAN_KEY := $(call key,flow/load.tcl flow/scan_replace.tcl,$(FLOORPLAN_KEY))
PDN_KEY := $(call key,flow/load.tcl flow/pdn.tcl,$(SCAN_KEY) $(CORE_POWER_MW))
PLACE_KEY := $(call key,flow/load.tcl flow/repair.tcl flow/report.tcl flow/place.tcl flow/scan_stitch.tcl \
             flow/report_place.tcl flow/image.tcl,$(PDN_KEY) $(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
             $(SCAN_CHAINS) $(TIE_GROUP_SPAN) $(TIE_MAX_LOADS))
CTS_KEY := $(call key,flow/load.tcl flow/repair.tcl flow/report.tcl flow/clock_nets.tcl flow/cts.tcl,$(PLACE_KEY) $(CTS_CLUSTER_SIZE) \
           $(CTS_BUF_LIST) $(CTS_ROOT_BUF) $(CTS_CLUSTER_DIAMETER) $(CTS_BUF_DISTANCE) $(CTS_MEMORY_LEAD) $(HOLD_SLACK_MARGIN))
GROUTE_KEY := $(call key,flow/load.tcl flow/report.tcl flow/repair.tcl flow/clock_nets.tcl flow/groute.tcl flow/image_groute.tcl \
              $(SDC_FILE) $(SHIFT_SDC_FILE),$(CTS_KEY) $(ROUTING_LAYER_ADJUSTMENTS) $(ROUTE_HOLD_MARGIN) $(REGISTER_HOLD_MARGIN) \
              $(SCAN_HOLD_MARGIN) $(GROUTE_HOLD_MARGIN) $(ROUTE_SETUP_FLOOR) $(ROUTE_SETUP_MARGIN) $(MEMORY_INPUT_REACH) $(MEMORY_INPUT_BUFFER))
DROUTE_KEY := $(call key,flow/load.tcl flow/report.tcl flow/repair.tcl flow/droute.tcl flow/image_droute.tcl,$(GROUTE_KEY) \
              $(ROUTE_FILL_CELLS))
ECO_KEY := $(call key,flow/load.tcl flow/report.tcl flow/eco.tcl $(SDC_FILE) $(SHIFT_SDC_FILE),$(DROUTE_KEY) \
           $(ECO_HOLD_MARGIN) $(ROUTE_FILL_CELLS))

STAMPS = $(FLOW_DIR)/stamps
RESULTS = $(FLOW_DIR)/results
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports
stamp = $(STAMPS)/$(1)-$(2)

define record
	rm -f $(STAMPS)/$(1)-*
	touch $(STAMPS)/$(1)-$(2)
endef

# SYNTHESIS
.PHONY: synth
synth: $(call stamp,synth,$(SYNTH_KEY))

$(call stamp,synth,$(SYNTH_KEY)):
	mkdir -p $(STAMPS)
	rm -rf $(FLOW_DIR)/orfs
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(ORFS_RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/synth_stat.txt
	$(call record,synth,$(SYNTH_KEY))

# OWN STAGES
# Each reads the database of the stage before and writes its own.
run = mkdir -p $(LOGS) $(REPORTS) && /usr/bin/time -f "$(1): %e s, %M kB" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log

.PHONY: floorplan place cts groute droute eco
floorplan: $(call stamp,floorplan,$(FLOORPLAN_KEY))

$(call stamp,floorplan,$(FLOORPLAN_KEY)): $(call stamp,synth,$(SYNTH_KEY))
	$(call run,floorplan)
	$(call record,floorplan,$(FLOORPLAN_KEY))

$(call stamp,scan_replace,$(SCAN_KEY)): $(call stamp,floorplan,$(FLOORPLAN_KEY))
	$(call run,scan_replace)
	$(call record,scan_replace,$(SCAN_KEY))

$(call stamp,pdn,$(PDN_KEY)): $(call stamp,scan_replace,$(SCAN_KEY))
	$(call run,pdn)
	$(call record,pdn,$(PDN_KEY))

place: $(call stamp,place,$(PLACE_KEY))

$(call stamp,place,$(PLACE_KEY)): $(call stamp,pdn,$(PDN_KEY))
	$(call run,place)
	$(call run,report_place)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/image.tcl > $(LOGS)/image.log 2>&1
	$(call record,place,$(PLACE_KEY))

cts: $(call stamp,cts,$(CTS_KEY))

$(call stamp,cts,$(CTS_KEY)): $(call stamp,place,$(PLACE_KEY))
	$(call run,cts)
	$(call record,cts,$(CTS_KEY))

# The router's congestion table gives the overflow of the full route, and each incremental route that
# ends congested says so (GRT-0115); both go into the stage summary. Detailed routing starts only from a
# global route without overflow, with hold met and setup within ROUTE_SETUP_FLOOR in both modes. A
# script error leaves the picture's GUI session open, hence the time limit.
groute: $(call stamp,groute,$(GROUTE_KEY))

$(call stamp,groute,$(GROUTE_KEY)): $(call stamp,cts,$(CTS_KEY))
	$(call run,groute)
	awk '/Final congestion report/ {final = 1} final && /^Total/ {overflow = $$NF} /GRT-0115/ {congested++} \
	    END {print "overflow " overflow; print "incremental routes ending congested " congested + 0}' \
	    $(LOGS)/groute.log >> $(REPORTS)/groute_summary.txt
	awk '$$1 ~ /^(func|shift)$$/ && ($$3 < $(ROUTE_SETUP_FLOOR) || $$5 < 0) {print "groute: timing too far off to route: " $$0; bad = 1} \
	    /^overflow/ && $$2 != 0 {print "groute: overflow " $$2; bad = 1} END {exit bad}' $(REPORTS)/groute_summary.txt
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui flow/image_groute.tcl \
	    > $(LOGS)/image_groute.log 2>&1
	$(call record,groute,$(GROUTE_KEY))

# The router's own count of violations after its last iteration goes into the stage summary.
droute: $(call stamp,droute,$(DROUTE_KEY))

$(call stamp,droute,$(DROUTE_KEY)): $(call stamp,groute,$(GROUTE_KEY))
	$(call run,droute)
	awk '/Number of violations/ {violations = $$NF} END {print "router violations " violations}' \
	    $(LOGS)/droute.log >> $(REPORTS)/droute_summary.txt
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui flow/image_droute.tcl \
	    > $(LOGS)/image_droute.log 2>&1
	$(call record,droute,$(DROUTE_KEY))

# The routed parasitics come from a session of their own, and the repair reads them. Without a residue
# the repair copies the routed database. Either way the result is extracted and timed again.
eco: $(call stamp,eco,$(ECO_KEY))

$(call stamp,eco,$(ECO_KEY)): $(call stamp,droute,$(DROUTE_KEY))
	mkdir -p $(LOGS) $(REPORTS)
	ECO_STEP=extract $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_extract.log 2>&1
	export ECO_STEP=repair; $(call run,eco)
	ECO_STEP=check $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_check.log 2>&1
	ECO_STEP=report $(OPENROAD) flow/eco.tcl > $(LOGS)/eco_report.log 2>&1
	awk '/ECO residue|Nets whose cells changed|Signal nets whose wires/ {print} /Number of violations/ {violations = $$NF; routed = 1} \
	    END {if (routed) print "router violations " violations}' $(LOGS)/eco.log >> $(REPORTS)/eco_summary.txt
	$(call record,eco,$(ECO_KEY))

# The picture of the ECO's routed database, which the ECO stage itself does not draw: make image-eco.
.PHONY: image-eco
image-eco:
	IMAGE_STAGE=eco QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui flow/image_droute.tcl \
	    > $(LOGS)/image_eco.log 2>&1

# CHECKS
# ci-flow fails on an unconstrained endpoint (report_place), a constraint that matches nothing,
# an illegal macro placement or an unconnected supply (pdn, place and check-floorplan).
.PHONY: check-floorplan ci-flow early
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

CHECK_ODB ?= $(RESULTS)/5_place.odb

ci-flow: place
	! grep -H "WARNING STA-[0-9]*\].* not found" $(LOGS)/*.log
	$(MAKE) -f flow/stages.mk check-floorplan

early: place
	signoff run signoff/loches.toml --early $(RESULTS)/5_place.odb

include flow/final.mk
