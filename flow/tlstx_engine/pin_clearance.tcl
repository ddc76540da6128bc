# ==========================================================================
# pin_clearance.tcl  Drawn macro supply strips cut back from signal pins
# ==========================================================================

# fakeram_256x128's M4 supply pins start 0.048 um inside its west edge,
# 24 nm from the ends of its signal pins on the same tracks. Drawn as grid
# metal (pdn_pads.tcl) they break M4.S.2, 40 nm end to end (top DRC on run
# 28, 62 markers). The routed strips are cut back here, once routing is
# done, so that the router's input and the engine's routing stay as they
# were. Only supply metal is taken away.
source [file join [file dirname [info script]] .. common macro_pins.tcl]
read_db $::env(ENGINE_RESULTS)/6_1_fill.odb

set block [ord::get_db_block]
set clearance [expr {round(0.040 * [$block getDbUnitsPerMicron])}]

# M4 signal pin shapes of every macro instance
set signals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [macro_pin_boxes $inst M4 signal] {
      lappend signals [lrange $pin 1 end]
    }
  }
}

# Supply strips on M4 that end too close to a signal pin on their track
set trimmed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M4"} {
        continue
      }
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      foreach shape $signals {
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
      if {$x0 != [$sbox xMin] || $x1 != [$sbox xMax]} {
        set layer [$sbox getTechLayer]
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
        incr trimmed
      }
    }
  }
}
utl::info FLW 963 "$trimmed M4 supply strips cut back to 40 nm from signal pins."

write_db $::env(ENGINE_RESULTS)/6_1_fill.odb
