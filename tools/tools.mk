# ==========================================================================
# tools.mk  Synthesis and layout tools, engine recipes
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

GATESYN      ?= /usr/local/bin/gatesyn
LAYPNR       ?= /usr/local/bin/laypnr
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Every run takes NUM_CORES threads on the cores of CPU_LIST.
NUM_CORES ?= 8
CPU_LIST  ?= 7-14
PINNED     = taskset -c $(CPU_LIST)

# Files written by the tools carry no version stamp, so that an unchanged
# result keeps its content and later stages are not redone.
export EDA_NO_STAMP = 1

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

NLDM       = $(PLATFORM_DIR)/lib/NLDM
VT_LIST    = RVT LVT SLVT
cell_libs  = $(foreach vt,$(VT_LIST),$(NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
macro_libs = $(foreach macro,$(1),$(NLDM)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)

LIBS_SS = $(call cell_libs,SS)
LIBS_FF = $(call cell_libs,FF)
LIBS_TT = $(call cell_libs,TT)

TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Small drives, DFFHQx4 (no scan twin), falling-edge, asynchronous and
# latch cells are barred. Scan flops and clock gates enter only as written
# or swapped in.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_EFFORT ?= high

# Modules that keep their borders; the top sets reset_sync.
SYNTH_KEEP_MODULES ?=

# $(call synth_env,top,netlist,sdc,files,libs,blackboxes,reports)
synth_env = PLATFORM_DIR=$(PLATFORM_DIR) SDC_SCAN_FREE=1 \
  SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_FILES="$(4)" \
  SYNTH_LIBS="$(5)" SYNTH_BLACKBOXES="$(6)" SYNTH_REPORTS=$(7) \
  SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_THREADS=$(NUM_CORES) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)"
SYNTH_CMD = $(PINNED) $(GATESYN) $(PROJECT_ROOT)/tools/synth.tcl

RTL_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# $(call orfs_make,config,work) runs the layout flow's make on one level.
orfs_make = $(PINNED) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(1) WORK_HOME=$(2) OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
LAYPNR_CMD = $(PINNED) $(LAYPNR) -threads $(NUM_CORES) -exit

# $(call content_stamp,file,inputs,words) rewrites file only when the
# checksums of the inputs or the words change.
content_stamp = mkdir -p $(dir $(1)) && \
  { sha256sum $(2) && echo '$(3)'; } > $(1).new && \
  { cmp -s $(1).new $(1) || mv $(1).new $(1); } && rm -f $(1).new

# ==========================================================================
# Engine
# ==========================================================================

ENGINE_BUILD   = $(PROJECT_ROOT)/build/tlstx_engine
ENGINE_CONFIG  = $(PROJECT_ROOT)/flow/tlstx_engine/config.mk
ENGINE_FLOW    = $(PROJECT_ROOT)/flow/tlstx_engine
ENGINE_WORK    = $(ENGINE_BUILD)/flow
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/tlstx_engine/base
ENGINE_SDC     = $(PROJECT_ROOT)/constraints/tlstx_engine.func.sdc
ENGINE_MACROS  = fakeram_256x128 fakeregfile_64x64
ENGINE_RTL    ?= $(RTL_FILES)
ENGINE_LIBS_SS = $(LIBS_SS) $(call macro_libs,$(ENGINE_MACROS))

ENGINE_NETLIST  = $(ENGINE_BUILD)/synth.v
ENGINE_DEF      = $(ENGINE_BUILD)/placed.def
ENGINE_CTS_DB   = $(ENGINE_RESULTS)/4_cts.odb
ENGINE_GRT_DB   = $(ENGINE_RESULTS)/5_1_grt.odb
ENGINE_ROUTE_DB = $(ENGINE_RESULTS)/5_route.odb
ENGINE_FINAL    = $(ENGINE_BUILD)/final.def $(ENGINE_BUILD)/final.gds $(ENGINE_BUILD)/final.v
ENGINE_IMAGE    = $(ENGINE_BUILD)/routed.png
ENGINE_VIEWS   = $(ENGINE_BUILD)/views
ENGINE_LEF     = $(ENGINE_VIEWS)/tlstx_engine.lef
ENGINE_CORNERS = SS FF TT
ENGINE_LIBERTY = $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_VIEWS)/tlstx_engine_$(corner).lib)

# The engine's clock gates take an enable from the ctx_valid port, so the
# tree builder may copy and size them. The DC gates are barred, since their
# enable setup is near 110 ps against 60.
ENGINE_DONT_USE = $(filter-out ICG*,$(LAYOUT_DONT_USE)) ICG*DC*
ENGINE_ORFS = ENGINE_BUILD=$(ENGINE_BUILD) $(call orfs_make,$(ENGINE_CONFIG),$(ENGINE_WORK)) \
  DONT_USE_CELLS="$(ENGINE_DONT_USE)"

# Layout steps in order; ENGINE_FROM restarts engine-place at one of them.
ENGINE_STEPS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp \
  3_4_place_resized 3_5_place_dp 3_place 3_place.sdc 3_6_place_repair_timing
# A restart is always run, whatever the stamps say.
ENGINE_FROM ?= 2_1_floorplan
ENGINE_RESTART = $(if $(filter command line,$(origin ENGINE_FROM)),FORCE)

.PHONY: engine-synth engine-place engine-cts engine-grt engine-route engine-final engine-views engine-image engine-check FORCE

engine-synth: $(ENGINE_NETLIST)
engine-place: $(ENGINE_DEF)
engine-cts:   $(ENGINE_CTS_DB)
engine-grt:   $(ENGINE_GRT_DB)
engine-route: $(ENGINE_ROUTE_DB)
engine-final: $(ENGINE_FINAL)
engine-views: $(ENGINE_LEF) $(ENGINE_LIBERTY)
engine-image: $(ENGINE_IMAGE)

# --------------------------------------------------------------------------
# Engine synthesis
# --------------------------------------------------------------------------

$(ENGINE_BUILD)/synth.inputs: FORCE
	@$(call content_stamp,$@,$(ENGINE_RTL) $(ENGINE_SDC) $(PROJECT_ROOT)/tools/synth.tcl $(ENGINE_LIBS_SS),$(SYNTH_DONT_USE) $(SYNTH_EFFORT))

$(ENGINE_NETLIST): $(ENGINE_BUILD)/synth.inputs
	@echo "synthesis: tlstx_engine, log in $(ENGINE_BUILD)/synth.log"
	@$(call synth_env,tlstx_engine,$@.new,$(ENGINE_SDC),$(ENGINE_RTL),$(ENGINE_LIBS_SS),,$(ENGINE_BUILD)/synth) \
	  $(SYNTH_CMD) > $(ENGINE_BUILD)/synth.log 2>&1
	@if cmp -s $@.new $@; then rm $@.new; touch $@; else mv $@.new $@; fi
	@grep FLOW-040 $(ENGINE_BUILD)/synth.log || true

# --------------------------------------------------------------------------
# Engine placement
# --------------------------------------------------------------------------

# Scripts of the later stages and of the reports are left out.
ENGINE_PLACE_TCL = $(filter-out $(ENGINE_FLOW)/cts_% $(ENGINE_FLOW)/grt_% $(ENGINE_FLOW)/stage_report.tcl $(ENGINE_FLOW)/abstract.tcl $(ENGINE_FLOW)/pin_clearance.tcl \
  $(ENGINE_FLOW)/timing_view.tcl $(ENGINE_FLOW)/image.tcl $(PROJECT_ROOT)/flow/common/clock.tcl,$(wildcard $(ENGINE_FLOW)/*.tcl $(PROJECT_ROOT)/flow/common/*.tcl))

$(ENGINE_BUILD)/place.inputs: $(ENGINE_NETLIST) FORCE
	@$(call content_stamp,$@,$(ENGINE_NETLIST) $(ENGINE_SDC) $(ENGINE_CONFIG) $(ENGINE_PLACE_TCL),$(ENGINE_DONT_USE) $(ENGINE_CORE_SIZE))

# Each step saves its database under ENGINE_RESULTS, so a run can go on
# from any step with ENGINE_FROM=step.
$(ENGINE_DEF): $(ENGINE_BUILD)/place.inputs $(ENGINE_RESTART)
	@echo "layout: tlstx_engine from $(ENGINE_FROM), logs in $(ENGINE_WORK)/logs"
	$(ENGINE_ORFS) synth
	steps=$$(echo $(ENGINE_STEPS) | tr ' ' '\n' | sed -n '/^$(ENGINE_FROM)$$/,$$p'); \
	  test -n "$$steps" && $(ENGINE_ORFS) $$(printf 'do-%s ' $$steps)
	@PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_SDC=$(ENGINE_SDC) \
	  ENGINE_BUILD=$(ENGINE_BUILD) LIBS_SS="$(ENGINE_LIBS_SS)" \
	  $(LAYPNR_CMD) $(ENGINE_FLOW)/place_report.tcl > $(ENGINE_BUILD)/place_report.log 2>&1
	@cat $(ENGINE_BUILD)/place_report.txt

# --------------------------------------------------------------------------
# Engine clock tree, routing and finish
# --------------------------------------------------------------------------

# Each stage starts from the database of the one before it and is redone
# when that database, the settings or the stage's scripts change.
ENGINE_STAGE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ENGINE_RESULTS=$(ENGINE_RESULTS) ENGINE_SDC=$(ENGINE_SDC) \
  ENGINE_BUILD=$(ENGINE_BUILD) SDC_SCAN_FREE=1

# $(call engine_stage_report,stage) times a saved stage at SS and FF, one
# corner a session.
engine_stage_report = for corner in SS FF; do \
  $(ENGINE_STAGE_ENV) ENGINE_STAGE=$(1) REPORT_CORNER=$$corner \
  REPORT_LIBS="$$(if [ $$corner = SS ]; then echo $(LIBS_SS); else echo $(LIBS_FF); fi) $(call macro_libs,$(ENGINE_MACROS))" \
  $(LAYPNR_CMD) $(ENGINE_FLOW)/stage_report.tcl > $(ENGINE_BUILD)/$(1)_$$corner.log 2>&1 || exit 1; \
  cat $(ENGINE_BUILD)/$(1)_$$corner.txt; done

$(ENGINE_BUILD)/cts.inputs: $(ENGINE_DEF) FORCE
	@$(call content_stamp,$@,$(ENGINE_RESULTS)/3_6_place_repair_timing.odb $(ENGINE_SDC) $(ENGINE_CONFIG) \
	  $(ENGINE_FLOW)/cts_setup.tcl $(ENGINE_FLOW)/cts_repair.tcl $(PROJECT_ROOT)/flow/common/clock.tcl,$(ENGINE_DONT_USE))

# The tree starts from the repaired placement. The flow's own 3_place.odb
# is a copy of the placement before repair.
$(ENGINE_CTS_DB): $(ENGINE_BUILD)/cts.inputs
	@echo "clock tree: tlstx_engine, log in $(ENGINE_WORK)/logs"
	cp $(ENGINE_RESULTS)/3_6_place_repair_timing.odb $(ENGINE_RESULTS)/3_place.odb
	$(ENGINE_ORFS) do-4_1_cts do-4_cts
	@$(call engine_stage_report,4_cts)

$(ENGINE_BUILD)/grt.inputs: $(ENGINE_CTS_DB) FORCE
	@$(call content_stamp,$@,$(ENGINE_CTS_DB) $(ENGINE_CONFIG) $(wildcard $(ENGINE_FLOW)/grt_*.tcl),)

$(ENGINE_GRT_DB): $(ENGINE_BUILD)/grt.inputs
	@echo "global route: tlstx_engine, log in $(ENGINE_WORK)/logs"
	$(ENGINE_ORFS) do-5_1_grt
	@$(call engine_stage_report,5_1_grt)

$(ENGINE_BUILD)/route.inputs: $(ENGINE_GRT_DB) FORCE
	@$(call content_stamp,$@,$(ENGINE_GRT_DB) $(ENGINE_CONFIG) $(wildcard $(ENGINE_FLOW)/route_*.tcl),)

$(ENGINE_ROUTE_DB): $(ENGINE_BUILD)/route.inputs
	@echo "detailed route: tlstx_engine, log in $(ENGINE_WORK)/logs"
	$(ENGINE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ENGINE_BUILD)/final.inputs: $(ENGINE_ROUTE_DB) FORCE
	@$(call content_stamp,$@,$(ENGINE_ROUTE_DB) $(ENGINE_CONFIG) $(ENGINE_FLOW)/pin_clearance.tcl $(PROJECT_ROOT)/flow/common/macro_pins.tcl,)

# The GDS is written with its dates cleared, so that a layout that did not
# change keeps the GDS that sign-off passed.
$(ENGINE_BUILD)/final.def: $(ENGINE_BUILD)/final.inputs
	@echo "finish: tlstx_engine, log in $(ENGINE_WORK)/logs"
	$(ENGINE_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ENGINE_STAGE_ENV) $(LAYPNR_CMD) $(ENGINE_FLOW)/pin_clearance.tcl > $(ENGINE_WORK)/logs/pin_clearance.log 2>&1
	@grep FLW-0963 $(ENGINE_WORK)/logs/pin_clearance.log
	$(ENGINE_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE_BUILD)/final.v
	cp $(ENGINE_RESULTS)/6_final.gds $(ENGINE_BUILD)/final.gds
	python3 $(PROJECT_ROOT)/flow/common/gds_clear_dates.py $(ENGINE_BUILD)/final.gds
	cp $(ENGINE_RESULTS)/6_final.def $@
	@$(call engine_stage_report,6_final)

$(ENGINE_BUILD)/final.gds $(ENGINE_BUILD)/final.v: $(ENGINE_BUILD)/final.def

# --------------------------------------------------------------------------
# Engine views
# --------------------------------------------------------------------------

ENGINE_VIEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_SCAN_FREE=1 ENGINE_RESULTS=$(ENGINE_RESULTS) \
  ENGINE_SDC=$(ENGINE_SDC) ENGINE_VIEWS=$(ENGINE_VIEWS)

$(ENGINE_LEF): $(ENGINE_BUILD)/final.def
	@mkdir -p $(ENGINE_VIEWS)
	@echo "abstract: $@"
	@$(ENGINE_VIEW_ENV) $(LAYPNR_CMD) $(ENGINE_FLOW)/abstract.tcl > $(ENGINE_VIEWS)/abstract.log 2>&1

# One session for each corner, with only that corner's libraries loaded.
$(ENGINE_VIEWS)/tlstx_engine_%.lib: $(ENGINE_BUILD)/final.def
	@mkdir -p $(ENGINE_VIEWS)
	@echo "timing view: $@"
	@$(ENGINE_VIEW_ENV) VIEW_CORNER=$* VIEW_LIBS="$(LIBS_$*) $(call macro_libs,$(ENGINE_MACROS))" \
	  $(LAYPNR_CMD) $(ENGINE_FLOW)/timing_view.tcl > $(ENGINE_VIEWS)/timing_view_$*.log 2>&1

# --------------------------------------------------------------------------
# Engine picture
# --------------------------------------------------------------------------

$(ENGINE_IMAGE): $(ENGINE_BUILD)/final.def $(ENGINE_FLOW)/image.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ IMAGE_RESOLUTION=0.4 \
	  TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(call macro_lefs,$(ENGINE_MACROS))" \
	  $(PINNED) openroad -no_splash -exit $(ENGINE_FLOW)/image.tcl > $(ENGINE_BUILD)/image.log 2>&1

# --------------------------------------------------------------------------
# Engine floorplan check
# --------------------------------------------------------------------------

CHECK_CMD = $(PINNED) $(LAYPNR) -threads 2 -exit $(PROJECT_ROOT)/scripts/check_floorplan.tcl
ENGINE_CHECK_ENV = CHECK_LEVEL=tlstx_engine CHECK_CONFIG=$(ENGINE_CONFIG) \
  CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(ENGINE_MACROS))"

.PHONY: engine-check-final

engine-check: $(ENGINE_DEF)
	$(ENGINE_CHECK_ENV) CHECK_STAGE=placed CHECK_DEF=$(ENGINE_DEF) CHECK_PENDING=$(PROJECT_ROOT)/signoff/pending $(CHECK_CMD)

engine-check-final: $(ENGINE_BUILD)/final.def
	$(ENGINE_CHECK_ENV) CHECK_STAGE=final CHECK_DEF=$(ENGINE_BUILD)/final.def CHECK_DB=$(ENGINE_RESULTS)/6_final.odb \
	  CHECK_PENDING=$(PROJECT_ROOT)/signoff/pending $(CHECK_CMD)
