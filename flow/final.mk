# FINAL VIEWS
# The database, DEF, netlists, abstract and SDC come from one session, then each corner's SPEF and Liberty
# view from a session of its own.
VIEW_CORNERS = slow typ fast
FINAL_KEY := $(call key,flow/load.tcl flow/final.tcl,$(ECO_KEY) $(VIEW_CORNERS))

.PHONY: final gds
final: $(call stamp,final,$(FINAL_KEY))

$(call stamp,final,$(FINAL_KEY)): $(call stamp,eco,$(ECO_KEY))
	$(call run,final)
	for corner in $(VIEW_CORNERS); do \
	    CORNERS=$$corner VIEW_CORNER=$$corner /usr/bin/time -f "final $$corner: %e s, %M kB" \
	        $(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/final_$$corner.log || exit 1; \
	done
	$(call record,final,$(FINAL_KEY))

# GDS
# The kit's seal ring is drawn to the die that the DEF gives, the cells' layouts replace their abstracts,
# and the fill goes into the top cell last.
KLAYOUT_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_FILES = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
GDS_KEY := $(call key,flow/stream.py flow/fill.py,$(FINAL_KEY) $(GDS_FILES))
die_options = awk '/^UNITS DISTANCE MICRONS/ {units = $$4} \
    /^DIEAREA/ {printf "-rd offset_x=%g -rd offset_y=%g -rd width=%g -rd height=%g", \
    $$3 / units, $$4 / units, ($$7 - $$3) / units, ($$8 - $$4) / units}' $(RESULTS)/final.def

gds: $(call stamp,gds,$(GDS_KEY))

$(call stamp,gds,$(GDS_KEY)): $(call stamp,final,$(FINAL_KEY))
	mkdir -p $(LOGS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_DIR) klayout -n sg13g2 -zz -r $(KLAYOUT_DIR)/tech/scripts/sealring.py \
	    $$($(die_options)) -rd output=$(RESULTS)/sealring.gds 2>&1 | tee $(LOGS)/sealring.log
	/usr/bin/time -f "stream: %e s, %M kB" klayout -zz -r flow/stream.py -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(RESULTS)/final.def -rd lef_files="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	    -rd in_files="$(GDS_FILES)" -rd seal_file=$(RESULTS)/sealring.gds \
	    -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd out_file=$(RESULTS)/final_unfilled.gds 2>&1 | tee $(LOGS)/stream.log
	/usr/bin/time -f "fill: %e s, %M kB" klayout -zz -r flow/fill.py -rd design_name=$(DESIGN_NAME) \
	    -rd in_file=$(RESULTS)/final_unfilled.gds -rd out_file=$(RESULTS)/final.gds \
	    -rd threads=$(NUM_CORES) 2>&1 | tee $(LOGS)/fill.log
	$(call record,gds,$(GDS_KEY))
