# FLOW
# The rules run in a make of their own, so that the flow's settings stay out of the top Makefile.
FLOW_DIR ?= build/flow
FLOW_MAKE = $(MAKE) --no-print-directory -f flow/stages.mk FLOW_DIR=$(FLOW_DIR)

.PHONY: synth floorplan place cts groute droute eco image-eco final gds check-floorplan ci-flow early

synth floorplan place cts groute droute eco image-eco final gds check-floorplan ci-flow early:
	+$(FLOW_MAKE) $@
