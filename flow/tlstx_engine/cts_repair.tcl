# ==========================================================================
# cts_repair.tcl  Macro clocks, constraints on the built tree, repair
# ==========================================================================

source $::env(FLOW_COMMON)/clock.tcl

# --------------------------------------------------------------------------
# Macro clock pins
# --------------------------------------------------------------------------

# Each macro gets a buffer of its own, driven from the parent of the
# ungated leaf nearest its clock pins, so it is clocked with its neighbours.
# On the leaf net itself the macro's pins and wire slowed the edge at the
# leaf's registers past the 60 ps limit at TT (engine_signoff_01).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set leaves [clock_ungated_leaves [[$block findBTerm clk] getNet]]

set macro_pins [dict create]
foreach iterm $::macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set leaf [clock_nearest_leaf $leaves $x $y]
  set name clkbuf_macro_[string map {. _} [$macro getName]]
  set buffer [clock_branch_buffer $leaf BUFx12f_ASAP7_75t_R $name [expr {$x - 2 * $dbu}] $y $pins]
  utl::info FLW 941 "[$macro getName] clocked by $name beside [$leaf getName]."
}
detailed_placement

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port delays count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
