# ==========================================================================
# xcheck.mk  Four-state reset check of tlstx_top
# ==========================================================================

XCHECK_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
XCHECK_BUILD ?= $(XCHECK_ROOT)/build/verif/xcheck
XCHECK_RTL   ?= $(XCHECK_ROOT)/rtl
XCHECK_SEED  ?= 1
POPPY        ?= poppy

XCHECK_SOURCES = $(XCHECK_ROOT)/tests/xcheck/icg_cell.sv \
  $(wildcard $(XCHECK_ROOT)/tb/models/*.v) \
  $(sort $(wildcard $(XCHECK_RTL)/*.sv)) \
  $(XCHECK_ROOT)/tests/xcheck/xcheck_tb.sv

.PHONY: xcheck

# The simulator starts every register and memory at X. Its exit status
# alone is not trusted: the log must also end the run with XCHECK PASS.
xcheck:
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_SOURCES) > $(XCHECK_BUILD)/files.f
	cd $(XCHECK_BUILD) && $(POPPY) sim -f files.f --top xcheck_tb --timescale 1ns/1ps \
	  --seed $(XCHECK_SEED) --threads 1 --build-threads 2 > xcheck.log 2>&1; \
	  status=$$?; grep -E '^xcheck:|^XCHECK' xcheck.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' xcheck.log
