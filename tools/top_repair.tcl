# ==========================================================================
# top_repair.tcl  laypnr repair settings for the top's placement
# ==========================================================================

# The reset inputs' paths through the test bypass of the reset synchronizers
# and the func-mode scan ports cannot meet their bounds. The repair would
# stop at these worst ends, so it is told to close the reachable ones too.
set_opt_config -close_reachable 1
