# ==========================================================================
# pdn_pads.tcl  The macros' M4 supply pins drawn as grid metal
# ==========================================================================

# The macros bring no layout of their own into the GDS. The grid's M4-M5
# vias over their M4 supply pins (0.096 um high) then stand alone in the
# GDS as pads 0.096 um high, an even multiple of M4's least width, which
# rule M4.W.3 bars (top DRC on runs 22 and 26, 137 markers). Each pin shape
# is drawn as M4 of the grid on its net, so that the pads merge into
# strips as long as the pin, in the engine's GDS and in every view of it.
set block [ord::get_db_block]
set strips 0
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
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
        incr strips
      }
    }
  }
}
utl::info FLW 962 "$strips macro supply pin shapes on M4 drawn as grid metal."
