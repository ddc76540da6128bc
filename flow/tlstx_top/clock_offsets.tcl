# ==========================================================================
# clock_offsets.tcl  Clock offset chains set from routed arrivals
# ==========================================================================

source [file join [file dirname [info script]] clock_balance.tcl]

# The chain of clkbal buffers in front of an input pin, nearest the pin
# first
proc clock_balance::chain_of {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set buffer [driver $net]
    if {$buffer eq "NULL" || ![string match clkbal_* [$buffer getName]]} {
      return $chain
    }
    lappend chain $buffer
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
}

# Sets the chains in front of the pins of leads, a list of pin patterns
# and leads (ps), so that each pin's registers arrive that lead before the
# top registers' mean late arrival at SS. An engine's registers count its
# view's mean insertion (::engine_insertion). Needs extracted parasitics
# and propagated clocks. Returns the number of buffers added or taken out.
proc clock_balance::set_offsets {leads} {
  variable count
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regexp {^clkbal_(\d+)(_clk)?$} [$object getName] -> index]} {
      set count [expr {max($count, $index)}]
    }
  }

  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set mean [mean $arrivals]

  # Each chain's delay a buffer, and their median for pins without one
  set entries {}
  set steps {}
  foreach {pattern lead} $leads {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      utl::error FLW 978 "Clock lead $pattern matches no pin."
    }
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set target [expr {$mean - $lead}]
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set target [expr {$target - $::engine_insertion}]
      }
      set arrival [get_property $pin arrival_max_rise]
      set chain [chain_of $iterm]
      set added 0.0
      if {[llength $chain]} {
        set first [lindex $chain end]
        set added [expr {$arrival - [get_property [get_pins [$first getName]/A] arrival_max_rise]}]
        lappend steps [expr {$added / [llength $chain]}]
      }
      lappend entries [list [get_full_name $pin] $target $arrival $added [llength $chain]]
    }
  }
  set steps [lsort -real $steps]
  set median [lindex $steps [expr {[llength $steps] / 2}]]
  variable step $median

  set changed 0
  foreach entry $entries {
    lassign $entry name target arrival added n
    set iterm [pin_iterm $name]
    set step [expr {$n > 0 ? $added / $n : $median}]
    set want [expr {max(0, round(($added + $target - $arrival) / $step))}]
    if {$want > $n} {
      insert_chain $iterm [expr {$want - $n}] {*}[chain_site $iterm]
    }
    for {set length $n} {$length > $want} {incr length -1} {
      remove_last $iterm
    }

    # The net that now reaches the pin keeps the wires it had to the
    # buffer taken out, so it loses them and is routed again
    set wire [[$iterm getNet] getWire]
    if {$want < $n && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed [expr {abs($want - $n)}]
    utl::info FLW 980 [format "Clock at %s %.1f ps against %.1f ps: %d chain buffers for %d." \
      $name $arrival $target $want $n]
  }
  return $changed
}

# Registers on the clk paths from and to the data ports, engines included,
# with their late arrival at SS (an engine's counts its view's insertion).
# The flow leaves scan_en and test_mode free, so the test and reset ports
# are left out by name.
proc clock_balance::port_arrivals {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_en|test_mode|scan_in|rst_n|presetn)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers [all_registers -clock clk -edge_triggered]
  set cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  set names {}
  foreach cell $registers {
    dict set names [get_full_name $cell] 0
  }
  set arrivals [dict create]
  foreach cell $cells {
    set name [get_full_name $cell]
    if {![dict exists $names $name] || [dict exists $arrivals $name]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $pin] != 1} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      set arrival [expr {$arrival + $::engine_insertion}]
    }
    dict set arrivals $name [list [get_full_name $pin] $arrival]
  }
  return $arrivals
}

# Sign-off holds every port register within 5% of the period (33.9 ps) of
# those registers' mean arrival at every corner, and its extraction reads
# some branches up to 28 ps later than the flow's (top run 36). Registers
# more than window ps before the mean get a chain to aim ps before it, at
# most limit of them. Returns the number of buffers added.
proc clock_balance::port_window {window aim limit} {
  variable step
  set arrivals [port_arrivals]
  set mean [mean [lmap {name entry} $arrivals {lindex $entry 1}]]
  utl::info FLW 982 [format "%d port registers, mean clock %.1f ps at SS." [dict size $arrivals] $mean]

  set early {}
  dict for {name entry} $arrivals {
    lassign $entry pin arrival
    set iterm [pin_iterm $pin]
    if {$arrival < $mean - $window && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend early [list $pin $arrival]
    }
  }
  set early [lrange [lsort -real -index 1 $early] 0 [expr {$limit - 1}]]

  set added 0
  foreach entry $early {
    lassign $entry pin arrival
    set n [expr {max(1, round(($mean - $aim - $arrival) / $step))}]
    insert_chain [pin_iterm $pin] $n
    incr added $n
    utl::info FLW 983 [format "Port register clock %s %.1f ps, %.1f ps before the mean: %d chain buffers." \
      $pin $arrival [expr {$mean - $arrival}] $n]
  }
  return $added
}
