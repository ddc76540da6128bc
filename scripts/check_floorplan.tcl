# ==========================================================================
# check_floorplan.tcl  Layout against floorplan and scan targets
# ==========================================================================

# Settings come from the environment: CHECK_LEVEL, CHECK_DEF, CHECK_LEFS,
# CHECK_CONFIG (the level's config.mk) and CHECK_STAGE (placed or final).
# Any failure, a file that cannot be read included, ends with exit status 1.

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# Utilization window (cells, taps and macros over the area open to them),
# pin sides as pattern and edge (first match counts), chains, keep-out
# square in um, highest signal and supply layers, largest SLVT share of
# cells in percent and widest channel between hard objects in um.
set targets {
  tlstx_engine {
    utilization {58 72}
    sides       {ct_* right * left}
    chains      16
    keepout     0
    signal_top  M6
    supply_top  M6
    slvt_max    32
    channel_max 12
  }
  tlstx_top {
    utilization {55 70}
    sides       {pt* left ct* right rd_* top sd* top * bottom}
    chains      72
    keepout     40
    signal_top  M7
    supply_top  M9
    slvt_max    32
    channel_max 12
  }
}

set failures {}

# A miss listed in CHECK_PENDING (signoff/pending) is printed as MISS and
# does not fail the run: its row's key is the level's short name and the
# check's (engine_channels), and the row names the item (the two objects
# of a channel). Every other failure does.
set listed [dict create]
if {[info exists ::env(CHECK_PENDING)] && $::env(CHECK_PENDING) ne ""} {
  set file [open $::env(CHECK_PENDING)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([A-Za-z0-9_]+)\s+(.*)$} $line -> key text]} {
      dict set listed $key $text
    }
  }
  close $file
}

proc fail {message {check {}} {item {}}} {
  global failures listed
  set key [string map {tlstx_ {}} $::env(CHECK_LEVEL)]_$check
  if {$check ne "" && $item ne "" && [dict exists $listed $key] &&
      [string first $item [dict get $listed $key]] >= 0} {
    puts "MISS $message (listed as $key)"
    return
  }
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
# Threshold voltages
# --------------------------------------------------------------------------

# Logic cells only (LEF class CORE): fill, decap and taps are left out, as
# in the placement report, so fill does not dilute the final layout's share.
proc check_slvt {limit} {
  set cells 0
  set slvt 0
  set other {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      lappend other [$master getName]
    } elseif {$vt eq "SL"} {
      incr slvt
    }
  }
  if {!$cells} {
    fail "SLVT share: no logic cells"
    return
  }
  if {[llength $other]} {
    fail "SLVT share: [llength $other] cells of no known threshold voltage, such as [lindex $other 0]"
  }
  set percent [expr {100.0 * $slvt / $cells}]
  set text [format "SLVT share %.1f%% (%d of %d cells, at most %s%%)" $percent $slvt $cells $limit]
  if {$percent > $limit} {
    fail $text
  } else {
    pass $text
  }
}

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------

# Hard objects are the macros, the hardened blocks and the hard placement
# blockages (the keep-out and its halo), each as {name x1 y1 x2 y2} in um.
proc hard_objects {} {
  set block [ord::get_db_block]
  set objects {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend objects [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      set name [format "placement blockage at (%.2f, %.2f)" [um [$box xMin]] [um [$box yMin]]]
      lappend objects [list $name [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $objects
}

# Longest piece of the span {low high} that the spans in cuts leave free
proc longest_free {low high cuts} {
  set longest 0.0
  set start $low
  foreach cut [lsort -real -index 0 $cuts] {
    lassign $cut cut_low cut_high
    if {$cut_high <= $start} {
      continue
    }
    if {$cut_low >= $high} {
      break
    }
    set longest [expr {max($longest, min($cut_low, $high) - $start)}]
    set start [expr {max($start, $cut_high)}]
  }
  expr {max($longest, $high - $start)}
}

# Two hard objects bound a channel where their edges face each other with
# no third object between them. The space counts as a channel only where
# its free length along the edges is at least its width; a wider space is
# an open area of logic (the middle of the top's RAM lanes), not a channel.
# Returns {width length} in um, or {} where the two bound no channel.
proc channel_between {first second objects axis} {
  # axis 0 measures x gaps (objects side by side), axis 1 y gaps
  set across [expr {$axis == 0 ? 1 : 2}]
  set along  [expr {$axis == 0 ? 2 : 1}]
  set near_end [lindex $first [expr {$across + 2}]]
  set far_start [lindex $second $across]
  set width [expr {$far_start - $near_end}]
  if {$width <= 0} {
    return {}
  }
  set low  [expr {max([lindex $first $along], [lindex $second $along])}]
  set high [expr {min([lindex $first [expr {$along + 2}]], [lindex $second [expr {$along + 2}]])}]
  if {$high <= $low} {
    return {}
  }
  set cuts {}
  foreach other $objects {
    if {$other eq $first || $other eq $second} {
      continue
    }
    if {[lindex $other $across] < $far_start && [lindex $other [expr {$across + 2}]] > $near_end} {
      lappend cuts [list [lindex $other $along] [lindex $other [expr {$along + 2}]]]
    }
  }
  set length [longest_free $low $high $cuts]
  if {$length < $width} {
    return {}
  }
  list $width $length
}

proc check_channels {limit} {
  set objects [hard_objects]
  set channels {}
  foreach first $objects {
    foreach second $objects {
      if {$first eq $second} {
        continue
      }
      foreach axis {0 1} {
        set found [channel_between $first $second $objects $axis]
        if {[llength $found]} {
          lappend channels [list {*}$found [lindex $first 0] [lindex $second 0]]
        }
      }
    }
  }
  if {![llength $channels]} {
    pass "channels: none between [llength $objects] hard objects"
    return
  }
  set channels [lsort -real -decreasing -index 0 $channels]
  set over 0
  foreach channel $channels {
    lassign $channel width length first second
    if {$width > $limit} {
      incr over
      fail [format "channel %.2f um between %s and %s over %.1f um, wider than %s um" \
        $width $first $second $length $limit] channels "$first and $second"
    }
  }
  if {!$over} {
    lassign [lindex $channels 0] width length first second
    pass [format "channels: %d, widest %.2f um between %s and %s (at most %s um)" \
      [llength $channels] $width $first $second $limit]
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

  # The final layout is read from the database, since the final DEF holds
  # no routing blockages
  if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
    set source $::env(CHECK_DB)
  } else {
    set source $::env(CHECK_DEF)
  }
  if {![file readable $source]} {
    error "cannot read $source"
  }
  if {[info exists ::env(CHECK_DB)] && $source eq $::env(CHECK_DB)} {
    read_db $source
  } else {
    foreach lef $::env(CHECK_LEFS) {
      if {![file readable $lef]} {
        error "cannot read $lef"
      }
      read_lef $lef
    }
    read_def $source
  }
  if {[ord::get_db_block] eq "NULL"} {
    error "no design in $source"
  }

  set stage $::env(CHECK_STAGE)
  if {$stage ni {placed final}} {
    error "CHECK_STAGE is $stage, not placed or final"
  }
  puts "check_floorplan: $level, $stage layout $source"

  # The window is a placement target. The final layout holds fill, and
  # clock tree and repair buffers that the outline does not provide for.
  if {$stage eq "placed"} {
    check_utilization $level [dict get $target utilization] [dict get $target keepout]
  } else {
    puts "note utilization is judged on the placed layout only"
  }
  if {[dict get $target keepout] > 0} {
    check_keepout [dict get $target keepout]
  }
  check_pins [dict get $target sides] [dict get $target signal_top] [dict get $target supply_top]
  check_supply_layers [dict get $target supply_top]
  check_config_layers $::env(CHECK_CONFIG) [dict get $target signal_top]
  check_macros
  check_chains [dict get $target chains]
  check_slvt [dict get $target slvt_max]
  check_channels [dict get $target channel_max]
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
