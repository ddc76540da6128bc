# ==========================================================================
# scan_stitch.tcl  Top chains by location, engine chains to ports
# ==========================================================================

source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Top chains
# --------------------------------------------------------------------------

# The column is about 90 um wide and 577 um tall, and every scan port lies
# on its south edge. Each chain therefore runs north up the west half of a
# strip and comes back down its east half, so that both of its ends lie
# at the ports and functional mode sees no long wire to scan_out.
proc scan_loop_chains {flops count band_height} {
  set keyed [lmap inst $flops {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName] $inst
  }]
  set sorted [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]

  set chains {}
  foreach strip [scan_split_chains $sorted $count] {
    set half [expr {[llength $strip] / 2}]
    set north [scan_snake_order [lrange $strip 0 [expr {$half - 1}]] $band_height]
    set south [lreverse [scan_snake_order [lrange $strip $half end] $band_height]]
    set chain [concat $north $south]
    if {[string match *stage1_q* [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

proc scan_stitch_loops {clock count first_bit report} {
  set block [ord::get_db_block]
  set chains [scan_loop_chains [scan_flops $clock] $count 1.08]

  set out [open $report w]
  puts $out "chain\tposition\tinstance\tscan_in\tscan_out"
  set chain_index 0
  foreach chain $chains {
    set bit [expr {$first_bit + $chain_index}]
    set in_port  "scan_in\[$bit\]"
    set out_port "scan_out\[$bit\]"
    set in_bterm [$block findBTerm $in_port]
    if {$in_bterm eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
      utl::error FLW 908 "Scan port $in_port or $out_port not found."
    }

    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block $in_port]
      $in_bterm connect $previous
    }
    set position 0
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_pin_net $inst QN]
      puts $out "$chain_index\t$position\t[$inst getName]\t$in_port\t$out_port"
      incr position
    }
    scan_move_output_port $out_port $previous
    incr chain_index
  }
  close $out

  set lengths [lmap chain $chains {llength $chain}]
  utl::info FLW 909 "Stitched [llength $chains] $clock chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."
}

# Six chains on clk and two on pclk, after the engines' 64 port bits
scan_stitch_loops clk  6 64 $::env(SCAN_CHAIN_REPORT)
scan_stitch_loops pclk 2 70 [file rootname $::env(SCAN_CHAIN_REPORT)]_pclk.tsv

# --------------------------------------------------------------------------
# Engine chains
# --------------------------------------------------------------------------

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
