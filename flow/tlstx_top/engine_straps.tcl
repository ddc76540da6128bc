# ==========================================================================
# engine_straps.tcl  M7 straps over the engines' centre lines
# ==========================================================================

# Sign-off's drop analysis puts each engine's current on its M6 supply pins
# at the engine's centre line, one node a pin. On top run 28 the nearest
# core M7 strap of a rail stood 2.6 um from that line and the next 8.2 um,
# so each pin's 2.8 mA crossed up to 2.6 um of the engine's 0.288 um M6 and
# one 6-cut V6 array: about 9 mV of the 16 mV read at engine 3
# (top_signoff_28, ir/VSS.current.csv). Two straps of each rail, 0.8 um
# apart, go over every engine column's centre line, so that each pin's
# current meets a strap of its rail within 0.4 um and another within
# 1.2 um. Drawn in the grid step, the straps changed the global placement
# (top run 31), so they are drawn here, after routing, where no signal wire
# of the top uses M7 over the engines' middle.

source [file join [file dirname [info script]] .. common macro_pins.tcl]
source [file join [file dirname [info script]] .. common grid_vias.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set m7    [$tech findLayer M7]
set m8    [$tech findLayer M8]

# The grid's own via arrays, M6-M7 over an engine pin and M7-M8 under a
# bump strap
set pin_via   [grid_via via6_7_544_288_*]
set strap_via [grid_via via7_8_544_2000_*]

# Engine columns and their height
set columns {}
set bottom {}
set top {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(ENGINE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns $centre $inst
  if {$bottom eq "" || [$box yMin] < $bottom} {
    set bottom [$box yMin]
  }
  if {$top eq "" || [$box yMax] > $top} {
    set top [$box yMax]
  }
}

set width [expr {round(0.544 * $dbu)}]
set half  [expr {$width / 2}]
set step  [expr {round(0.8 * $dbu)}]
set straps 0
set vias 0
dict for {centre insts} $columns {
  foreach net_name {VSS VDD VSS VDD} offset {-1.5 -0.5 0.5 1.5} {
    set net [$block findNet $net_name]
    set x [expr {$centre + round($offset * $step)}]
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m7 [expr {$x - $half}] $bottom [expr {$x + $half}] $top STRIPE
    incr straps

    # Down to each engine's M6 pins of the net
    foreach inst $insts {
      foreach pin [macro_pin_boxes $inst M6 supply] {
        lassign $pin mterm x0 y0 x1 y1
        if {[[$inst getITerm $mterm] getNet] eq $net && $x0 <= $x - $half && $x1 >= $x + $half} {
          odb::dbSBox_create $swire $pin_via $x [expr {($y0 + $y1) / 2}] STRIPE
          incr vias
        }
      }
    }

    # Up to each M8 strap of the net that spans the strap
    foreach other [$net getSWires] {
      if {$other eq $swire} {
        continue
      }
      foreach box [$other getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m8} {
          continue
        }
        if {[$box xMin] <= $x - $half && [$box xMax] >= $x + $half
            && [$box yMin] >= $bottom && [$box yMax] <= $top} {
          odb::dbSBox_create $swire $strap_via $x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
}
utl::info FLW 981 "$straps M7 straps over [dict size $columns] engine columns, $vias vias."
