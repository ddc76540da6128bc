# ==========================================================================
# Makefile  TLSTX build, test and sign-off targets
# ==========================================================================

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

LEVELS := tlstx_engine tlstx_top

.PHONY: help ci lock check-design early floorplan-check model-test signoff scan-isolation scan-isolation-selftest \
        workload-window workload-window-selftest floorplan-check-selftest

help:
	@echo "ci              checks that run on every landing"
	@echo "signoff         every level rebuilt and the whole sign-off, then the own checks"
	@echo "check-design    lock, design and bench sign-off checks of both levels"
	@echo "engine-place    engine from synthesis to placement"
	@echo "top-place       top level from synthesis to placement"
	@echo "floorplan-check floorplan and scan targets of both levels, placed and final"
	@echo "top-final       top level to routed layout and GDS"
	@echo "xcheck          four-state reset check of the top level"
	@echo "engine-scan-shift, top-scan-shift  shift through every chain of a routed level"
	@echo "scan-isolation  scan inputs reach only scan-select pins of the routed levels"
	@echo "workload-window power window of both levels inside the bench's full-rate span"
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

floorplan-check: engine-check engine-check-final top-check top-check-final

# The placed engine is broken twice: every logic cell turned SLVT, and the
# upper FIFO macro (8.36 um wide) set beside the lower one, 13 um east of
# it. Each copy must fail for its own reason, where the unbroken one does
# not. With the pending list, the second copy's park channel is a listed
# miss and its FIFO channel still fails.
FLOORPLAN_SELFTEST = $(BUILD)/verif/floorplan
FIFO_SHIFT_DBU     = 21360

floorplan-check-selftest: $(ENGINE_DEF)
	mkdir -p $(FLOORPLAN_SELFTEST)
	sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' $(ENGINE_DEF) > $(FLOORPLAN_SELFTEST)/slvt.def
	awk '$$1 != "-" || $$3 != "fakeregfile_64x64" { if (NR > FNR) print; next } \
	  NR == FNR { if ($$2 == "u_fifo1.u_macro") { x = $$7; y = $$8 }; next } \
	  $$2 == "u_fifo0.u_macro" { $$7 = x + $(FIFO_SHIFT_DBU); $$8 = y } { print }' \
	  $(ENGINE_DEF) $(ENGINE_DEF) > $(FLOORPLAN_SELFTEST)/channel.def
	for case in placed:$(ENGINE_DEF) slvt:$(FLOORPLAN_SELFTEST)/slvt.def channel:$(FLOORPLAN_SELFTEST)/channel.def; do \
	  $(ENGINE_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$${case#*:} $(CHECK_CMD) > $(FLOORPLAN_SELFTEST)/$${case%%:*}.log 2>&1; \
	  grep -h '^FAIL\|^MISS\|^pass SLVT\|^pass channels' $(FLOORPLAN_SELFTEST)/$${case%%:*}.log; \
	done
	if $(ENGINE_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(FLOORPLAN_SELFTEST)/channel.def CHECK_PENDING=$(ROOT)/signoff/pending \
	  $(CHECK_CMD) > $(FLOORPLAN_SELFTEST)/listed.log 2>&1; then echo "selftest: listed run passed"; exit 1; fi
	grep -h '^FAIL\|^MISS' $(FLOORPLAN_SELFTEST)/listed.log
	grep -q '^pass SLVT share' $(FLOORPLAN_SELFTEST)/placed.log
	! grep -q '^FAIL channel.*u_fifo1.u_macro and u_fifo0.u_macro' $(FLOORPLAN_SELFTEST)/placed.log
	grep -q '^FAIL SLVT share' $(FLOORPLAN_SELFTEST)/slvt.log && echo "selftest: all-SLVT engine refused"
	grep -q '^FAIL channel.*u_fifo1.u_macro and u_fifo0.u_macro' $(FLOORPLAN_SELFTEST)/channel.log && \
	  echo "selftest: FIFO macros 13 um apart refused"
	grep -q '^MISS channel.*u_park0.u_macro and u_park1.u_macro' $(FLOORPLAN_SELFTEST)/listed.log && \
	  grep -q '^FAIL channel.*u_fifo1.u_macro and u_fifo0.u_macro' $(FLOORPLAN_SELFTEST)/listed.log && \
	  echo "selftest: listed park channel passed over, FIFO channel refused"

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

# --------------------------------------------------------------------------
# Power window
# --------------------------------------------------------------------------

# Power and drop are judged over [power] from_ns to to_ns of each level,
# which must lie inside the full-rate span that the workload run prints.
# The log comes from the bench folder of a sign-off run: .bench after make
# check-design, .ci in CI and none after a whole sign-off.
WORKLOAD_WINDOW = python3 $(ROOT)/scripts/workload_window.py --root $(ROOT)
WORKLOAD_FROM  ?= .bench
WINDOW_BUILD    = $(BUILD)/verif/window

workload-window:
	status=0; \
	for level in $(LEVELS); do \
	  $(WORKLOAD_WINDOW) --config signoff/$$level.toml --bench $(BUILD)/signoff/$$level$(WORKLOAD_FROM)/bench || status=1; \
	done; \
	exit $$status

# A window of 3000 to 6000 ns must pass inside a span of 2500 to 6500 ns,
# and fail where the span starts late or the line is missing.
workload-window-selftest:
	rm -rf $(WINDOW_BUILD) && mkdir -p $(WINDOW_BUILD)/inside $(WINDOW_BUILD)/late $(WINDOW_BUILD)/missing
	printf '[power]\nworkload = "test=workload"\nfrom_ns = 3000\nto_ns = 6000\n' > $(WINDOW_BUILD)/window.toml
	printf 'tb: workload window 2500.0 ns to 6500.0 ns\nBENCH PASS\n' > $(WINDOW_BUILD)/inside/run.test=workload.log
	printf 'tb: workload window 3100.0 ns to 6500.0 ns\nBENCH PASS\n' > $(WINDOW_BUILD)/late/run.test=workload.log
	printf 'tb: workload window 6000 cycles, 108912 payload bytes on pt\nBENCH PASS\n' > $(WINDOW_BUILD)/missing/run.test=workload.log
	$(WORKLOAD_WINDOW) --config $(WINDOW_BUILD)/window.toml --bench $(WINDOW_BUILD)/inside
	for case in late:'reaches outside the span' missing:'has no line'; do \
	  name=$${case%%:*}; \
	  if $(WORKLOAD_WINDOW) --config $(WINDOW_BUILD)/window.toml --bench $(WINDOW_BUILD)/$$name > $(WINDOW_BUILD)/$$name.log; then \
	    echo "selftest: $$name not refused"; exit 1; fi; \
	  grep -q "$${case#*:}" $(WINDOW_BUILD)/$$name.log || { cat $(WINDOW_BUILD)/$$name.log; exit 1; }; \
	  cat $(WINDOW_BUILD)/$$name.log; echo "selftest: $$name refused"; \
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
SIGNOFF_OWN_CHECKS = xcheck floorplan-check engine-scan-shift top-scan-shift scan-isolation workload-window \
                     flat-timing engine-eqcheck top-eqcheck

signoff:
	status=0; \
	$(MAKE) engine-final engine-views || exit 1; \
	signoff run signoff/tlstx_engine.toml --out $(BUILD)/signoff/tlstx_engine || status=1; \
	$(MAKE) top-final || exit 1; \
	signoff run signoff/tlstx_top.toml --out $(BUILD)/signoff/tlstx_top || status=1; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check WORKLOAD_FROM= || status=1; done; \
	exit $$status
