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
