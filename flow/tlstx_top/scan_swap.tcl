# ==========================================================================
# scan_swap.tcl  Scan flops in place of plain flops
# ==========================================================================

source $::env(FLOW_COMMON)/scan.tcl

scan_swap_flops scan_en
