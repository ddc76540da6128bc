# ==========================================================================
# pdn_pads.tcl  The macros' M4 supply pins drawn as grid metal
# ==========================================================================

# The macros bring no layout of their own into the GDS. The grid's M4-M5
# vias over their M4 supply pins (0.096 um high) then stand alone in the
# GDS as pads 0.096 um high, an even multiple of M4's least width, which
# rule M4.W.3 bars (top DRC on runs 22 and 26, 137 markers). Each pin shape
# is drawn as M4 of the grid on its net, so that the pads merge into
# strips as long as the pin, in the engine's GDS and in every view of it.
source [file join [file dirname [info script]] .. common macro_pins.tcl]

set block [ord::get_db_block]
set m4 [[[ord::get_db] getTech] findLayer M4]
set strips 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [macro_pin_boxes $inst M4 supply] {
    lassign $pin mterm x0 y0 x1 y1
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    odb::dbSBox_create $swire $m4 $x0 $y0 $x1 $y1 STRIPE
    incr strips
  }
}
utl::info FLW 962 "$strips macro supply pin shapes on M4 drawn as grid metal."
