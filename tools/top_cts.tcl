# ==========================================================================
# top_cts.tcl  Repair settings, then the top's clock tree set-up
# ==========================================================================

# The tree step's repair keeps the placement's settings, so the
# unreachable ends of the scan and reset ports do not stop it.
set_opt_config -close_reachable 1
source $::env(TOP_FLOW)/cts_setup.tcl
