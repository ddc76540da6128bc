# ==========================================================================
# bumps.tcl  Bump grid, monitor keep-out and grid hole
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set pitch $::env(BUMP_PITCH)

# --------------------------------------------------------------------------
# Bump sites
# --------------------------------------------------------------------------

# The grid is centred on the die and keeps half a pitch from every edge.
set columns [expr {int(floor($die_w / $pitch))}]
set rows    [expr {int(floor($die_h / $pitch))}]
set x0 [expr {($die_w - ($columns - 1) * $pitch) / 2.0}]
set y0 [expr {($die_h - ($rows - 1) * $pitch) / 2.0}]

# The monitor takes the pair of the west column nearest half the height
set monitor_row [expr {int(floor(($die_h / 2.0 - $y0) / $pitch))}]
set ::monitor_sites [list [list 0 $monitor_row] [list 0 [expr {$monitor_row + 1}]]]

set ::bump_sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set monitor [expr {[lsearch -exact $::monitor_sites [list $column $row]] >= 0}]
    lappend ::bump_sites [list $column $row \
      [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] $net $monitor]
  }
}

# --------------------------------------------------------------------------
# Keep-out, hole and ring band
# --------------------------------------------------------------------------

set half [expr {$::env(KEEPOUT_SIZE) / 2.0}]
set keepout_y [expr {$y0 + ($monitor_row + 0.5) * $pitch}]
set ::keepout_box [list [expr {$x0 - $half}] [expr {$keepout_y - $half}] \
                        [expr {$x0 + $half}] [expr {$keepout_y + $half}]]

# On M8 and M9 the grid also stays off both monitor pads
set pad_half [expr {$::env(BUMP_PAD) / 2.0}]
set ::grid_hole_box [list [expr {$x0 - $half}] [expr {$keepout_y - 0.5 * $pitch - $pad_half}] \
                          [expr {$x0 + $half}] [expr {$keepout_y + 0.5 * $pitch + $pad_half}]]

# Two rings, VDD inside, with a spacing on each side
set band [expr {2 * ($::env(RING_WIDTH) + $::env(RING_SPACING)) + $::env(RING_SPACING)}]
lassign $::grid_hole_box hx1 hy1 hx2 hy2
set ::ring_box [list [expr {$hx1 - $band}] [expr {$hy1 - $band}] \
                     [expr {$hx2 + $band}] [expr {$hy2 + $band}]]
