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

# A chain of n buffers in front of an input pin, placed beside its cell
proc clock_balance::insert_chain {iterm n} {
  variable master
  variable count
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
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
