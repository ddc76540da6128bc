# ==========================================================================
# cts_repair.tcl  Constraints on the built tree, then repair
# ==========================================================================

# Port delays count from the tree's mean arrival once it is built.
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
