# ==========================================================================
# pdn_pads.tcl  The macros' M4 supply pins drawn as grid metal
# ==========================================================================

# The macros bring no layout of their own into the GDS. The grid's M4-M5
# vias over their M4 supply pins (0.096 um high) then stand alone in the
# GDS as pads 0.096 um high, an even multiple of M4's least width, which
# rule M4.W.3 bars (top DRC on runs 22 and 26, 137 markers). Each pin shape
# is drawn as M4 of the grid on its net, so that the pads merge into
# strips as long as the pin, in the engine's GDS and in every view of it.
#
# The strips keep rule M4.S.2's 40 nm from the ends of the signal pins on
# the same track: fakeram_256x128's supply pins start 0.048 um in from its
# west edge, 24 nm from its signal pins (top DRC on run 28, 62 markers).
# The strip then starts 40 nm beyond the signal pin; the macro's own pin
# shape stays as it is in its abstract.
set block [ord::get_db_block]
set clearance [expr {round(0.040 * [$block getDbUnitsPerMicron])}]

# Each M4 signal pin shape of a master, in the master's coordinates.
proc signal_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M4"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# A supply shape cut back where a signal pin on the same track ends
# closer than the clearance, at either end.
proc clear_of_signals {x0 y0 x1 y1 shapes clearance} {
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sy1 <= $y0 || $sy0 >= $y1} {
      continue
    }
    if {$sx1 <= $x0 && $x0 - $sx1 < $clearance} {
      set x0 [expr {$sx1 + $clearance}]
    }
    if {$sx0 >= $x1 && $sx0 - $x1 < $clearance} {
      set x1 [expr {$sx0 - $clearance}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

set strips 0
set trimmed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M4"} {
          continue
        }
        if {![info exists signals($master)]} {
          set signals($master) [signal_shapes $master]
        }
        set drawn [clear_of_signals [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                     $signals($master) $clearance]
        if {$drawn ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr trimmed
        }
        set rect [odb::Rect]
        $rect init {*}$drawn
        $transform apply $rect
        odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        incr strips
      }
    }
  }
}
utl::info FLW 962 "$strips macro supply pin shapes on M4 drawn as grid metal,\
  $trimmed of them cut back from signal pins."
