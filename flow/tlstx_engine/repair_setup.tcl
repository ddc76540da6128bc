# ==========================================================================
# repair_setup.tcl  Cell bars for steps that repair timing
# ==========================================================================

# The bars are not kept in the database, and some of the flow's repair
# steps do not set them, so they are set again before each.
set_dont_use $::env(DONT_USE_CELLS)
