# ==========================================================================
# scan.mk  Scan shift simulation of the routed netlists
# ==========================================================================

SCAN_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD   ?= $(SCAN_ROOT)/build/verif/scan
SCAN_KIT     ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell
SCAN_CPUS    ?= 0-3
SCAN_TIMEOUT ?= 1800
POPPY        ?= poppy

ENGINE_SCAN_NETLIST ?= $(SCAN_ROOT)/build/tlstx_engine/final.v
ENGINE_SCAN_CHAINS  ?= $(SCAN_ROOT)/build/tlstx_engine/scan_chains.tsv
TOP_SCAN_NETLIST    ?= $(SCAN_ROOT)/build/tlstx_top/final.v
TOP_SCAN_CHAINS     ?= $(SCAN_ROOT)/build/tlstx_top/scan_chains.tsv
TOP_SCAN_PCLK       ?= $(SCAN_ROOT)/build/tlstx_top/scan_chains_pclk.tsv

SCAN_SCRIPT = python3 $(SCAN_ROOT)/scripts/scan_shift.py
SCAN_MODELS = $(sort $(wildcard $(SCAN_ROOT)/tb/models/*.v))

# Engine e drives scan_in and scan_out bits 16e to 16e+15 of the top.
TOP_SCAN_SPECS = --chains u_engine0=$(ENGINE_SCAN_CHAINS)@0  --chains u_engine1=$(ENGINE_SCAN_CHAINS)@16 \
                 --chains u_engine2=$(ENGINE_SCAN_CHAINS)@32 --chains u_engine3=$(ENGINE_SCAN_CHAINS)@48 \
                 --chains top=$(TOP_SCAN_CHAINS) --chains pclk=$(TOP_SCAN_PCLK)

.PHONY: engine-scan-shift top-scan-shift scan-shift-selftest

# --------------------------------------------------------------------------
# Run and check
# --------------------------------------------------------------------------

# $(call scan_run,dir,netlists) simulates the bench in dir on the netlists
# and checks the log into check.log. The netlists run from X with the kit
# models and no specify blocks.
scan_run = cd $(1) && rm -f sim.log check.log && $(SCAN_SCRIPT) cells --kit $(SCAN_KIT) --out cells.v $(2) && \
  printf '%s\n' $(1)/cells.v $(SCAN_MODELS) $(2) $(1)/scan_shift_tb.sv > files.f && \
  { timeout $(SCAN_TIMEOUT) taskset -c $(SCAN_CPUS) $(POPPY) sim -f files.f --top scan_shift_tb \
      --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4 > sim.log 2>&1; \
    $(SCAN_SCRIPT) check --expected expected.tsv --log sim.log --sim-status $$? > check.log; }

# $(call scan_refused,dir,chain,kind) passes only when the check failed on
# that chain alone, for the named reason.
scan_refused = cat $(1)/check.log; \
  if grep -q '^SCAN FAIL' $(1)/check.log && test "$$(grep -Ec '^[^ ]+ +[0-9]+ .*FAIL$$' $(1)/check.log)" -eq 1 && \
    grep -Eq '^$(2) +[0-9]+ +[0-9]+ +$(3) .*FAIL$$' $(1)/check.log; then \
    echo "selftest: $(2) refused as expected"; \
  else echo "selftest: the check did not refuse $(2)"; exit 1; fi

# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------

engine-scan-shift:
	mkdir -p $(SCAN_BUILD)/engine
	$(SCAN_SCRIPT) bench --netlist $(ENGINE_SCAN_NETLIST) --top tlstx_engine \
	  --chains engine=$(ENGINE_SCAN_CHAINS) --out-dir $(SCAN_BUILD)/engine
	$(call scan_run,$(SCAN_BUILD)/engine,$(ENGINE_SCAN_NETLIST)); status=$$?; \
	  cat $(SCAN_BUILD)/engine/check.log; exit $$status

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

# Only the length of a top chain is compared. Its polarity also depends on
# the top's own buffers and is reported as measured. clk and pclk share one
# shift clock, so a flop stitched into a chain of the other clock passes.
top-scan-shift:
	mkdir -p $(SCAN_BUILD)/top
	$(SCAN_SCRIPT) bench --netlist $(TOP_SCAN_NETLIST) --top tlstx_top --polarity any \
	  $(TOP_SCAN_SPECS) --out-dir $(SCAN_BUILD)/top
	$(call scan_run,$(SCAN_BUILD)/top,$(ENGINE_SCAN_NETLIST) $(TOP_SCAN_NETLIST)); status=$$?; \
	  cat $(SCAN_BUILD)/top/check.log; exit $$status

# --------------------------------------------------------------------------
# Selftest
# --------------------------------------------------------------------------

# Three bad engines: scan input of one flop tied low (broken), clock of
# one flop tied low (unknown), one flop left out of the chain report
# (miscounted).
SCAN_SELFTEST = $(SCAN_BUILD)/selftest

scan-shift-selftest:
	mkdir -p $(SCAN_SELFTEST)/broken $(SCAN_SELFTEST)/unknown $(SCAN_SELFTEST)/miscounted
	$(SCAN_SCRIPT) break --netlist $(ENGINE_SCAN_NETLIST) --chains $(ENGINE_SCAN_CHAINS) \
	  --chain 5 --position 500 --pin SI --out $(SCAN_SELFTEST)/broken/final.v
	$(SCAN_SCRIPT) bench --netlist $(SCAN_SELFTEST)/broken/final.v --top tlstx_engine \
	  --chains engine=$(ENGINE_SCAN_CHAINS) --out-dir $(SCAN_SELFTEST)/broken
	-$(call scan_run,$(SCAN_SELFTEST)/broken,$(SCAN_SELFTEST)/broken/final.v)
	$(call scan_refused,$(SCAN_SELFTEST)/broken,engine.5,broken)

	$(SCAN_SCRIPT) break --netlist $(ENGINE_SCAN_NETLIST) --chains $(ENGINE_SCAN_CHAINS) \
	  --chain 9 --position 20 --pin CLK --out $(SCAN_SELFTEST)/unknown/final.v
	$(SCAN_SCRIPT) bench --netlist $(SCAN_SELFTEST)/unknown/final.v --top tlstx_engine \
	  --chains engine=$(ENGINE_SCAN_CHAINS) --out-dir $(SCAN_SELFTEST)/unknown
	-$(call scan_run,$(SCAN_SELFTEST)/unknown,$(SCAN_SELFTEST)/unknown/final.v)
	$(call scan_refused,$(SCAN_SELFTEST)/unknown,engine.9,unknown)

	awk -F '\t' '!($$1 == 12 && $$2 == 300)' $(ENGINE_SCAN_CHAINS) > $(SCAN_SELFTEST)/miscounted/scan_chains.tsv
	$(SCAN_SCRIPT) bench --netlist $(ENGINE_SCAN_NETLIST) --top tlstx_engine \
	  --chains engine=$(SCAN_SELFTEST)/miscounted/scan_chains.tsv --out-dir $(SCAN_SELFTEST)/miscounted
	-$(call scan_run,$(SCAN_SELFTEST)/miscounted,$(ENGINE_SCAN_NETLIST))
	$(call scan_refused,$(SCAN_SELFTEST)/miscounted,engine.12,[0-9]+)
