# One session of scripts/hold_loss.tcl with the flow's settings (make -f scripts/hold_loss.mk, from
# the top Makefile's hold-loss target).
include flow/config.mk
JOBS ?= 4

.PHONY: session
session:
	openroad -no_init -no_splash -threads $(JOBS) -exit scripts/hold_loss.tcl
