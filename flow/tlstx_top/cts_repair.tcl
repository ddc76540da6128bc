# ==========================================================================
# cts_repair.tcl  RAM clocks, constraints on the built tree, repair
# ==========================================================================

source $::env(FLOW_COMMON)/clock.tcl

# --------------------------------------------------------------------------
# RAM clock pins
# --------------------------------------------------------------------------

# Each RAM gets a buffer of its own, driven from the parent of the ungated
# leaf nearest its clock pin, so it is clocked with the registers that
# read it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set leaves [clock_ungated_leaves [[$block findBTerm clk] getNet]]

foreach iterm $::macro_clock_pins {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set leaf [clock_nearest_leaf $leaves $x $y]
  set name clkbuf_macro_[string map {\\ {} . _ [ _ ] _} [$macro getName]]
  clock_branch_buffer $leaf BUFx12f_ASAP7_75t_R $name [expr {$x - 2 * $dbu}] $y [list $iterm]
  utl::info FLW 941 "[$macro getName] clocked by $name beside [$leaf getName]."
}

# --------------------------------------------------------------------------
# Clock offsets
# --------------------------------------------------------------------------

# The engines and the four error stages get their clock later by the
# delays in CLOCK_OFFSETS (config.mk), a chain of buffers in front of each
# clock pin.
source $::env(TOP_FLOW)/clock_balance.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffers [clock_balance::offset_pins $::env(CLOCK_OFFSETS) $::env(TREE_BALANCE_DELAY)]
utl::info FLW 943 "$buffers buffers of fixed clock offsets."

# --------------------------------------------------------------------------
# Branch buffers
# --------------------------------------------------------------------------

# The tree's branch buffers leave the weakest part of the grid: west of the
# keep-out's east edge within GRID_BAND_MARGIN north and south of it, and
# the channels between RAMs (clock_balance.tcl). On top_signoff_33 three
# of them stood in the channels beside lane 0 and set the worst drop,
# 2.03% on VDD and 2.09% on VSS. East of the RAM lanes the drop under
# them was below 1.4%.
# Top run 34 moved 30 of them and then evened the tree out on the
# placement's wire estimates; once routed, 453 of the 473 port registers
# were clocked more than 20 ps before the mean at SS, and the chains that
# were to mend that left the router with 1,557 faults (runs/top_route_34.rst).
# The step is kept for TREE_CLEAR_RAILS = 1 and is off.
if {$::env(TREE_CLEAR_RAILS)} {
  source $::env(TOP_FLOW)/bumps.tcl
  lassign $::keepout_box kx1 ky1 kx2 ky2
  set zone [list [expr {double([[$block getCoreArea] xMin]) / $dbu}] \
    [expr {$ky1 - $::env(GRID_BAND_MARGIN)}] $kx2 [expr {$ky2 + $::env(GRID_BAND_MARGIN)}]]
  set moved [clock_balance::clear_weak_rails clk $zone $::env(TREE_CHANNEL_WIDTH) 1.0]
  utl::info FLW 942 "$moved branch buffers of the tree moved off weak rails."

  # The moved branches arrive up to 40 ps later, and on top run 34 that
  # put 327 of the 473 port registers more than 5% of the period after
  # the mean (estimated wires). The tree is then evened out as
  # clock_balance.tcl does on a routed tree, from the placement's wire
  # estimates, rounding each chain to the nearest number of
  # TREE_BALANCE_DELAY ps buffers: in that run this left 1 late and 4 early.
  if {$moved > 0} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::engine_insertion [clock_balance::view_insertion $::env(TOP_ENGINE_LIB_SS)]
    set ::clock_balance::round_up 0.5
    clock_balance::balance_clock clk $::env(TREE_BALANCE_DELAY)
  }
}

# The tree builder hung the four engines' leaves on the root net, 414 um
# from the first engine to the last, and the root buffer drove it with a
# slew of 903 ps estimated and 512 ps routed at SS (top run 37a).
repair_clock_nets -max_wire_length 200
detailed_placement

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port delays count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
