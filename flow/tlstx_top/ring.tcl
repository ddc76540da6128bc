# ==========================================================================
# ring.tcl  M8 and M9 ring round the monitor keep-out
# ==========================================================================

source $::env(TOP_FLOW)/bumps.tcl

# The denser M5 is kept beside the keep-out only, before the ring is added
source $::env(TOP_FLOW)/grid_band.tcl
source $::env(TOP_FLOW)/west_grid.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set width   [expr {round($::env(RING_WIDTH) * $dbu)}]
set spacing [expr {round($::env(RING_SPACING) * $dbu)}]
lassign [lmap value $::grid_hole_box {expr {round($value * $dbu)}}] hx1 hy1 hx2 hy2

# M8 and M9 carry no signals, so their blockages held the grid back only
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M8 M9}} {
    odb::dbObstruction_destroy $obstruction
  }
}

# The grid's own M8-M9 via of strap width serves the ring too
set ring_via ""
foreach via [$block getVias] {
  set box [$via getBBox]
  if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"
      && [$box getDX] == $width && [$box getDY] == $width} {
    set ring_via $via
  }
}
if {$ring_via eq ""} {
  utl::error FLW 950 "No M8-M9 via of [expr {double($width) / $dbu}] um in the grid."
}

# --------------------------------------------------------------------------
# Rings, VDD inside
# --------------------------------------------------------------------------

set half [expr {$width / 2}]
set rings {}
foreach net {VDD VSS} step {0 1} {
  set offset [expr {$spacing + $step * ($width + $spacing)}]
  set x1 [expr {$hx1 - $offset - $width}]
  set y1 [expr {$hy1 - $offset - $width}]
  set x2 [expr {$hx2 + $offset + $width}]
  set y2 [expr {$hy2 + $offset + $width}]
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $m8 $x1 [expr {$y2 - $width}] $x2 $y2 RING
  odb::dbSBox_create $swire $m8 $x1 $y1 $x2 [expr {$y1 + $width}] RING
  odb::dbSBox_create $swire $m9 $x1 $y1 [expr {$x1 + $width}] $y2 RING
  odb::dbSBox_create $swire $m9 [expr {$x2 - $width}] $y1 $x2 $y2 RING
  foreach x [list [expr {$x1 + $half}] [expr {$x2 - $half}]] {
    foreach y [list [expr {$y1 + $half}] [expr {$y2 - $half}]] {
      odb::dbSBox_create $swire $ring_via $x $y RING
    }
  }
  dict set rings $net [list $swire $x1 $y1 $x2 $y2]
}

# --------------------------------------------------------------------------
# Straps to the ring
# --------------------------------------------------------------------------

# The grid drops strap ends back to their last via, so each strap that
# points at the hole is carried on to its own ring, across the other
# rail's ring, and joined there. A strap that would run beside the ring's
# own side, within a spacing of it, is left short, since its via would
# overlap the corner via (V8 shorts at the ring's corners, top_route_19).
set joined 0
foreach net {VDD VSS} {
  lassign [dict get $rings $net] ring_wire x1 y1 x2 y2
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    if {$swire ne $ring_wire} {
      set boxes [concat $boxes [$swire getWires]]
    }
  }
  foreach box $boxes {
    if {[$box isVia]} {
      continue
    }
    set layer [[$box getTechLayer] getName]
    set bx1 [$box xMin]
    set by1 [$box yMin]
    set bx2 [$box xMax]
    set by2 [$box yMax]
    set inner [expr {$width + $spacing}]
    if {$layer eq "M9" && $bx1 >= $x1 + $inner && $bx2 <= $x2 - $inner} {
      set cx [expr {($bx1 + $bx2) / 2}]
      if {$by1 >= $hy2} {
        odb::dbSBox_create $ring_wire $m9 $bx1 [expr {$y2 - $width}] $bx2 $by1 STRIPE
        odb::dbSBox_create $ring_wire $ring_via $cx [expr {$y2 - $half}] STRIPE
        incr joined
      } elseif {$by2 <= $hy1} {
        odb::dbSBox_create $ring_wire $m9 $bx1 $by2 $bx2 [expr {$y1 + $width}] STRIPE
        odb::dbSBox_create $ring_wire $ring_via $cx [expr {$y1 + $half}] STRIPE
        incr joined
      }
    } elseif {$layer eq "M8" && $by1 >= $y1 + $inner && $by2 <= $y2 - $inner} {
      set cy [expr {($by1 + $by2) / 2}]
      if {$bx2 <= $hx1} {
        odb::dbSBox_create $ring_wire $m8 $bx2 $by1 [expr {$x1 + $width}] $by2 STRIPE
        odb::dbSBox_create $ring_wire $ring_via [expr {$x1 + $half}] $cy STRIPE
        incr joined
      } elseif {$bx1 >= $hx2} {
        odb::dbSBox_create $ring_wire $m8 [expr {$x2 - $width}] $by1 $bx1 $by2 STRIPE
        odb::dbSBox_create $ring_wire $ring_via [expr {$x2 - $half}] $cy STRIPE
        incr joined
      }
    }
  }
}
utl::info FLW 951 "$joined straps joined to the monitor ring."

# With HOLE_FIT = 1 the straps then run on into the hole, up to the square
# and the pads (hole_fit.tcl). It moved the placement, and top run 34's
# routed repair was still in its first round after 48 minutes, where run
# 33's repair and finish took 40 in all, so it is off.
if {$::env(HOLE_FIT)} {
  source $::env(TOP_FLOW)/hole_fit.tcl
}

source $::env(TOP_FLOW)/sources.tcl
