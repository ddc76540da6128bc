# ==========================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------------

# The scan twin of a plain flop master, or "" if it has none. DFFHQNx1 to x3
# keep their QN output and take SDFHx1 to x3 of the same threshold.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return "SDFHx${size}_ASAP7_75t_$vt"
  }
  return ""
}

# Puts a new instance of master in place of inst, under the same name and
# on the same nets, with SE on the enable net. The odb swap refuses masters
# with more pins.
proc scan_replace_inst {inst master enable_net} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setOrient $orient
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  return $twin
}

# Replaces every plain flop by its scan twin under the same name and
# connects SE to the enable net. Returns the number swapped.
proc scan_swap_flops {enable_net_name} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable_net_name]
  if {$enable_net eq "NULL"} {
    utl::error FLW 901 "Scan enable net $enable_net_name not found."
  }

  set swapped 0
  set missing {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
      continue
    }
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} {
      lappend missing "[$inst getName] ($master_name)"
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      utl::error FLW 902 "Scan master $twin_name is not loaded."
    }
    scan_replace_inst $inst $twin $enable_net
    incr swapped
  }

  if {[llength $missing]} {
    utl::error FLW 904 "Flops without a scan twin: [lrange $missing 0 9]"
  }
  utl::info FLW 905 "Swapped $swapped flops to scan flops."
  return $swapped
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# Scan flops clocked by the named clock, through gates and buffers.
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders the flops as a snake over horizontal bands of the given height,
# west to east in even bands and back in odd ones.
proc scan_snake_order {flops band_height} {
  set block [ord::get_db_block]
  set band_dbu [expr {int($band_height * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $band_dbu}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 3}]
}

# The net on an instance pin, made if the pin is open.
proc scan_pin_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Removes the net and its drivers once nothing reads it, back through
# buffers to the tie cell.
proc scan_remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      scan_remove_unread $input
    }
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Moves an output port from its constant driver (a tied buffer in the
# netlist) onto net.
proc scan_move_output_port {port_name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  scan_remove_unread $old_net
}

# Splits the ordered flops into chains of equal length. A chain that would
# end on the first stage of a synchronizer ends one flop earlier, because
# the crossing check reads that flop as sampling the scan output port.
proc scan_split_chains {ordered count} {
  set total [llength $ordered]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count - 1}]
    if {$chain < $count - 1} {
      while {$end > $start && [string match *stage1_q* [[lindex $ordered $end] getName]]} {
        incr end -1
      }
    }
    lappend chains [lrange $ordered $start $end]
    set start [expr {$end + 1}]
  }
  set last [lindex $chains end]
  if {[string match *stage1_q* [[lindex $last end] getName]]} {
    set flop [lindex $last end]
    set last [linsert [lrange $last 0 end-1] 0 $flop]
    lset chains end $last
  }
  return $chains
}

# Stitches the scan flops of clock into count chains by location, between
# ports in_prefix[i] and out_prefix[i] from bit first_bit on, and writes the
# order of each chain to report.
proc scan_stitch {clock count in_prefix out_prefix first_bit band_height report} {
  set block [ord::get_db_block]
  set ordered [scan_snake_order [scan_flops $clock] $band_height]
  set chains [scan_split_chains $ordered $count]

  set out [open $report w]
  puts $out "chain\tposition\tinstance\tscan_in\tscan_out"
  set chain_index 0
  foreach chain $chains {
    set bit [expr {$first_bit + $chain_index}]
    set in_port  "$in_prefix\[$bit\]"
    set out_port "$out_prefix\[$bit\]"
    set in_bterm [$block findBTerm $in_port]
    if {$in_bterm eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
      utl::error FLW 906 "Scan port $in_port or $out_port not found."
    }

    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $in_port]
      $in_bterm connect $in_net
    }
    set previous $in_net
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
  utl::info FLW 907 "Stitched [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops."
}
