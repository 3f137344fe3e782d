SIGNOFF_CONFIG := signoff/loches.toml
JOBS ?= 4

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

KIT_VERILOG := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := -v $(KIT_VERILOG)/sg13g2_stdcell.v \
              -v $(KIT_VERILOG)/sg13g2_io.v \
              -v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              -v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              -y $(KIT_SRAM)

CI_STEPS := lint bench fourstate tick-sim ci-flow early scan-sim

.PHONY: ci lint bench fourstate tick-sim scan-sim targets signoff

# CHECKS
ci:
	@passed=0; \
	failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "make $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

lint:
	verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL scripts/lint.vlt \
	    --top-module loches $(RTL) $(KIT_MODELS)

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench -j $(JOBS)

fourstate:
	scripts/fourstate.sh design.json

tick-sim:
	scripts/tick_schedule.sh

# PLACED DATABASE
scan-sim: place
	JOBS=$(JOBS) scripts/scan_shift.sh $(FLOW_DIR)/results/5_place.odb $(FLOW_DIR)/reports/scan_chains.txt

# Skew and insertion delay, and with them the 1PPS delay, are measured only once the clock tree
# exists, so this fails on the placed database.
TARGETS_ODB ?= $(FLOW_DIR)/results/5_place.odb

targets: place
	JOBS=$(JOBS) TARGETS_SPEF=$(TARGETS_SPEF) scripts/check_targets.sh $(TARGETS_ODB)

# SIGN-OFF
# Every step runs, whatever the one before gave, so that one pass reports every check. signoff's own
# verdict is OPEN, with exit status 0, while each of its failures stands in signoff/pending.
FINAL = $(FLOW_DIR)/results/final.odb
SIGNOFF_OUT := build/signoff/loches
SIGNOFF_STEPS := signoff-run scan-sim-final fourstate em-report ir-report bist-final trunk-width targets-final \
                 pps-corners clock-report
FLOW_JOBS ?= 8

signoff:
	$(MAKE) --no-print-directory gds NUM_CORES=$(FLOW_JOBS)
	@passed=0; \
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	        echo "signoff step $$step passed"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "signoff step $$step failed"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-run scan-sim-final em-report density ir-report bist-final trunk-width targets-final pps-corners clock-report \
        pad-list compare-views hold-loss

# SIGNOFF_ARGS passes options to signoff, such as --record for the run whose figures runs/signoff.csv keeps.
signoff-run:
	mkdir -p build
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(JOBS) $(SIGNOFF_ARGS) > build/signoff.log 2>&1; \
	    status=$$?; cat build/signoff.log; exit $$status

scan-sim-final:
	SCAN_OUT=build/scan-final JOBS=$(JOBS) scripts/scan_shift.sh $(FINAL) $(FLOW_DIR)/reports/scan_chains.txt

# EM and IR at 1.25 times the peak power, which is the power check's figure for the sustained workload
em-report density:
	DENSITY_OUT=build/em-report scripts/check_density.sh $(SIGNOFF_OUT)

ir-report:
	IR_OUT=build/ir-report scripts/ir_report.sh $(FINAL) $(SIGNOFF_OUT)

# Memory BIST through the pins of the final netlist. BIST_FAULT names a fault to plant in a macro.
BIST_OUT ?= build/bist-final

bist-final:
	BIST_OUT=$(BIST_OUT) JOBS=$(JOBS) scripts/bist_final.sh $(FLOW_DIR)/results/final.v

trunk-width:
	scripts/check_trunk_width.sh $(FINAL)

targets-final:
	TARGETS_OUT=build/targets-final JOBS=$(JOBS) TARGETS_SPEF=$(FLOW_DIR)/results/final_slow.spef \
	    scripts/check_targets.sh $(FINAL)

# The board calibrates the 1PPS delay, so it is reported at every corner.
pps-corners:
	PPS_OUT=build/pps-corners JOBS=$(JOBS) scripts/pps_corners.sh $(FLOW_DIR)/results

# Insertion delay and skew of each clock, and each memory clock pin's lead over its writers
clock-report:
	CLOCK_OUT=build/clock-report JOBS=$(JOBS) scripts/clock_report.sh $(FLOW_DIR)/results

pad-list:
	mkdir -p build/pad-list
	PADS_ODB=$(FINAL) PADS_OUT=build/pad-list/pads.rst openroad -no_init -no_splash -exit scripts/pad_list.tcl

# The hand-off Liberty views of this build against those of another (VIEWS_BEFORE names its results folder),
# arc by arc at each corner
VIEWS_BEFORE ?=
compare-views:
	test -n "$(VIEWS_BEFORE)" || { echo "VIEWS_BEFORE names the results folder to compare with"; exit 1; }
	mkdir -p build/compare-views
	status=0; \
	for corner in slow typ fast; do \
	    echo "== $$corner"; \
	    python3 scripts/compare_views.py $(VIEWS_BEFORE)/final_$$corner.lib $(FLOW_DIR)/results/final_$$corner.lib \
	        || status=1; \
	done > build/compare-views/views.txt; \
	cat build/compare-views/views.txt; exit $$status

# Hold lost by each class of endpoint between the placement parasitics of the global-routed database,
# on which the hold repair before routing works, and the routed extraction: a report with no limit of
# its own, from which flow/config.mk takes ROUTE_HOLD_MARGIN and REGISTER_HOLD_MARGIN.
hold-loss:
	rm -rf build/hold-loss && mkdir -p build/hold-loss
	for stage in groute routed; do \
	    HOLD_LOSS_RESULTS=$(abspath $(FLOW_DIR))/results HOLD_LOSS_STAGE=$$stage HOLD_LOSS_OUT=build/hold-loss \
	    HOLD_LOSS_LIMIT=0.8 $(MAKE) --no-print-directory -f scripts/hold_loss.mk session \
	        FLOW_DIR=build/hold-loss/flow JOBS=$(JOBS) > build/hold-loss/$$stage.log 2>&1 \
	        || { tail -20 build/hold-loss/$$stage.log; exit 1; }; \
	done
	python3 scripts/hold_loss.py build/hold-loss 0.35 > build/hold-loss/loss.txt; status=$$?; \
	    cat build/hold-loss/loss.txt; exit $$status

# FLOW
-include flow/flow.mk
