# ==========================================================================
# hole_fit.tcl  M8 and M9 straps into the hole, up to the square and pads
# ==========================================================================

# The grid hole on M8 and M9 is the box round the keep-out square and both
# monitor pads, and the rings stand round it. Its corners, beside the
# square and between the pads, are neither square nor pad. North-west of
# the square, where the monitor's VDD bump is missing and the lane-0 RAMs
# draw 7.3 mW each, top_signoff_33 read its worst drop (2.03% on VDD), and
# OpenROAD's drop analysis of that layout with its instance powers read
# 1.94% with these straps (runs/top_route_34.rst). Every strap of the grid
# that ends at a ring from outside goes on into the hole, on its own
# layer, until it comes within the ring spacing of the square or a pad,
# and keeps the wide-metal spacing off the inner ring. It gets vias to
# every crossing strap of its net on the layer above or below, M7 included.

source [file join [file dirname [info script]] .. common grid_vias.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]
set layers [dict create M8 [$tech findLayer M8] M9 [$tech findLayer M9]]
set via89 [grid_via via8_9_2000_2000_*]
set via78 [grid_via via7_8_544_2000_*]
set spacing [expr {round($::env(RING_SPACING) * $dbu)}]
set width   [expr {round($::env(RING_WIDTH) * $dbu)}]
# Spacing of metal wider than 1 um over a long run, on M8 and M9
set wide_spacing [expr {round(1.0 * $dbu)}]

# Square and pads, each widened by the ring spacing, as {x0 y0 x1 y1}
set keep_clear {}
lassign [lmap value $::keepout_box {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
lappend keep_clear [list [expr {$kx1 - $spacing}] [expr {$ky1 - $spacing}] \
  [expr {$kx2 + $spacing}] [expr {$ky2 + $spacing}]]
set pad_half [expr {round($::env(BUMP_PAD) / 2.0 * $dbu)}]
foreach site $::bump_sites {
  lassign $site column row x y net monitor
  if {$monitor} {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    lappend keep_clear [list [expr {$px - $pad_half - $spacing}] [expr {$py - $pad_half - $spacing}] \
      [expr {$px + $pad_half + $spacing}] [expr {$py + $pad_half + $spacing}]]
  }
}

# Shapes on M7 to M9 of both rails, as {net layer x0 y0 x1 y1 ring}
set shapes {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M7 M8 M9}} {
        lappend shapes [list $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [expr {[$box getWireShapeType] eq "RING"}]]
      }
    }
  }
}

# Bounding box of each rail's ring
proc ring_box {shapes net_name} {
  set boxes [lmap shape $shapes {
    if {[lindex $shape 0] ne $net_name || ![lindex $shape 6]} continue
    lrange $shape 2 5
  }]
  list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
       [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
       [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
       [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
}
lassign [ring_box $shapes VDD] ix1 iy1 ix2 iy2
lassign [ring_box $shapes VSS] ox1 oy1 ox2 oy2

# Room inside the inner ring
set rx1 [expr {$ix1 + $width + $wide_spacing}]
set ry1 [expr {$iy1 + $width + $wide_spacing}]
set rx2 [expr {$ix2 - $width - $wide_spacing}]
set ry2 [expr {$iy2 - $width - $wide_spacing}]

# How far a strap across [a0, a1] may run from start towards stop along
# the other axis before it meets a square or pad (axis 0 runs along x)
proc run_end {keep_clear axis a0 a1 start stop} {
  set end $stop
  foreach box $keep_clear {
    lassign $box bx0 by0 bx1 by1
    if {$axis == 0} {
      lassign [list $by0 $by1 $bx0 $bx1] c0 c1 near far
    } else {
      lassign [list $bx0 $bx1 $by0 $by1] c0 c1 near far
    }
    if {$a1 <= $c0 || $a0 >= $c1} {
      continue
    }
    if {$stop > $start && $near < $end} {
      set end $near
    } elseif {$stop < $start && $far > $end} {
      set end $far
    }
  }
  return $end
}

# Straps that end at a ring from outside run on into the hole
set new {}
foreach shape $shapes {
  lassign $shape net_name layer x0 y0 x1 y1 ring
  if {$ring} {
    continue
  }
  if {$layer eq "M8" && $y0 >= $ry1 && $y1 <= $ry2} {
    if {$x1 >= $ox1 && $x1 <= $ix1 + $width} {
      set end [run_end $keep_clear 0 $y0 $y1 $x1 $rx2]
      if {$end > $rx1} {
        lappend new [list $net_name M8 $x1 $y0 $end $y1]
      }
    } elseif {$x0 <= $ox2 && $x0 >= $ix2 - $width} {
      set end [run_end $keep_clear 0 $y0 $y1 $x0 $rx1]
      if {$end < $rx2} {
        lappend new [list $net_name M8 $end $y0 $x0 $y1]
      }
    }
  } elseif {$layer eq "M9" && $x0 >= $rx1 && $x1 <= $rx2} {
    if {$y0 <= $oy2 && $y0 >= $iy2 - $width} {
      set end [run_end $keep_clear 1 $x0 $x1 $y0 $ry1]
      if {$end < $ry2} {
        lappend new [list $net_name M9 $x0 $end $x1 $y0]
      }
    } elseif {$y1 >= $oy1 && $y1 <= $iy1 + $width} {
      set end [run_end $keep_clear 1 $x0 $x1 $y1 $ry2]
      if {$end > $ry1} {
        lappend new [list $net_name M9 $x0 $y1 $x1 $end]
      }
    }
  }
}

# The new straps and their vias to crossing straps of their net
set vias 0
set all [concat $shapes [lmap shape $new {concat $shape 0}]]
foreach shape $new {
  lassign $shape net_name layer x0 y0 x1 y1
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [dict get $layers $layer] $x0 $y0 $x1 $y1 STRIPE
  foreach other $all {
    lassign $other other_net other_layer ox0 oy0 ox1 oy1
    if {$other_net ne $net_name} {
      continue
    }
    set via ""
    if {[lsort [list $layer $other_layer]] eq {M8 M9}} {
      set via $via89
    } elseif {$layer eq "M8" && $other_layer eq "M7"} {
      set via $via78
    }
    if {$via eq ""} {
      continue
    }
    set jx0 [expr {max($x0, $ox0)}]
    set jx1 [expr {min($x1, $ox1)}]
    set jy0 [expr {max($y0, $oy0)}]
    set jy1 [expr {min($y1, $oy1)}]
    set via_box [$via getBBox]
    if {$jx1 - $jx0 >= [$via_box getDX] && $jy1 - $jy0 >= [$via_box getDY]} {
      odb::dbSBox_create $swire $via [expr {($jx0 + $jx1) / 2}] [expr {($jy0 + $jy1) / 2}] STRIPE
      incr vias
    }
  }
}
utl::info FLW 952 "Grid hole fitted to the square and pads: [llength $new] straps, $vias vias."
