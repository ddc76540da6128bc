# ==========================================================================
# grid_band.tcl  Dense M5 straps beside the keep-out only
# ==========================================================================

# The core grid is drawn with M5 at GRID_M5_PITCH. Away from the keep-out
# every second pair, with its via stacks and their landing pads, is taken
# out again, since the drop there stays well inside the limit at twice the
# pitch and the pads take M3 and M4 tracks (top_route_19).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(GRID_M5_PITCH) * $dbu)}]
set first [expr {[[$block getCoreArea] xMin] + round(0.300 * $dbu)}]
lassign [lmap value $::keepout_box {expr {round($value * $dbu)}}] kx1 ky1 kx2 ky2
set band_y1 [expr {$ky1 - round($::env(GRID_BAND_MARGIN) * $dbu)}]
set band_y2 [expr {$ky2 + round($::env(GRID_BAND_MARGIN) * $dbu)}]

# A pair is dropped where its index from the first strap is odd
proc thinned {x pitch first} {
  set index [expr {($x - $first + $pitch / 4) / $pitch}]
  expr {$index % 2 == 1}
}

set cut 0
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y1 [$box yMin]
      set y2 [$box yMax]
      set outside [expr {$y2 <= $band_y1 || $y1 >= $band_y2}]
      if {[$box isVia]} {
        if {[$box getBlockVia] ne "NULL"} {
          set bottom [[[$box getBlockVia] getBottomLayer] getName]
        } else {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        }
        if {$bottom in {M2 M3 M4 M5} && [thinned $x $pitch $first] && $outside} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M3 M4 M5} || ![thinned $x $pitch $first]} {
        continue
      }
      if {$outside} {
        odb::dbSBox_destroy $box
        incr removed
      } elseif {$layer eq "M5" && ($y1 < $band_y1 || $y2 > $band_y2)} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {max($y1, $band_y1)}] \
          [$box xMax] [expr {min($y2, $band_y2)}] STRIPE
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
utl::info FLW 961 "M5 straps beside the keep-out only: $cut straps cut, $removed shapes removed."
