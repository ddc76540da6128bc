# ==========================================================================
# Makefile  TLSTX build, test and sign-off targets
# ==========================================================================

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

LEVELS := tlstx_engine tlstx_top

.PHONY: help ci lock check-design early floorplan-check model-test signoff scan-isolation scan-isolation-selftest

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
	@echo "scan-isolation  scan inputs reach only scan-select pins of the routed levels"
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

# --------------------------------------------------------------------------
# Scan inputs in functional mode
# --------------------------------------------------------------------------

# The functional constraints leave the setup of the scan ports unchecked,
# which holds only while every scan input reaches nothing but the SI pins of
# flops whose SE follows scan_en. Two broken engine netlists must be refused.
SCAN_ISOLATION  = python3 $(ROOT)/scripts/scan_isolation.py
ISOLATION_BUILD = $(BUILD)/verif/isolation
ISOLATION_TOP   = --netlist $(TOP_SCAN_NETLIST) --top tlstx_top

scan-isolation:
	$(SCAN_ISOLATION) check $(ISOLATION_TOP) --block tlstx_engine=$(ENGINE_SCAN_NETLIST)

scan-isolation-selftest:
	mkdir -p $(ISOLATION_BUILD)
	for mode in swap unselect; do \
	  $(SCAN_ISOLATION) mutate --netlist $(ENGINE_SCAN_NETLIST) --top tlstx_engine --port 'scan_in[3]' \
	    --mode $$mode --out $(ISOLATION_BUILD)/engine_$$mode.v || exit 1; \
	  if $(SCAN_ISOLATION) check $(ISOLATION_TOP) --block tlstx_engine=$(ISOLATION_BUILD)/engine_$$mode.v \
	    > $(ISOLATION_BUILD)/$$mode.log; then echo "selftest: $$mode not refused"; exit 1; fi; \
	  grep -q '^SCAN ISOLATION FAIL: 4 of 72' $(ISOLATION_BUILD)/$$mode.log || { cat $(ISOLATION_BUILD)/$$mode.log; exit 1; }; \
	  echo "selftest: $$mode refused on its four engine copies"; \
	done

early: engine-place top-place
	signoff run signoff/tlstx_engine.toml --early $(BUILD)/tlstx_engine/placed.def --out $(BUILD)/signoff/tlstx_engine.early
	signoff run signoff/tlstx_top.toml --early $(BUILD)/tlstx_top/placed.def --out $(BUILD)/signoff/tlstx_top.early

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

# Each level is rebuilt to GDS and signed off, the engine first, since the
# top's levels check reads the engine's run. The project's own checks
# follow. Every step runs, and the target fails if any of them failed.
SIGNOFF_OWN_CHECKS = xcheck floorplan-check engine-scan-shift top-scan-shift scan-isolation flat-timing \
                     engine-eqcheck top-eqcheck

signoff:
	status=0; \
	$(MAKE) engine-final engine-views || exit 1; \
	signoff run signoff/tlstx_engine.toml --out $(BUILD)/signoff/tlstx_engine || status=1; \
	$(MAKE) top-final || exit 1; \
	signoff run signoff/tlstx_top.toml --out $(BUILD)/signoff/tlstx_top || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status
