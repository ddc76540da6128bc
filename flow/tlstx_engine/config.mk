# ==========================================================================
# config.mk  Engine settings for the layout flow
# ==========================================================================

ENGINE_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ENGINE_FLOW)/../..)
ENGINE_BUILD ?= $(PROJECT_ROOT)/build/tlstx_engine

export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export ENGINE_FLOW

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = tlstx_engine
export DESIGN_NICKNAME = tlstx_engine

export SYNTH_NETLIST_FILES = $(ENGINE_BUILD)/synth.v

# scan_en is left free, so that shift paths get hold repair at the
# functional period. POST_CTS_TCL reads the file again by this name.
export SDC_FILE           = $(PROJECT_ROOT)/constraints/tlstx_engine.func.sdc
export ENGINE_SDC         = $(SDC_FILE)
export SDC_SCAN_FREE      = 1

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The first threshold gives taps, ties and clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

ENGINE_MACROS = fakeram_256x128 fakeregfile_64x64
ENGINE_MACRO_LIBS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(ENGINE_MACRO_LIBS)

# Repair works at both corners, each with the macros' typical views.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_MACRO_LIBS)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# floorplan.tcl sizes the core from the scan netlist at this utilization,
# unless ENGINE_CORE_SIZE fixes it as "width height" in um.
export ENGINE_UTILIZATION = 63
export ENGINE_CORE_SIZE  ?=

export PRE_FLOORPLAN_TCL   = $(ENGINE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ENGINE_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW)/macros.tcl
export TAPCELL_TCL         = $(ENGINE_FLOW)/tapcell.tcl
export PDN_TCL             = $(ENGINE_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(ENGINE_FLOW)/pdn_pads.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_REPORT             = $(ENGINE_BUILD)/scan_chains.tsv

export PRE_IO_PLACEMENT_TCL = $(ENGINE_FLOW)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.72
export TNS_END_PERCENT        = 100

export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(ENGINE_FLOW)/repair_setup.tcl

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# A tree of BUFx12f on M5 with a bound on skew. Without the bound the tree
# builder trades skew for slack, which the port budgets do not allow. The
# context clock gates take their enable from ctx_valid, so they are copied
# until each sits one level above its registers and its clock comes late
# enough for the enable's setup.
export PRE_CTS_TCL = $(ENGINE_FLOW)/cts_setup.tcl
export CTS_ARGS    = -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx16f_ASAP7_75t_R \
                     -sink_clustering_enable -repair_clock_nets -max_skew 15 -clone_clock_gates

# Port budgets follow the built tree, so the constraints are read again
# before timing repair. Hold keeps 15 ps in hand, since sign-off read the
# fast corner's hold 4 ps under the flow's, and flat timing at the top
# reads a block's hold some 5 ps lower again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(ENGINE_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Setup and hold are repaired again on global routes, which read up to
# 30 ps slower than the placement estimate at SS.
export SKIP_INCREMENTAL_REPAIR = 0
export POST_GLOBAL_ROUTE_TCL   = $(ENGINE_FLOW)/grt_ports.tcl

# --------------------------------------------------------------------------
# Finish and abstract
# --------------------------------------------------------------------------

# The macros have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
export ABSTRACT_SOURCE = 6_final
