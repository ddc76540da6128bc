# ==========================================================================
# config.mk  Top-level settings for the layout flow
# ==========================================================================

TOP_FLOW     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
TOP_BUILD    ?= $(PROJECT_ROOT)/build/tlstx_top

export TOP_FLOW
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = tlstx_top
export DESIGN_NICKNAME = tlstx_top

export SYNTH_NETLIST_FILES = $(TOP_BUILD)/synth.v

# scan_en and test_mode are left free and timed from the clock edge, so
# that repair builds their trees and hold repair covers the chains.
export SDC_FILE      = $(PROJECT_ROOT)/constraints/tlstx_top.func.sdc
export SDC_SCAN_FREE = 1
export SDC_TEST_FREE = 1

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

TOP_ENGINE_LEF    ?= $(PROJECT_ROOT)/build/tlstx_engine/views/tlstx_engine.lef
TOP_ENGINE_LIB_SS ?= $(PROJECT_ROOT)/build/tlstx_engine/views/tlstx_engine_SS.lib
TOP_ENGINE_LIB_FF ?= $(PROJECT_ROOT)/build/tlstx_engine/views/tlstx_engine_FF.lib

TOP_MACROS     = fakeram_256x128 fakeram_256x64
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS = $(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(TOP_ENGINE_LEF)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(TOP_ENGINE_LIB_SS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(TOP_ENGINE_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(TOP_ENGINE_LIB_FF)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# outline.tcl sizes the die from the scan netlist. Utilization counts the
# top's cells and RAMs over the die less the engines and the keep-out. The
# engines abut one another, because the engine stack sets the die's height
# and the engine keeps its own cells and straps 2 um and more inside its
# north and south edges. The stack keeps 1.5 um from the north and south
# edges: every top wire to the ciphertext side east of the engines passes
# there, and with 0.2 and 0.3 um the router left shorts along both edges
# (top_route_19).
export TOP_UTILIZATION   = 62
export TOP_ASPECT        = 2.0
export ENGINE_MASTER     = tlstx_engine
export ENGINE_GAP        = 0.0
export ENGINE_EDGE_GAP   = 1.5
export ENGINE_EAST_GAP   = 6.0
export CHANNEL_MAX       = 12.0

# Every RAM has its pins on its west edge, so each lane of RAMs keeps a
# channel on that side. Each lane lists its RAMs from the north edge down,
# then after the entry south from the south edge up, so no logic is left
# between a RAM and the edge (top_route_09). Lane 3, beside the engines,
# holds no RAM: with RAMs there, engines 0 and 3 reached the middle only
# along the 6 um strip and global routing overflowed on 16% of the die
# (top_place_14); with the lane free it is a corridor for all four
# engines' interfaces (top_place_15). Lane 0 lies west of the keep-out, so
# its RAMs reach past half the height. The session tables take the north
# row, the accumulator and control the row under it, and the ten power
# tables the rest, so that the combiner lies between them.
export RAM_LANES         = 4
export RAM_CHANNEL_MIN   = 4.0
export RAM_LANE_0        = session:2 power:2 south power:2
export RAM_LANE_1        = session:1 accumulator south power:3
export RAM_LANE_2        = session:1 control south power:3
export RAM_session       = fakeram_256x128 *session*
export RAM_power         = fakeram_256x128 *power*
export RAM_accumulator   = fakeram_256x128 *accumulator*
export RAM_control       = fakeram_256x64 *control*
export MACRO_ROW_HALO    = 1.0

# Share of a RAM pin mouth that cells may take (macros.tcl), in percent
export PIN_MOUTH_DENSITY = 40

# Each engine's interface stages, found by these instance names and the
# engine's index, are held in the strip beside the engine pins that they
# serve, and the record descriptor stage in the corridor's north end.
export STAGE_STRIP_WIDTH       = 6.0
export STAGE_DENSITY           = 0.5
export DESCRIPTOR_STAGE_HEIGHT = 30
export ENGINE_STAGES           = u_ctx_pipe u_part_pipe u_tag_stage

# The channels hold the logic at the RAM pins, so the placer's halo stays small
export MACRO_PLACE_HALO  = 1 1

# Bumps on a grid centred on the die, the monitor's pair in the west column
export BUMP_PITCH        = 50.0
export BUMP_PAD          = 16.0
export KEEPOUT_SIZE      = 40.0
export KEEPOUT_LAYERS    = M1 M2 M3 M4 M5 M6 M7
export KEEPOUT_HALO      = 1.0

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/tapcell.tcl

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

export PDN_TCL           = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL      = $(TOP_FLOW)/ring.tcl
# M8 and M9 carry only power, so their straps take the deck's greatest
# width, 2 um, at a pitch that divides the bump pitch and keeps the 1 um
# space beside wide metal. At 1.6 um every 10 um the whole column dropped
# over 4% (top_route_15). The column's cells draw their current through
# single-cut via stacks from the rails to M5, so within GRID_BAND_MARGIN of
# the keep-out, where two bumps are missing, M5 runs at twice the density
# (grid_band.tcl); elsewhere its landing pads would only take tracks.
export GRID_M5_PITCH     = 2.7
export GRID_BAND_MARGIN  = 80
# West of the keep-out the grid is denser still (west_grid.tcl): M7 at half
# the spacing, more M7 over the RAMs beside it, and the west-most M5 pair
# again 1.68 um further east, inside the rows that end at the lane-0 RAMs.
export WEST_STRIP_SHIFT  = 1.68
export GRID_M7_WIDTH     = 0.544
export GRID_M7_PITCH     = 10.8
export GRID_M89_WIDTH    = 2.0
export GRID_M89_PITCH    = 6.25
export RING_WIDTH        = $(GRID_M89_WIDTH)
export RING_SPACING      = 1.6
# M8 and M9 straps on into the monitor hole (ring.tcl, hole_fit.tcl): off
export HOLE_FIT          = 0
export BUMP_FEED_STEP    = 2.0
export POWER_SOURCES     = $(TOP_BUILD)/power_sources.toml
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_REPORT             = $(TOP_BUILD)/scan_chains.tsv

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW)/pins.tcl
export IO_PLACER_H          = M6
export IO_PLACER_V          = M5
export PLACE_PINS_ARGS      = -min_distance 2 -min_distance_in_tracks

export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/release_regions.tcl

export PORT_BUFFER            = BUFx4_ASAP7_75t_R
export BUFFER_PORTS_ARGS      = -buffer_cell $(PORT_BUFFER)
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62
export TNS_END_PERCENT        = 100

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# A tree of BUFx12f on M5 with a bound on skew. The RAMs leave the tree for
# the build and join the register tree after it.
export TOP_SDC     = $(SDC_FILE)
export PRE_CTS_TCL = $(TOP_FLOW)/cts_setup.tcl
export CTS_ARGS    = -buf_list BUFx12f_ASAP7_75t_R -root_buf BUFx16f_ASAP7_75t_R \
                     -sink_clustering_enable -repair_clock_nets -max_skew 20

# Port budgets follow the built tree, so the constraints are read again
# before timing repair. Hold keeps 5 ps in hand; the engine keeps its own
# 15 ps inside, and 15 ps here left thousands of hold buffers with no room
# near the descriptor ports (top placement 11).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/cts_repair.tcl
# With TREE_CLEAR_RAILS = 1 the tree's branch buffers leave the channels
# between macros up to TREE_CHANNEL_WIDTH (um) wide and the zone beside the
# keep-out, and the tree is evened out with TREE_BALANCE_DELAY (ps) chain
# buffers (cts_repair.tcl). Off, since on top run 34 it put the port
# registers far from the mean arrival once routed.
export TREE_CLEAR_RAILS       = 0

# Clock offsets (ps at SS) in front of single clock pins once the tree is
# built (cts_repair.tcl). Each engine's registers (clock pin plus the view's
# mean insertion) come 25 ps before the top registers' mean, and each error
# stage, a port register, 15 ps before it. The values are the clock_offset
# lines of the stage report (stage_report.tcl) on the routed top of run 36b,
# whose tree this placement builds. Engine 0 needs none.
export CLOCK_OFFSETS = u_engine1/clk 25 u_engine2/clk 65 u_engine3/clk 155 \
                       u_error_stage0.q*/CLK 140 u_error_stage1.q*/CLK 140 \
                       u_error_stage2.q*/CLK 140 u_error_stage3.q*/CLK 140
export TREE_CHANNEL_WIDTH     = 6.0
export TREE_BALANCE_DELAY     = 30
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Global routing still leaves some overflow beside engine 0 (top_place_15).
# The top is routed with it, without repair on global routes, and with
# detailed routing cut at twenty passes, so that the layout is complete
# and its remaining violations are counted by sign-off.
export GLOBAL_ROUTE_ARGS            = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR      = 1
export DETAILED_ROUTE_END_ITERATION = 20
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

# The engines' layout is merged from their GDS. The RAMs have no layout,
# so their cells stay empty.
export ADDITIONAL_GDS  = $(PROJECT_ROOT)/build/tlstx_engine/final.gds
export GDS_ALLOW_EMPTY = fake.*
