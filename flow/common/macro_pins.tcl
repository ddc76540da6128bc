# ==========================================================================
# macro_pins.tcl  Placed pin shapes of a macro instance
# ==========================================================================

# Pin shapes of an instance on one layer, as {mterm x0 y0 x1 y1} in the
# block's coordinates; kind is supply or signal
proc macro_pin_boxes {inst layer_name kind} {
  set transform [$inst getTransform]
  set boxes {}
  foreach mterm [[$inst getMaster] getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply != ($kind eq "supply")} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [list $mterm [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}
