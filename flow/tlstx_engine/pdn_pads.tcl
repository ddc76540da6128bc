# ==========================================================================
# pdn_pads.tcl  Grid via pads on M4 made an odd multiple of M4's width high
# ==========================================================================

# The macros' M4 supply pins are 0.096 um high, so the grid's M4-M5 vias
# over them get M4 pads 0.096 um high. The deck's M4.W.3 bars an M4 edge
# across the track that is an even multiple of the least width (0.024 um),
# and the macros bring no M4 of their own into the GDS. Each such pad gets
# an M4 rectangle of its own width, 0.024 um higher, on the same net.

set block [ord::get_db_block]
set unit 24
set pads 0
set patches {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} { set via [$sbox getTechVia] }
      lassign [$sbox getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M4"} { continue }
        set h [expr {[$box yMax] - [$box yMin]}]
        if {$h % $unit != 0 || ($h / $unit) % 2 != 0} { continue }
        lappend patches [list $swire $layer \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin] - $unit / 2}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax] + $unit / 2}]]
        incr pads
      }
    }
  }
}
foreach patch $patches {
  lassign $patch swire layer x1 y1 x2 y2
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
}
puts "pdn_pads: $pads M4 via pads raised to an odd multiple of ${unit} nm"
