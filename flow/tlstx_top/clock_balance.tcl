# ==========================================================================
# clock_balance.tcl  Delay chains that even out the routed clock tree
# ==========================================================================

# The tree is balanced on estimated wires. Once routed, some of its long
# nets run far round the crowded channel beside the keep-out, and whole
# branches arrive late (top run 27: the south half 80 ps after the north
# half at SS). From the extracted arrivals, each buffer of the tree that
# drives several large branches has its early branches delayed by a chain
# of buffers in front of them, so that their mean arrivals meet the latest.
#
# Needs: a loaded, routed and extracted design with the clocks propagated,
# a global routing session opened with -start_incremental, and
# ::engine_insertion, the engines' own mean clock insertion (ps) at the
# corner that the arrivals are read at.

source [file join [file dirname [info script]] .. common clock.tcl]

namespace eval clock_balance {
  # Branches below this many sinks are left as the tree built them
  variable min_sinks 100
  # Differences of mean arrival below this (ps) are left
  variable tolerance 8.0
  # A chain's length is the difference over the buffer delay, rounded up
  # from this fraction (0.5 rounds to the nearest)
  variable round_up 0.5
  variable master BUFx6f_ASAP7_75t_R
  variable count 0
  # Chains made, as {first buffer, load pin, buffers}
  variable chains {}
}

# The instance that drives a net, or NULL
proc clock_balance::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The net on the output of an instance of the tree, or NULL
proc clock_balance::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Whether an input pin is one the tree passes through: a buffer's input or
# a clock gate's clock pin
proc clock_balance::passes {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return 0
  }
  if {[string match BUF* $name]} {
    return 1
  }
  if {[string match ICG* $name] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return 1
  }
  return 0
}

# Arrival (ps) at a sink pin of the tree: a register's clock pin, or an
# engine's clock pin plus the engine's own insertion
proc clock_balance::sink_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return {}
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return {}
  }
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] ne $::env(ENGINE_MASTER)} {
      return {}
    }
    set arrival [expr {$arrival + $::engine_insertion}]
  }
  return $arrival
}

# Sink arrivals below an input pin of the tree, down through buffers and
# clock gates
proc clock_balance::arrivals_below {iterm} {
  if {![passes $iterm]} {
    set arrival [sink_arrival $iterm]
    return [expr {$arrival eq "" ? {} : [list $arrival]}]
  }
  set net [output_net [$iterm getInst]]
  if {$net eq "NULL"} {
    return {}
  }
  set arrivals {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend arrivals {*}[arrivals_below $load]
    }
  }
  return $arrivals
}

proc clock_balance::mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A chain of n buffers in front of an input pin, placed beside its cell or
# at x y (database units)
proc clock_balance::insert_chain {iterm n {x {}} {y {}}} {
  variable master
  variable count
  set net [$iterm getNet]
  if {$x eq {}} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set source $net
  set first {}
  for {set i 0} {$i < $n} {incr i} {
    incr count
    set name clkbal_$count
    set source [clock_new_buffer $master $name $source $x $y]
    if {$first eq {}} {
      set first $name
    }
  }
  $iterm disconnect
  $iterm connect $source
  variable chains
  lappend chains [list $first "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $n]
}

# The median delay (ps) of one chain buffer over the chains made so far,
# from the arrivals at each chain's first buffer and at its load
proc clock_balance::measured_delay {} {
  variable chains
  set delays {}
  foreach chain $chains {
    lassign $chain first load n
    set start [get_property [get_pins $first/A] arrival_max_rise]
    set end [get_property [get_pins $load] arrival_max_rise]
    lappend delays [expr {($end - $start) / double($n)}]
  }
  if {![llength $delays]} {
    return {}
  }
  set delays [lsort -real $delays]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

# Evens out the branches below one net of the tree, then below each branch.
# Returns the number of chains inserted.
proc clock_balance::balance_net {net delay} {
  variable min_sinks
  variable tolerance
  set groups {}
  set fixed {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set arrivals [arrivals_below $load]
    if {![llength $arrivals]} {
      continue
    }
    if {[passes $load] && [llength $arrivals] >= $min_sinks} {
      lappend groups [list $load [mean $arrivals] [llength $arrivals]]
    } else {
      lappend fixed {*}$arrivals
    }
  }
  set chains 0
  if {[llength $groups] + ([llength $fixed] > 0) >= 2} {
    set means [lmap group $groups {lindex $group 1}]
    if {[llength $fixed]} {
      lappend means [mean $fixed]
    }
    set target [tcl::mathfunc::max {*}$means]
    foreach group $groups {
      lassign $group load group_mean sinks
      set n [expr {int(floor(($target - $group_mean) / $delay + $::clock_balance::round_up))}]
      if {$target - $group_mean > $::clock_balance::tolerance && $n > 0} {
        insert_chain $load $n
        incr chains
        utl::info FLW 973 [format "%d buffers before %s: %d sinks at %.1f ps against %.1f ps." \
          $n [[$load getInst] getName] $sinks $group_mean $target]
      }
    }
  }
  foreach group $groups {
    set below [output_net [[lindex $group 0] getInst]]
    if {$below ne "NULL"} {
      incr chains [balance_net $below $delay]
    }
  }
  return $chains
}

# The engines' own mean clock insertion (ps) from a timing view: the mean
# of the least and greatest clock tree paths of its clock pin at the
# view's first slew
proc clock_balance::view_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(\\w+\\) .\\s*values\\(.(\[-0-9.eE+\]+)"
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 975 "No $kind in $lib_file."
    }
    lappend values $value
  }
  return [mean $values]
}

# Evens out the tree of one clock port. delay is the chain buffer's delay
# (ps) at the corner read.
proc clock_balance::balance_clock {port delay} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set chains [balance_net $net $delay]
  utl::info FLW 974 "$chains delay chains in the tree of $port."
  return $chains
}

# --------------------------------------------------------------------------
# Branch buffers away from weak rails
# --------------------------------------------------------------------------

# The instances that a cell's output drives
proc clock_balance::loads_of {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Whether a buffer drives only RAM clock pins
proc clock_balance::drives_ram_only {inst} {
  foreach load [loads_of $inst] {
    set master [$load getMaster]
    if {![$master isBlock] || [$master getName] eq $::env(ENGINE_MASTER)} {
      return 0
    }
  }
  return 1
}

# Whether a buffer of the tree drives other buffers of the tree or an
# engine's clock pin, rather than registers, clock gates or a RAM's buffer
proc clock_balance::is_branch {inst} {
  foreach load [loads_of $inst] {
    set name [[$load getMaster] getName]
    if {$name eq $::env(ENGINE_MASTER) || ([string match BUF* $name] && ![drives_ram_only $load])} {
      return 1
    }
  }
  return 0
}

# Boxes (database units) of the macros, as {x0 y0 x1 y1}
proc clock_balance::macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The y range {y0 y1} of the channel at x y, where boxes stand both west
# and east of the point, within width (database units) of each other, or
# {} where the point lies in no such channel
proc clock_balance::channel_at {boxes x y width} {
  set best {}
  foreach west $boxes {
    lassign $west wx0 wy0 wx1 wy1
    if {$wx1 > $x || $y < $wy0 || $y > $wy1} {
      continue
    }
    foreach east $boxes {
      lassign $east ex0 ey0 ex1 ey1
      if {$ex0 < $x || $y < $ey0 || $y > $ey1 || $ex0 - $wx1 > $width} {
        continue
      }
      return [list [expr {max($wy0, $ey0)}] [expr {min($wy1, $ey1)}]]
    }
  }
  return {}
}

# Branch buffers of a clock's ungated tree draw 60 to 75 uW at the peak
# workload,
# and each raised the static drop under it by about 0.3% of the supply
# (top_signoff_33). Those in the zone {x0 y0 x1 y1} (um), where the grid
# is weakest, move east to its edge x1. Those in a channel narrower than
# channel_width (um) between macros or the keep-out, whose rails reach the
# grid at one or two via stacks, move along it to its nearer end. Each
# clears the edge or end by clearance (um). Returns the number moved.
proc clock_balance::clear_weak_rails {port zone channel_width clearance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $zone {expr {round($value * $dbu)}}] zx0 zy0 zx1 zy1
  set width [expr {round($channel_width * $dbu)}]
  set clearance [expr {round($clearance * $dbu)}]
  set boxes [macro_boxes]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set moved 0
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend pending $below
      }
      if {![is_branch $inst]} {
        continue
      }
      set box [$inst getBBox]
      set old_x [$box xMin]
      set old_y [$box yMin]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set new_x $old_x
      set new_y $old_y
      if {$x >= $zx0 && $x <= $zx1 && $y >= $zy0 && $y <= $zy1} {
        set new_x [expr {$zx1 + $clearance}]
      } else {
        set channel [channel_at $boxes $x $y $width]
        if {$channel ne {}} {
          lassign $channel y0 y1
          if {$y - $y0 < $y1 - $y} {
            set new_y [expr {$y0 - $clearance - [$box getDY]}]
          } else {
            set new_y [expr {$y1 + $clearance}]
          }
        }
      }
      if {$new_x == $old_x && $new_y == $old_y} {
        continue
      }
      $inst setLocation $new_x $new_y
      incr moved
      utl::info FLW 966 [format "Tree buffer %s moved from (%.2f, %.2f) to (%.2f, %.2f) um." \
        [$inst getName] [expr {double($old_x) / $dbu}] [expr {double($old_y) / $dbu}] \
        [expr {double($new_x) / $dbu}] [expr {double($new_y) / $dbu}]]
    }
  }
  return $moved
}

# --------------------------------------------------------------------------
# Fixed clock offsets
# --------------------------------------------------------------------------

# The database pin of a full pin name
proc clock_balance::pin_iterm {name} {
  sta::sta_to_db_pin [get_pins $name]
}

# Where a chain in front of a pin stands: beside a register, or 3 um west
# of a macro's pin, as {x y} in database units, or {} for the cell's origin
proc clock_balance::chain_site {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return {}
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  list [expr {$x - 3 * $dbu}] $y
}

# Takes the last buffer of a chain out from in front of an input pin
proc clock_balance::remove_last {iterm} {
  set buffer [driver [$iterm getNet]]
  set output [$iterm getNet]
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      set input [$pin getNet]
    }
  }
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Delays the clock at the pins of offsets, a list of pin patterns and
# delays (ps at the slow corner), by a chain of buffers in front of each
# pin. The chains start at delay (ps) a buffer and are then lengthened or
# shortened, in up to three rounds on the placement's estimates, to the
# number of buffers nearest each delay. Returns the number of buffers
# inserted.
proc clock_balance::offset_pins {offsets delay} {
  set targets {}
  foreach {pattern offset} $offsets {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      utl::error FLW 978 "Clock offset $pattern matches no pin."
    }
    foreach pin $pins {
      lappend targets [list [get_full_name $pin] $offset [get_property $pin arrival_max_rise]]
    }
  }

  # Chains at the nominal delay, beside a register or west of an engine pin
  set lengths {}
  foreach target $targets {
    lassign $target name offset before
    set iterm [pin_iterm $name]
    set n [expr {max(1, round($offset / $delay))}]
    insert_chain $iterm $n {*}[chain_site $iterm]
    lappend lengths $n
  }
  estimate_parasitics -placement

  # Lengths from each chain's own delay a buffer
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    set updated {}
    foreach target $targets n $lengths {
      lassign $target name offset before
      set iterm [pin_iterm $name]
      set added [expr {[get_property [get_pins $name] arrival_max_rise] - $before}]
      set want [expr {max(1, round($offset * $n / max($added, 1.0)))}]
      if {$want != $n} {
        set changed 1
      }
      if {$want > $n} {
        insert_chain $iterm [expr {$want - $n}] {*}[chain_site $iterm]
      }
      for {} {$n > $want} {incr n -1} {
        remove_last $iterm
      }
      lappend updated $want
    }
    set lengths $updated
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }

  foreach target $targets {
    lassign $target name offset before
    set after [get_property [get_pins $name] arrival_max_rise]
    utl::info FLW 979 [format "Clock at %s from %.1f to %.1f ps, %.1f ps added for %.1f ps." \
      $name $before $after [expr {$after - $before}] $offset]
  }
  return [tcl::mathop::+ {*}$lengths]
}
