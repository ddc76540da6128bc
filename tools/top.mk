# ==========================================================================
# top.mk  Top-level synthesis, placement and picture recipes
# ==========================================================================

ifndef PROJECT_ROOT
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

TOP_BUILD   = $(PROJECT_ROOT)/build/tlstx_top
TOP_CONFIG  = $(PROJECT_ROOT)/flow/tlstx_top/config.mk
TOP_FLOW    = $(PROJECT_ROOT)/flow/tlstx_top
TOP_WORK    = $(TOP_BUILD)/flow
TOP_RESULTS = $(TOP_WORK)/results/asap7/tlstx_top/base
TOP_SDC     = $(PROJECT_ROOT)/constraints/tlstx_top.func.sdc
TOP_MACROS  = fakeram_256x128 fakeram_256x64
TOP_RTL    ?= $(RTL_FILES)

# The engine enters as its abstract and timing views
TOP_ENGINE_LEF    ?= $(ENGINE_LEF)
TOP_ENGINE_LIB_SS ?= $(ENGINE_VIEWS)/tlstx_engine_SS.lib
TOP_ENGINE_LIB_FF ?= $(ENGINE_VIEWS)/tlstx_engine_FF.lib
TOP_LIBS_SS = $(LIBS_SS) $(call macro_libs,$(TOP_MACROS)) $(TOP_ENGINE_LIB_SS)

TOP_NETLIST  = $(TOP_BUILD)/synth.v
TOP_DEF      = $(TOP_BUILD)/placed.def
TOP_IMAGE    = $(TOP_BUILD)/placed.png
TOP_CTS_DB   = $(TOP_RESULTS)/4_cts.odb
TOP_GRT_DB   = $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE_DB = $(TOP_RESULTS)/5_route_base.odb
TOP_ECO_DB   = $(TOP_RESULTS)/5_route.odb
TOP_FINAL    = $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v

# The top runs beside the engine, on cores of its own
TOP_CPU_LIST  ?= 0-3
TOP_NUM_CORES ?= 4
TOP_TARGETS = $(TOP_NETLIST) $(TOP_DEF) $(TOP_IMAGE) $(TOP_CTS_DB) $(TOP_GRT_DB) $(TOP_ROUTE_DB) \
  $(TOP_ECO_DB) $(TOP_BUILD)/final.def top-check top-check-final
$(TOP_TARGETS): CPU_LIST  = $(TOP_CPU_LIST)
$(TOP_TARGETS): NUM_CORES = $(TOP_NUM_CORES)

TOP_ORFS = TOP_BUILD=$(TOP_BUILD) TOP_ENGINE_LEF=$(TOP_ENGINE_LEF) \
  TOP_ENGINE_LIB_SS=$(TOP_ENGINE_LIB_SS) TOP_ENGINE_LIB_FF=$(TOP_ENGINE_LIB_FF) \
  $(call orfs_make,$(TOP_CONFIG),$(TOP_WORK)) \
  PRE_GLOBAL_PLACE_TCL=$(PROJECT_ROOT)/tools/top_repair.tcl \
  PRE_RESIZE_TCL=$(PROJECT_ROOT)/tools/top_repair.tcl \
  PRE_REPAIR_TIMING_POST_PLACE_TCL=$(PROJECT_ROOT)/tools/top_repair.tcl

# Layout steps in order; TOP_FROM restarts top-place at one of them.
TOP_STEPS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 3_place 3_place.sdc 3_6_place_repair_timing
TOP_FROM ?= 2_1_floorplan
TOP_RESTART = $(if $(filter command line,$(origin TOP_FROM)),FORCE)

.PHONY: top-synth top-place top-cts top-grt top-route top-eco top-final top-image top-sources top-check FORCE

# The engine's views come first and on their own, so that they are made
# with the engine's settings and not with the top's target variables.
top-synth: engine-views $(TOP_NETLIST)
top-place: engine-views $(TOP_DEF)
top-cts:   engine-views $(TOP_CTS_DB)
top-grt:   engine-views $(TOP_GRT_DB)
top-route: engine-views $(TOP_ROUTE_DB)
top-eco:   engine-views $(TOP_ECO_DB)
top-final: engine-views engine-final $(TOP_FINAL)
top-image: $(TOP_IMAGE)

# --------------------------------------------------------------------------
# Top synthesis, engines as black boxes
# --------------------------------------------------------------------------

# The reset synchronizers keep their borders, or synthesis merges each test
# bypass select into the logic behind it and case analysis on test_mode no
# longer stops the reset inputs at the synchronizer.
$(TOP_NETLIST): SYNTH_KEEP_MODULES = reset_sync

$(TOP_BUILD)/synth.inputs: FORCE
	@$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(TOP_LIBS_SS),$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SYNTH_KEEP_MODULES))

$(TOP_NETLIST): $(TOP_BUILD)/synth.inputs
	$(call synth_env,tlstx_top,$@.new,$(TOP_SDC),$(TOP_RTL),$(TOP_LIBS_SS),tlstx_engine,$(TOP_BUILD)/synth) \
	  $(SYNTH_CMD) > $(TOP_BUILD)/synth.log 2>&1
	if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
	grep -h 'FLOW-040' $(TOP_BUILD)/synth.log

# --------------------------------------------------------------------------
# Top floorplan and placement
# --------------------------------------------------------------------------

# Scripts of the later stages, the reports and the picture are left out.
TOP_PLACE_TCL = $(filter-out $(TOP_FLOW)/cts_% $(TOP_FLOW)/stage_report.tcl $(TOP_FLOW)/image.tcl \
  $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/clock_offsets.tcl \
  $(PROJECT_ROOT)/flow/common/clock.tcl,$(wildcard $(TOP_FLOW)/*.tcl $(PROJECT_ROOT)/flow/common/*.tcl))

$(TOP_BUILD)/place.inputs: $(TOP_NETLIST) FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB_SS) $(TOP_ENGINE_LIB_FF) $(TOP_PLACE_TCL) $(PROJECT_ROOT)/tools/top_repair.tcl,$(LAYOUT_DONT_USE))

# Each step saves its database under TOP_RESULTS, so a run can go on from
# any step with TOP_FROM=step.
$(TOP_DEF): $(TOP_BUILD)/place.inputs $(TOP_RESTART)
	$(TOP_ORFS) synth
	steps=$$(echo $(TOP_STEPS) | tr ' ' '\n' | sed -n '/^$(TOP_FROM)$$/,$$p'); \
	  test -n "$$steps" && $(TOP_ORFS) $$(printf 'do-%s ' $$steps)
	PLATFORM_DIR=$(PLATFORM_DIR) TOP_RESULTS=$(TOP_RESULTS) TOP_SDC=$(TOP_SDC) TOP_BUILD=$(TOP_BUILD) \
	  LIBS_SS="$(TOP_LIBS_SS)" $(LAYPNR_CMD) $(TOP_FLOW)/place_report.tcl > $(TOP_BUILD)/place_report.log 2>&1
	cat $(TOP_BUILD)/place_report.txt

# --------------------------------------------------------------------------
# Top clock tree, routing and finish
# --------------------------------------------------------------------------

TOP_STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_RESULTS=$(TOP_RESULTS) TOP_SDC=$(TOP_SDC) \
  TOP_BUILD=$(TOP_BUILD) TOP_FLOW=$(TOP_FLOW) SDC_SCAN_FREE=1

# $(call top_stage_report,stage) times a saved stage at SS and FF, one
# corner a session.
top_stage_report = for corner in SS FF; do \
  $(TOP_STAGE_ENV) TOP_STAGE=$(1) REPORT_CORNER=$$corner \
  REPORT_LIBS="$$(if [ $$corner = SS ]; then echo $(LIBS_SS) $(TOP_ENGINE_LIB_SS); else echo $(LIBS_FF) $(TOP_ENGINE_LIB_FF); fi) $(call macro_libs,$(TOP_MACROS))" \
  $(LAYPNR_CMD) $(TOP_FLOW)/stage_report.tcl > $(TOP_BUILD)/$(1)_$$corner.log 2>&1 || exit 1; \
  cat $(TOP_BUILD)/$(1)_$$corner.txt; done

# The tree and every later repair keep the placement's repair settings.
TOP_LATER_ORFS = $(TOP_ORFS) PRE_CTS_TCL=$(PROJECT_ROOT)/tools/top_cts.tcl \
  PRE_GLOBAL_ROUTE_TCL=$(PROJECT_ROOT)/tools/top_repair.tcl

$(TOP_BUILD)/cts.inputs: $(TOP_DEF) FORCE
	@$(call content_stamp,$@,$(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(TOP_FLOW)/cts_setup.tcl $(TOP_FLOW)/cts_repair.tcl $(TOP_FLOW)/clock_balance.tcl $(PROJECT_ROOT)/flow/common/clock.tcl \
	  $(PROJECT_ROOT)/tools/top_cts.tcl $(PROJECT_ROOT)/tools/top_repair.tcl,$(LAYOUT_DONT_USE))

# The tree starts from the repaired placement.
$(TOP_CTS_DB): $(TOP_BUILD)/cts.inputs
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_LATER_ORFS) do-4_1_cts do-4_cts
	$(call top_stage_report,4_cts)

$(TOP_BUILD)/grt.inputs: $(TOP_CTS_DB) FORCE
	@$(call content_stamp,$@,$(TOP_CTS_DB) $(TOP_CONFIG) $(PROJECT_ROOT)/tools/top_repair.tcl,)

$(TOP_GRT_DB): $(TOP_BUILD)/grt.inputs
	$(TOP_LATER_ORFS) do-5_1_grt
	$(call top_stage_report,5_1_grt)

$(TOP_BUILD)/route.inputs: $(TOP_GRT_DB) FORCE
	@$(call content_stamp,$@,$(TOP_GRT_DB) $(TOP_CONFIG),)

$(TOP_ROUTE_DB): $(TOP_BUILD)/route.inputs
	$(TOP_LATER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $@

# Timing repair on the routed database, from its extracted parasitics at
# SS and FF, with the changed nets routed again. The finish reads its
# result under the router's own name.
# Passes of clock_balance.tcl on the routed tree (none: see eco.tcl)
CLOCK_BALANCE_PASSES ?= 0
# Rounds of hold and setup repair on the routed top (see eco.tcl)
ECO_ROUNDS ?= 2
# Leads (ps) before the registers' mean to which the routed repair sets the
# clock offset chains (clock_offsets.tcl); an engine counts its insertion
CLOCK_LEADS ?= u_engine*/clk 25 u_error_stage*.q*/CLK 45
# Port registers more than the first figure (ps) before their mean get a
# chain to the second figure before it, at most the third figure of them
CLOCK_PORT_WINDOW ?= 22 8 24
TOP_ECO_DIR = $(TOP_BUILD)/eco
TOP_ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TOP_SDC=$(TOP_SDC) TOP_FLOW=$(TOP_FLOW) \
  SDC_SCAN_FREE=1 SDC_TEST_FREE=1 HOLD_SLACK_MARGIN=5 SETUP_SLACK_MARGIN=0 \
  DETAILED_ROUTE_END_ITERATION=20 DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  ENGINE_MASTER=tlstx_engine CLOCK_BALANCE_PASSES=$(CLOCK_BALANCE_PASSES) CLOCK_BALANCE_DELAY=40 \
  ECO_ROUNDS=$(ECO_ROUNDS) CLOCK_LEADS="$(CLOCK_LEADS)" CLOCK_PORT_WINDOW="$(CLOCK_PORT_WINDOW)" \
  ECO_LIBS_SS="$(LIBS_SS) $(call macro_libs,$(TOP_MACROS)) $(TOP_ENGINE_LIB_SS)" \
  ECO_LIBS_FF="$(LIBS_FF) $(call macro_libs,$(TOP_MACROS)) $(TOP_ENGINE_LIB_FF)" \
  ECO_DIR=$(TOP_ECO_DIR)

$(TOP_BUILD)/eco.inputs: $(TOP_ROUTE_DB) FORCE
	@$(call content_stamp,$@,$(TOP_ROUTE_DB) $(TOP_SDC) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/clock_offsets.tcl $(TOP_FLOW)/engine_straps.tcl $(PROJECT_ROOT)/flow/common/macro_pins.tcl,$(LAYOUT_DONT_USE) $(CLOCK_BALANCE_PASSES) $(ECO_ROUNDS) $(CLOCK_LEADS) $(CLOCK_PORT_WINDOW))

# The fast pass mends only the ends that miss hold, and aims them 1.5 ps
# past it. By default the repair also pads ends that meet hold narrowly
# (RSZ-9495): on top run 37b that put 1,683 buffers on paths that it cannot
# time at SS, whose setup went from -162.5 to -310.9 ps. A margin just under
# 0 (run 37c) pads none but left three ends at -0.1 to -0.3 ps.
$(TOP_ECO_DB): $(TOP_BUILD)/eco.inputs
	@mkdir -p $(TOP_ECO_DIR)
	@echo "timing repair on the routed top, log in $(TOP_ECO_DIR)/eco.log"
	$(TOP_ECO_ENV) ECO_CORNERS="SS FF" ECO_REPAIR=both ECO_INPUT=$(TOP_ROUTE_DB) ECO_OUTPUT=$(TOP_ECO_DIR)/both.odb \
	  $(LAYPNR_CMD) $(TOP_FLOW)/eco.tcl > $(TOP_ECO_DIR)/eco.log 2>&1
	grep -h 'FLW-097' $(TOP_ECO_DIR)/eco.log
	$(TOP_ECO_ENV) ECO_CORNERS=FF ECO_REPAIR=hold ECO_ROUNDS=1 HOLD_SLACK_MARGIN=0 ECO_HOLD_ARGS="-hold_missed_only -hold_beyond 1.5" ECO_FINISH_TCL=$(TOP_FLOW)/engine_straps.tcl ECO_INPUT=$(TOP_ECO_DIR)/both.odb ECO_OUTPUT=$(TOP_ECO_DB) \
	  $(LAYPNR_CMD) $(TOP_FLOW)/eco.tcl > $(TOP_ECO_DIR)/eco_fast.log 2>&1
	grep -h 'FLW-097' $(TOP_ECO_DIR)/eco_fast.log

$(TOP_BUILD)/final.inputs: $(TOP_ECO_DB) FORCE
	@$(call content_stamp,$@,$(TOP_ECO_DB) $(TOP_CONFIG) $(ENGINE_BUILD)/final.gds,)

# The GDS is written with its dates cleared, as the engine's is. While the
# router leaves shorts, extraction refuses the layout (RCX-0577), so the
# final report and the stage report then end with that message, and
# sign-off counts the faults. Any other failure stops the recipe.
$(TOP_BUILD)/final.def: $(TOP_BUILD)/final.inputs
	$(TOP_LATER_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_LATER_ORFS) do-6_report || grep -h 'RCX-0577' $(TOP_WORK)/logs/asap7/tlstx_top/base/6_report.log
	$(TOP_LATER_ORFS) do-gds
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	python3 $(PROJECT_ROOT)/flow/common/gds_clear_dates.py $(TOP_BUILD)/final.gds
	cp $(TOP_RESULTS)/6_final.def $@
	( $(call top_stage_report,6_final) ) || grep -h 'RCX-0577' $(TOP_BUILD)/6_final_*.log

$(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.def

# The router draws no pictures, so OpenROAD's viewer makes it
$(TOP_IMAGE): $(TOP_DEF)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	  MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(TOP_ENGINE_LEF)" \
	  IMAGE_DEF=$(TOP_DEF) IMAGE_PNG=$@ IMAGE_RESOLUTION=0.75 QT_QPA_PLATFORM=offscreen \
	  $(PINNED) openroad -no_splash -exit $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/image.log 2>&1

# Floorplan and scan targets of the placed and the final top
TOP_CHECK_ENV = CHECK_LEVEL=tlstx_top CHECK_CONFIG=$(TOP_CONFIG) \
  CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(TOP_MACROS)) $(TOP_ENGINE_LEF)"

.PHONY: top-check-final

top-check: $(TOP_DEF)
	$(TOP_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(TOP_DEF) CHECK_PENDING=$(PROJECT_ROOT)/signoff/pending $(CHECK_CMD)

top-check-final: $(TOP_BUILD)/final.def
	$(TOP_CHECK_ENV) CHECK_STAGE=final CHECK_DEF=$(TOP_BUILD)/final.def CHECK_DB=$(TOP_RESULTS)/6_final.odb \
	  CHECK_PENDING=$(PROJECT_ROOT)/signoff/pending $(CHECK_CMD)

# --------------------------------------------------------------------------
# Bump feed points
# --------------------------------------------------------------------------

# The sign-off configuration includes the copy beside the flow, which is
# refreshed whenever the outline changes.
top-sources: $(TOP_DEF)
	cp $(TOP_BUILD)/power_sources.toml $(TOP_FLOW)/power_sources.toml
