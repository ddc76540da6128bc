# ==========================================================================
# west_grid.tcl  Denser grid west of the keep-out
# ==========================================================================

# The static drop peaked west of the keep-out, where the monitor's two
# bumps are missing (top_signoff_32: 2.19% on VDD, 1.97% on VSS at the
# south-west corner). Two parts of it are local. The cells in the rows
# between the die's west edge and the lane-0 RAMs reach M5 through one via
# stack a rail, at the rail's west end, so their current runs up to 2.6 um
# along the 18 nm rails. The RAMs beside the keep-out draw 7.3 mW each
# through one M7 strap of each rail over them. Three changes are drawn here
# and were sized on the drop of top_signoff_32 with OpenROAD's solver:
# the west-most M5 pair again at WEST_STRIP_SHIFT inside the rows, M7 at
# half the pitch from the west edge to the keep-out's east edge, and two
# more M7 straps of each rail over the RAMs west of the keep-out within
# GRID_BAND_MARGIN of it.

source [file join [file dirname [info script]] .. common grid_vias.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [lmap value $::keepout_box {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2

# Plain shapes and via boxes of a net on a layer, as {x0 y0 x1 y1}
proc net_shapes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# An M7 strap from y0 to y1, with the grid's vias to the net's M6 and M8
# straps that it crosses
proc m7_strap {net x0 y0 y1} {
  set block [ord::get_db_block]
  set width [expr {round(0.544 * [$block getDbUnitsPerMicron])}]
  set x1 [expr {$x0 + $width}]
  set centre [expr {$x0 + $width / 2}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer M7] $x0 $y0 $x1 $y1 STRIPE
  foreach layer_name {M6 M8} via [list [grid_via via6_7_544_288_*] [grid_via via7_8_544_2000_*]] {
    foreach box [net_shapes $net $layer_name] {
      lassign $box bx0 by0 bx1 by1
      set middle [expr {($by0 + $by1) / 2}]
      if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 >= $y0 && $by1 <= $y1} {
        odb::dbSBox_create $swire $via $centre $middle STRIPE
      }
    }
  }
}

# The net's M6 straps nearest below y1 and above y2, where M7 straps
# through the keep-out stop
proc keepout_cut {net y1 y2} {
  set below {}
  set above {}
  foreach box [net_shapes $net M6] {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y1 && ($below eq "" || $by1 > $below)} {
      set below $by1
    }
    if {$by0 >= $y2 && ($above eq "" || $by0 < $above)} {
      set above $by0
    }
  }
  list $below $above
}

# --------------------------------------------------------------------------
# M5 pair inside the west edge rows
# --------------------------------------------------------------------------

# Every shape of the west-most M5 pair, straps, via stacks to the rails and
# vias to M6, is drawn again shifted east.
set strip_shift [expr {round($::env(WEST_STRIP_SHIFT) * $dbu)}]
set copied 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set first ""
  foreach box [net_shapes $net M5] {
    if {$first eq "" || [lindex $box 0] < [lindex $first 0]} {
      set first $box
    }
  }
  lassign $first sx0 sy0 sx1 sy1
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= $sx0 - 20 && [$box xMax] <= $sx1 + 20} {
        lappend shapes $box
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $shapes {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2 + $strip_shift}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $strip_shift}] [$box yMin] \
        [expr {[$box xMax] + $strip_shift}] [$box yMax] STRIPE
    }
    incr copied
  }
}

# --------------------------------------------------------------------------
# M7 at half the spacing
# --------------------------------------------------------------------------

# The net's lowest and highest M7 extent at one strap position
proc strap_extent {net x0} {
  set low ""
  set high ""
  foreach box [net_shapes $net M7] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 == $x0} {
      if {$low eq "" || $by0 < $low} {
        set low $by0
      }
      if {$high eq "" || $by1 > $high} {
        set high $by1
      }
    }
  }
  list $low $high
}

# Core straps of both rails stand half the M7 pitch apart. Each one up to
# the keep-out's east edge gets a twin a quarter pitch to its west, of the
# same net and length, cut at the keep-out.
set shift [expr {round($::env(GRID_M7_PITCH) / 4.0 * $dbu)}]
set m7_straps 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  lassign [keepout_cut $net $ky1 $ky2] below above
  set sources [lsort -unique -integer [lmap box [net_shapes $net M7] {lindex $box 0}]]
  foreach bx0 $sources {
    set x0 [expr {$bx0 - $shift}]
    set x1 [expr {$x0 + round(0.544 * $dbu)}]
    if {$x0 < [[$block getCoreArea] xMin] || $x1 > $kx2} {
      continue
    }
    lassign [strap_extent $net $bx0] low high
    if {$x1 > $kx1 && $x0 < $kx2} {
      m7_strap $net $x0 $low $below
      m7_strap $net $x0 $above $high
      incr m7_straps 2
    } else {
      m7_strap $net $x0 $low $high
      incr m7_straps
    }
  }
}

# --------------------------------------------------------------------------
# M7 over the RAMs beside the keep-out
# --------------------------------------------------------------------------

# Midway between every second pair of straps, rails alternating, over each
# RAM wholly west of the keep-out that reaches into the band
set band_y1 [expr {$ky1 - round($::env(GRID_BAND_MARGIN) * $dbu)}]
set band_y2 [expr {$ky2 + round($::env(GRID_BAND_MARGIN) * $dbu)}]
set step   [expr {2 * $shift}]
set anchor [expr {[lindex [lsort -integer [lmap box [concat [net_shapes [$block findNet VDD] M7] \
  [net_shapes [$block findNet VSS] M7]] {lindex $box 0}]] 0] + $shift / 2}]
set margin [expr {round(0.3 * $dbu)}]
set rams 0
set ram_straps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $::env(ENGINE_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $kx1 || [$box yMax] < $band_y1 || [$box yMin] > $band_y2} {
    continue
  }
  incr rams
  set index 0
  for {set x0 $anchor} {$x0 + round(0.544 * $dbu) <= [$box xMax] - $margin} {incr x0 $step} {
    if {$x0 < [$box xMin] + $margin} {
      continue
    }
    set net [$block findNet [expr {$index % 2 ? "VSS" : "VDD"}]]
    incr index
    m7_strap $net $x0 [$box yMin] [$box yMax]
    incr ram_straps
  }
}

utl::info FLW 962 "West grid: $copied M5 shapes copied, $m7_straps M7 straps at half spacing, $ram_straps over $rams RAMs."
