# ==========================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ==========================================================================

# Settings come from the environment: CHECK_LEVEL, CHECK_DEF, CHECK_LEFS and
# CHECK_CONFIG (the level's config.mk). Any failure, a file that cannot be
# read included, ends with exit status 1.

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Utilization window (cells, taps and macros over the area open to them),
# pin sides as pattern and edge (first match counts), chains, keep-out
# square in um, highest signal and supply layers.
set targets {
  tlstx_engine {
    utilization {58 72}
    sides       {ct_* right * left}
    chains      16
    keepout     0
    signal_top  M6
    supply_top  M6
  }
  tlstx_top {
    utilization {55 70}
    sides       {pt* left ct* right rd_* top sd* top * bottom}
    chains      72
    keepout     40
    signal_top  M7
    supply_top  M9
  }
}

set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "pass $message"
}

proc um {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is no metal layer"
  }
  return $number
}

# --------------------------------------------------------------------------
# Utilization and keep-out
# --------------------------------------------------------------------------

proc check_utilization {level window keepout} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set open_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "tlstx_engine"} {
      set open_area [expr {$open_area - $area}]
      continue
    }
    set used_area [expr {$used_area + $area}]
  }
  set open_area [expr {$open_area - $keepout * $keepout}]
  set percent [expr {100.0 * $used_area / $open_area}]
  lassign $window low high
  set text [format "utilization %.1f%% (window %s to %s%%)" $percent $low $high]
  if {$percent < $low || $percent > $high} {
    fail $text
  } else {
    pass $text
  }
}

proc check_keepout {side} {
  set block [ord::get_db_block]
  set square {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([um [$box getDX]] - $side) < 0.5 && abs([um [$box getDY]] - $side) < 0.5} {
      set square $box
    }
  }
  if {$square eq ""} {
    fail "keep-out: no hard placement blockage of $side x $side um"
    return
  }
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$square xMin] && [$box xMin] < [$square xMax] &&
        [$box yMax] > [$square yMin] && [$box yMin] < [$square yMax]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    fail "keep-out: [llength $inside] instances inside, such as [lindex $inside 0]"
  }
  for {set number 1} {$number <= 7} {incr number} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq "M$number" &&
          [$box xMin] <= [$square xMin] && [$box xMax] >= [$square xMax] &&
          [$box yMin] <= [$square yMin] && [$box yMax] >= [$square yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "keep-out: no routing blockage on M$number"
    }
  }
  pass "keep-out checked"
}

# --------------------------------------------------------------------------
# Pins and layers
# --------------------------------------------------------------------------

proc pin_edge {box die} {
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges left }
  if {[$box xMax] >= [$die xMax]} { lappend edges right }
  if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
  if {[$box yMax] >= [$die yMax]} { lappend edges top }
  return $edges
}

proc check_pins {sides signal_top supply_top} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set wrong {}
  set high {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set top [expr {$supply ? $supply_top : $signal_top}]
    set wanted ""
    foreach {pattern edge} $sides {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set placed 1
        if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top]} {
          lappend high "$name on [[$box getTechLayer] getName]"
        }
        if {!$supply && $wanted ni [pin_edge $box $die]} {
          lappend wrong "$name off the $wanted edge"
        }
      }
    }
    if {!$placed} {
      lappend wrong "$name not placed"
    }
    incr count
  }
  if {[llength $wrong]} {
    fail "pin sides: [llength $wrong] wrong, such as [lrange $wrong 0 4]"
  } else {
    pass "pin sides of $count ports"
  }
  if {[llength $high]} {
    fail "pin layers: [llength $high] above the limit, such as [lrange $high 0 4]"
  } else {
    pass "pin layers up to $signal_top, supply up to $supply_top"
  }
}

proc check_supply_layers {supply_top} {
  set block [ord::get_db_block]
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" &&
            [layer_number [$layer getName]] > [layer_number $supply_top]} {
          lappend high "[$net getName] on [$layer getName]"
        }
      }
    }
  }
  if {[llength $high]} {
    fail "grid layers: [llength $high] shapes above $supply_top, such as [lindex $high 0]"
  } else {
    pass "grid layers up to $supply_top"
  }
}

proc check_config_layers {config signal_top} {
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $text -> layer]} {
    fail "routing layers: MAX_ROUTING_LAYER not set in $config"
  } elseif {$layer ne $signal_top} {
    fail "routing layers: MAX_ROUTING_LAYER is $layer, not $signal_top"
  } else {
    pass "routing layers up to $layer"
  }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc check_macros {} {
  set block [ord::get_db_block]
  set count 0
  set wrong 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr count
    if {[$inst getOrient] ni {R0 MX}} {
      fail "macro [$inst getName] is [$inst getOrient], not R0 or MX"
      incr wrong
    }
    if {![$inst isPlaced]} {
      fail "macro [$inst getName] is not placed"
      incr wrong
    }
  }
  if {!$wrong} {
    pass "orientation of $count macros"
  }
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

# The scan loads that a net reaches through buffers and inverters: scan
# flop SI pins, scan ports of hardened blocks and scan_out ports, each as
# {kind name next_net}.
proc scan_loads {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] [[$inst findITerm QN] getNet]]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list block [$inst getName] [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Follows a chain from a scan_in port to a scan_out port. Returns the flops
# passed and the port reached, or "" where the chain breaks or forks.
proc trace_chain {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set flops {}
  while {[llength $flops] < 100000} {
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      return [list $flops ""]
    }
    lassign [lindex $loads 0] kind name net
    if {$kind eq "port"} {
      return [list $flops $name]
    }
    if {$kind eq "flop"} {
      lappend flops $name
    }
  }
  return [list $flops ""]
}

proc check_chains {expected} {
  set block [ord::get_db_block]
  set chains 0
  set flops 0
  set problems {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} {
      continue
    }
    lassign [trace_chain [$bterm getName]] members end
    if {$end eq ""} {
      lappend problems "[$bterm getName] breaks after [llength $members] flops"
      continue
    }
    incr chains
    incr flops [llength $members]
    if {[string match *stage1_q* [lindex $members end]]} {
      lappend problems "[$bterm getName] ends on [lindex $members end]"
    }
  }
  set scan_cells 0
  set plain_cells 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} { incr scan_cells }
    if {[string match DFF* $name]} { incr plain_cells }
  }
  if {$chains != $expected} {
    fail "scan: $chains chains, not $expected"
  }
  if {[llength $problems]} {
    fail "scan: [lrange $problems 0 4]"
  }
  if {$plain_cells} {
    fail "scan: $plain_cells flops without scan"
  }
  if {$flops < $scan_cells} {
    fail "scan: [expr {$scan_cells - $flops}] scan flops on no chain"
  }
  if {$chains == $expected && ![llength $problems] && !$plain_cells && $flops >= $scan_cells} {
    pass "scan: $chains chains with $flops flops"
  }
}

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

if {[catch {
  set level $::env(CHECK_LEVEL)
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set target [dict get $targets $level]
  foreach lef $::env(CHECK_LEFS) {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  if {![file readable $::env(CHECK_DEF)]} {
    error "cannot read $::env(CHECK_DEF)"
  }
  read_def $::env(CHECK_DEF)
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $::env(CHECK_DEF)"
  }

  check_utilization $level [dict get $target utilization] [dict get $target keepout]
  if {[dict get $target keepout] > 0} {
    check_keepout [dict get $target keepout]
  }
  check_pins [dict get $target sides] [dict get $target signal_top] [dict get $target supply_top]
  check_supply_layers [dict get $target supply_top]
  check_config_layers $::env(CHECK_CONFIG) [dict get $target signal_top]
  check_macros
  check_chains [dict get $target chains]
} message]} {
  puts "FAIL $message"
  exit 1
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed"
  exit 1
}
puts "check_floorplan: all passed"
exit 0
