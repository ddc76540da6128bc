# ==========================================================================
# scan_stitch.tcl  Sixteen chains on clk, stitched by location
# ==========================================================================

source $::env(FLOW_COMMON)/scan.tcl

# Bands of 4 rows keep each hop short after the rough placement.
scan_stitch clk 16 scan_in scan_out 0 1.08 $::env(SCAN_CHAIN_REPORT)
