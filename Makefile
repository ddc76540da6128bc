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
	@echo "xcheck          four-state reset check of the top level"
	@echo "model           Murphi models of the protocol and the combiner (outside CI)"

# Tool command lines and flow recipes of both levels
include tools/tools.mk
include tools/top.mk
include model/model.mk
include tools/xcheck.mk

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

# The top is not routed yet, so its run reads the placed top and its
# layout checks stand open in signoff/pending.
signoff:
	$(MAKE) engine-final engine-views
	signoff run signoff/tlstx_engine.toml --out $(BUILD)/signoff/tlstx_engine
	$(MAKE) top-place
	signoff run signoff/tlstx_top.toml --out $(BUILD)/signoff/tlstx_top
	$(MAKE) xcheck floorplan-check
