# ==========================================================================
# flat.mk  Flat timing of the top with its engines
# ==========================================================================

ifndef PROJECT_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

FLAT_BUILD        = $(PROJECT_ROOT)/build/verif/flat
FLAT_SCRIPT       = $(PROJECT_ROOT)/scripts/flat_timing.tcl
FLAT_SDC          = $(PROJECT_ROOT)/constraints/tlstx_top.func.sdc
FLAT_TOP_BUILD    = $(PROJECT_ROOT)/build/tlstx_top

# Each level's netlist and parasitics are those that its sign-off run wrote
# (layout/final.v, parasitics/CORNER.spef), so the flat run times exactly
# what sign-off timed at each level.
FLAT_ENGINE_RUN ?= $(PROJECT_ROOT)/build/signoff/tlstx_engine
FLAT_TOP_RUN    ?= $(PROJECT_ROOT)/build/signoff/tlstx_top
FLAT_MACROS       = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
FLAT_ENGINES      = u_engine0 u_engine1 u_engine2 u_engine3
FLAT_CORNERS      = SS FF

# Flat runs sit beside the layout runs, on cores of their own
FLAT_CPU_LIST  ?= 4-6
FLAT_NUM_CORES ?= 3

# FLAT_PLACED_TOP=1 times the placed top, whose nets have no parasitics,
# to try the script before the top is routed. Its figures are not results.
FLAT_PLACED_TOP    ?= 0
FLAT_PLACED_DB      = $(FLAT_TOP_BUILD)/flow/results/asap7/tlstx_top/base/3_6_place_repair_timing.odb
FLAT_PLACED_NETLIST = $(FLAT_BUILD)/tlstx_top_placed.v
ifeq ($(FLAT_PLACED_TOP),1)
FLAT_TOP_NETLIST = $(FLAT_PLACED_NETLIST)
FLAT_INPUTS      = $(FLAT_PLACED_NETLIST)
else
FLAT_TOP_NETLIST = $(FLAT_TOP_RUN)/layout/final.v
FLAT_INPUTS      =
endif

FLAT_SELFTEST        = $(FLAT_BUILD)/selftest
FLAT_SELFTEST_PERIOD ?= 300

.PHONY: flat-timing flat-timing-selftest

flat-timing flat-timing-selftest $(FLAT_PLACED_NETLIST): CPU_LIST  = $(FLAT_CPU_LIST)
flat-timing flat-timing-selftest $(FLAT_PLACED_NETLIST): NUM_CORES = $(FLAT_NUM_CORES)

# $(call flat_session,corner,log,settings) times one corner in a session of
# its own; the settings replace those given before them.
flat_session = FLAT_CORNER=$(1) FLAT_LIBS="$(LIBS_$(1)) $(call macro_libs,$(FLAT_MACROS))" \
  FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v FLAT_ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/$(1).spef \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(1).spef \
  FLAT_SDC=$(FLAT_SDC) FLAT_ENGINES="$(FLAT_ENGINES)" FLAT_PLACED_TOP=$(FLAT_PLACED_TOP) \
  FLAT_REPORTS=$(FLAT_BUILD)/reports $(3) \
  /usr/bin/time -f 'flat_timing.tcl: %e s, peak %M kB' $(LAYPNR_CMD) $(FLAT_SCRIPT) > $(2) 2>&1

# $(call flat_summary,log) prints the table, or else the errors
flat_summary = { grep -q '^flat timing at' $(1) && sed -n '/^flat timing at/,$$p' $(1) || \
  grep -E '^(flat: |FLAT |Error|\[ERROR)' $(1) || tail -n 5 $(1); }

# --------------------------------------------------------------------------
# Flat timing, one session a corner
# --------------------------------------------------------------------------

# A session passes only on exit status 0 with FLAT PASS in its log.
flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_BUILD)/reports
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),echo "flat timing: $(corner), log in $(FLAT_BUILD)/flat_$(corner).log"; \
	  $(call flat_session,$(corner),$(FLAT_BUILD)/flat_$(corner).log) || failed=1; \
	  $(call flat_summary,$(FLAT_BUILD)/flat_$(corner).log); \
	  grep -qx 'FLAT PASS' $(FLAT_BUILD)/flat_$(corner).log || failed=1;) \
	test $$failed -eq 0

# --------------------------------------------------------------------------
# Self-test on bad inputs
# --------------------------------------------------------------------------

# Passes only where each bad input fails the check for its own reason: an
# engine SPEF that is absent, and a clock period cut to FLAT_SELFTEST_PERIOD.
flat-timing-selftest: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_SELFTEST)
	@echo "flat timing self-test: absent SPEF"
	@! $(call flat_session,SS,$(FLAT_SELFTEST)/absent_spef.log, \
	  FLAT_ENGINE_SPEF=$(FLAT_SELFTEST)/absent.spef FLAT_REPORTS=$(FLAT_SELFTEST)/reports)
	@grep -x 'flat: missing $(FLAT_SELFTEST)/absent.spef' $(FLAT_SELFTEST)/absent_spef.log
	@grep -qx 'FLAT FAIL' $(FLAT_SELFTEST)/absent_spef.log
	@echo "flat timing self-test: period of $(FLAT_SELFTEST_PERIOD) ps"
	@sed 's/^set clock_period [0-9]*$$/set clock_period $(FLAT_SELFTEST_PERIOD)/' $(FLAT_SDC) > $(FLAT_SELFTEST)/short_period.sdc
	@grep -qx 'set clock_period $(FLAT_SELFTEST_PERIOD)' $(FLAT_SELFTEST)/short_period.sdc
	@! $(call flat_session,SS,$(FLAT_SELFTEST)/short_period.log, \
	  FLAT_SDC=$(FLAT_SELFTEST)/short_period.sdc FLAT_REPORTS=$(FLAT_SELFTEST)/reports)
	@! grep '^flat: missing' $(FLAT_SELFTEST)/short_period.log
	@grep '^flat: setup slack' $(FLAT_SELFTEST)/short_period.log
	@grep -qx 'FLAT FAIL' $(FLAT_SELFTEST)/short_period.log
	@echo "FLAT SELFTEST PASS"

# --------------------------------------------------------------------------
# Placed top for trial runs
# --------------------------------------------------------------------------

# Tap cells have no Liberty, so they are left out of the netlist.
$(FLAT_PLACED_NETLIST): $(FLAT_PLACED_DB)
	@mkdir -p $(FLAT_BUILD)
	printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL_ASAP7_75t_R} %s\n' $< $@ > $(FLAT_BUILD)/placed_netlist.tcl
	$(LAYPNR_CMD) $(FLAT_BUILD)/placed_netlist.tcl > $(FLAT_BUILD)/placed_netlist.log 2>&1
