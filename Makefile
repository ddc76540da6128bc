# ==========================================================================
# Makefile  TLSTX build, test and sign-off targets
# ==========================================================================

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

LEVELS := tlstx_engine tlstx_top

.PHONY: help ci lock check-design early floorplan-check model-test signoff

help:
	@echo "ci              checks that run on every landing"
	@echo "signoff         every level rebuilt and the whole sign-off, then the own checks"
	@echo "check-design    lock, design and bench sign-off checks of both levels"
	@echo "engine-place    engine from synthesis to placement"
	@echo "top-place       top level from synthesis to placement"
	@echo "floorplan-check floorplan and scan targets of both placed levels"
	@echo "top-final       top level to routed layout and GDS"
	@echo "xcheck          four-state reset check of the top level"
	@echo "engine-scan-shift, top-scan-shift  shift through every chain of a routed level"
	@echo "flat-timing     both levels timed flat at SS and FF"
	@echo "engine-eqcheck, top-eqcheck  last netlist of each level against the RTL"
	@echo "model           Murphi models of the protocol and the combiner (outside CI)"

# Tool command lines and flow recipes of both levels
include tools/tools.mk
include tools/top.mk
include model/model.mk
include tools/xcheck.mk
include tools/scan.mk
include tools/flat.mk
include tools/eqcheck.mk

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

ci:
	bash scripts/ci_steps.sh

lock:
	signoff lock

check-design:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.bench || exit 1; \
	done

model-test:
	python3 model/test_model.py

floorplan-check: engine-check top-check

early: engine-place top-place
	signoff run signoff/tlstx_engine.toml --early $(BUILD)/tlstx_engine/placed.def --out $(BUILD)/signoff/tlstx_engine.early
	signoff run signoff/tlstx_top.toml --early $(BUILD)/tlstx_top/placed.def --out $(BUILD)/signoff/tlstx_top.early

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level is rebuilt to GDS and signed off, the engine first, since the
# top's levels check reads the engine's run. The project's own checks
# follow. Every step runs, and the target fails if any of them failed.
SIGNOFF_OWN_CHECKS = xcheck floorplan-check engine-scan-shift top-scan-shift flat-timing engine-eqcheck top-eqcheck

signoff:
	status=0; \
	$(MAKE) engine-final engine-views || exit 1; \
	signoff run signoff/tlstx_engine.toml --out $(BUILD)/signoff/tlstx_engine || status=1; \
	$(MAKE) top-final || exit 1; \
	signoff run signoff/tlstx_top.toml --out $(BUILD)/signoff/tlstx_top || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status
