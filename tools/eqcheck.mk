# ==========================================================================
# eqcheck.mk  Equivalence of the last netlists with the RTL
# ==========================================================================

ifndef PROJECT_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

EQCHECK ?= /usr/local/bin/eqcheck

# eqcheck refuses a path through a symbolic link, and build/ can be one.
EQ_BUILD    ?= $(shell readlink -m $(PROJECT_ROOT)/build/verif/eqcheck)
EQ_CPU_LIST ?= 0-3
EQ_THREADS  ?= 4
EQ_WALL_S   ?= 300
EQ_RSS_GB   ?= 8
EQ_BOXES     = in/ref.v.boxes

# Engine
ENGINE_EQ_RTL     ?= $(ENGINE_RTL)
ENGINE_EQ_SYNTH   ?= $(ENGINE_NETLIST)
ENGINE_EQ_NETLIST ?= $(ENGINE_BUILD)/final.v
ENGINE_EQ_LIBS     = $(ENGINE_LIBS_SS)

# Top, engines as black boxes. TOP_EQ_NETLIST takes the routed top's
# final.v once the flow writes one.
TOP_EQ_BUILD    = $(PROJECT_ROOT)/build/tlstx_top
TOP_EQ_RTL     ?= $(RTL_FILES)
TOP_EQ_SYNTH   ?= $(TOP_EQ_BUILD)/synth.v
TOP_EQ_DB      ?= $(TOP_EQ_BUILD)/flow/results/asap7/tlstx_top/base/3_6_place_repair_timing.odb
TOP_EQ_PLACED   = $(EQ_BUILD)/placed/tlstx_top.v
TOP_EQ_NETLIST ?= $(TOP_EQ_PLACED)
TOP_EQ_LIBS     = $(LIBS_SS) $(call macro_libs,fakeram_256x128 fakeram_256x64)

# The self-test changes the first cell of one kind into another
EQ_SELFTEST      = $(EQ_BUILD)/selftest
EQ_SELFTEST_CELL ?= XOR2x2_ASAP7_75t_R
EQ_SELFTEST_INTO ?= XNOR2x2_ASAP7_75t_R

.PHONY: engine-eqcheck top-eqcheck eqcheck-selftest

# Proofs run on cores of their own
engine-eqcheck top-eqcheck eqcheck-selftest $(TOP_EQ_PLACED): private CPU_LIST  = $(EQ_CPU_LIST)
engine-eqcheck top-eqcheck eqcheck-selftest $(TOP_EQ_PLACED): private NUM_CORES = $(EQ_THREADS)

# --------------------------------------------------------------------------
# Steps of a proof
# --------------------------------------------------------------------------

eq_comma := ,
eq_space := $(subst ,, )
eq_list   = $(subst $(eq_space),$(eq_comma) ,$(strip $(1)))

# $(call eq_inputs,files) fails on a netlist that is not there
eq_inputs = for file in $(1); do test -s $$file || { echo "eqcheck: missing $$file"; exit 1; }; done

# $(call eq_reference,top,blackboxes,libs,rtl,dir) writes dir/in/ref.v
eq_reference = mkdir -p $(5)/in && \
  $(PINNED) $(GATESYN) ref --top $(1) $(addprefix --blackbox ,$(2)) $(addprefix --lib ,$(3)) \
    --remove-port scan_out --threads $(EQ_THREADS) --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(4) \
    > $(5)/ref.log 2>&1 || { tail -n 5 $(5)/ref.log; exit 1; }

# $(call eq_strip_scan,top,netlist,copy) turns the scan_out port of the top
# module into a wire, as the reference leaves it out.
eq_strip_scan = sed -e '/^module $(1)\>/,/);/{s/\<scan_out, *//;/^ *$$/d}' \
  -e 's/^\( *\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' $(2) > $(3) && \
  ! grep -q '^ *output .*\<scan_out\>' $(3)

# $(call eq_job,kind,dir,name,golden,candidate,top,libs,clocks,control rule)
eq_job = sed -e 's|@GOLDEN@|$(4)|' -e 's|@CANDIDATE@|$(5)|' -e 's|@BOXES@|$(EQ_BOXES)|' \
  -e 's|@TOP@|$(6)|' -e 's|@LIBERTY@|$(call eq_list,$(7))|' -e 's|@CLOCKS@|$(call eq_list,$(8))|' \
  -e 's|@CONTROL_RULE@|$(9)|' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@WALL_S@|$(EQ_WALL_S)|' \
  -e 's|@RSS_GB@|$(EQ_RSS_GB)|' -e 's|@NAME@|$(3)|' \
  $(PROJECT_ROOT)/tools/eqcheck_$(1).yaml.in > $(2)/$(3).yaml

# $(call eq_summary,dir,name) prints verdict, wall time and peak memory
eq_summary = python3 -c 'import json, sys; r = json.load(open(sys.argv[2])); u = r["resources"]; \
  print("%-30s %-16s exit %d %8.1f s %6d MB" % (sys.argv[1], r["verdict"], r["exit_code"], u["wall_s"], u["peak_rss_mb"]))' \
  $(notdir $(1))/$(2) $(1)/$(2).json 2>/dev/null || echo "$(notdir $(1))/$(2): no report"

# $(call eq_run,dir,name) runs one job and leaves its exit status in
# dir/name.status. The timeout stands behind the job's own wall budget.
eq_run = cd $(1) && rm -f $(2).status $(2).json $(2).out && status=0 && \
  { timeout $$(($(EQ_WALL_S) + 60)) $(PINNED) $(EQCHECK) --config $(2).yaml > $(2).out 2>&1 || status=$$?; } && \
  echo $$status > $(2).status && $(call eq_summary,$(1),$(2)) && \
  grep -E 'diagnosis: points that differ|Verdict: ' $(2).out | sed 's/^.*\[eqcheck\] /  /' | cut -c 1-400

# $(call eq_prove,dir,name) passes on exit status 0 alone
eq_prove = $(call eq_run,$(1),$(2)); test "$$(cat $(1)/$(2).status)" = 0

# $(call eq_refused,dir,name) passes only where the proof found a
# difference. Copied clock gates keep the checker from building a trace, so
# a difference in the engine's last netlist ends as exit 2 naming the point.
eq_refused = $(call eq_run,$(1),$(2)); status=$$(cat $(1)/$(2).status); \
  if test "$$status" = 1 || { test "$$status" = 2 && \
    grep -q 'Verdict: INCONCLUSIVE (exit 2): unmatched-registers .* differs' $(1)/$(2).out; }; then \
    echo "selftest: $(2) refused as expected"; \
  else echo "selftest: $(2) was not refused (exit $$status)"; exit 1; fi

# --------------------------------------------------------------------------
# Engine
# --------------------------------------------------------------------------

# The scan multiplexers keep the checker from relating the RTL registers to
# the stitched flops directly, so the proof runs in two steps: the RTL
# against the synthesized netlist, and that netlist against the last one,
# flop by flop.
engine-eqcheck:
	@$(call eq_inputs,$(ENGINE_EQ_SYNTH) $(ENGINE_EQ_NETLIST))
	@echo "equivalence: tlstx_engine, $(ENGINE_EQ_NETLIST), logs in $(EQ_BUILD)/engine"
	@$(call eq_reference,tlstx_engine,,$(ENGINE_EQ_LIBS),$(ENGINE_EQ_RTL),$(EQ_BUILD)/engine)
	@$(call eq_strip_scan,tlstx_engine,$(ENGINE_EQ_SYNTH),$(EQ_BUILD)/engine/in/synth.v)
	@$(call eq_strip_scan,tlstx_engine,$(ENGINE_EQ_NETLIST),$(EQ_BUILD)/engine/in/last.v)
	@$(call eq_job,rtl,$(EQ_BUILD)/engine,rtl_to_synth,in/ref.v,in/synth.v,tlstx_engine,$(ENGINE_EQ_LIBS),clk,on)
	@$(call eq_job,gates,$(EQ_BUILD)/engine,synth_to_last,in/synth.v,in/last.v,tlstx_engine,$(ENGINE_EQ_LIBS),clk)
	@$(call eq_prove,$(EQ_BUILD)/engine,rtl_to_synth)
	@$(call eq_prove,$(EQ_BUILD)/engine,synth_to_last)

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

# Tap cells have no function, so the netlist leaves them out.
$(TOP_EQ_PLACED): $(TOP_EQ_DB)
	@mkdir -p $(dir $@)
	@printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL_ASAP7_75t_R} %s\n' $< $@.new > $(dir $@)write_netlist.tcl
	@$(LAYPNR_CMD) $(dir $@)write_netlist.tcl > $(dir $@)write_netlist.log 2>&1 || \
	  { tail -n 5 $(dir $@)write_netlist.log; exit 1; }
	@mv $@.new $@

# clk and pclk both clock the top, so the RTL step runs without the
# control rule. Crossings between them are not checked.
top-eqcheck: $(filter $(TOP_EQ_PLACED),$(TOP_EQ_NETLIST))
	@$(call eq_inputs,$(TOP_EQ_SYNTH) $(TOP_EQ_NETLIST))
	@echo "equivalence: tlstx_top, $(TOP_EQ_NETLIST), logs in $(EQ_BUILD)/top"
	@$(call eq_reference,tlstx_top,tlstx_engine,$(TOP_EQ_LIBS),$(TOP_EQ_RTL),$(EQ_BUILD)/top)
	@$(call eq_strip_scan,tlstx_top,$(TOP_EQ_SYNTH),$(EQ_BUILD)/top/in/synth.v)
	@$(call eq_strip_scan,tlstx_top,$(TOP_EQ_NETLIST),$(EQ_BUILD)/top/in/last.v)
	@$(call eq_job,rtl,$(EQ_BUILD)/top,rtl_to_synth,in/ref.v,in/synth.v,tlstx_top,$(TOP_EQ_LIBS),clk pclk,off)
	@$(call eq_job,gates,$(EQ_BUILD)/top,synth_to_last,in/synth.v,in/last.v,tlstx_top,$(TOP_EQ_LIBS),clk pclk)
	@$(call eq_prove,$(EQ_BUILD)/top,rtl_to_synth)
	@$(call eq_prove,$(EQ_BUILD)/top,synth_to_last)

# --------------------------------------------------------------------------
# Self-test on changed netlists
# --------------------------------------------------------------------------

# One cell is changed in a copy of each engine netlist, and each step of
# the engine's proof must find the difference.
eqcheck-selftest:
	@$(call eq_inputs,$(ENGINE_EQ_SYNTH) $(ENGINE_EQ_NETLIST))
	@echo "equivalence self-test: first $(EQ_SELFTEST_CELL) made $(EQ_SELFTEST_INTO), logs in $(EQ_SELFTEST)"
	@$(call eq_reference,tlstx_engine,,$(ENGINE_EQ_LIBS),$(ENGINE_EQ_RTL),$(EQ_SELFTEST))
	@$(call eq_strip_scan,tlstx_engine,$(ENGINE_EQ_SYNTH),$(EQ_SELFTEST)/in/synth.v)
	@$(call eq_strip_scan,tlstx_engine,$(ENGINE_EQ_NETLIST),$(EQ_SELFTEST)/in/last.v)
	@for netlist in synth last; do \
	  sed '0,/ $(EQ_SELFTEST_CELL) /s// $(EQ_SELFTEST_INTO) /' $(EQ_SELFTEST)/in/$$netlist.v > $(EQ_SELFTEST)/in/$${netlist}_changed.v; \
	  ! cmp -s $(EQ_SELFTEST)/in/$$netlist.v $(EQ_SELFTEST)/in/$${netlist}_changed.v || \
	    { echo "selftest: no $(EQ_SELFTEST_CELL) in $$netlist.v"; exit 1; }; done
	@$(call eq_job,rtl,$(EQ_SELFTEST),rtl_to_changed_synth,in/ref.v,in/synth_changed.v,tlstx_engine,$(ENGINE_EQ_LIBS),clk,on)
	@$(call eq_job,gates,$(EQ_SELFTEST),synth_to_changed_last,in/synth.v,in/last_changed.v,tlstx_engine,$(ENGINE_EQ_LIBS),clk)
	@$(call eq_refused,$(EQ_SELFTEST),rtl_to_changed_synth)
	@$(call eq_refused,$(EQ_SELFTEST),synth_to_changed_last)
	@echo "EQCHECK SELFTEST PASS"
