# ==========================================================================
# scan_stitch.tcl  Top chains by location, engine chains to ports
# ==========================================================================

source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]

# Six chains on clk and two on pclk, after the engines' 64 port bits
scan_stitch clk  6 scan_in scan_out 64 1.08 $::env(SCAN_CHAIN_REPORT)
scan_stitch pclk 2 scan_in scan_out 70 1.08 [file rootname $::env(SCAN_CHAIN_REPORT)]_pclk.tsv

# Engine e drives scan_out[16e+15:16e] from its own chains. The engines
# are listed first, because moving a port removes its tie cell.
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ENGINE_MASTER)} {
    lappend engines $inst
  }
}
foreach inst $engines {
  regexp {(\d+)} [$inst getName] -> engine
  for {set bit 0} {$bit < 16} {incr bit} {
    set net [scan_pin_net $inst "scan_out\[$bit\]"]
    scan_move_output_port "scan_out\[[expr {16 * $engine + $bit}]\]" $net
  }
}
