# ==========================================================================
# tapcell.tcl  Rows cut at the keep-out, taps and end caps
# ==========================================================================

source $::env(TOP_FLOW)/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Rows
# --------------------------------------------------------------------------

# Rows are split around a box given in database units
proc cut_rows_around {block x1 y1 x2 y2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site   [$row getSite]
    set site_w [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y  [$box yMin]
    odb::dbRow_destroy $row

    set west_sites [expr {($x1 - $row_x1) / $site_w}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x1 $row_y $orient HORIZONTAL $west_sites $site_w
    }
    set east_x [expr {$row_x1 + (($x2 - $row_x1 + $site_w - 1) / $site_w) * $site_w}]
    set east_sites [expr {($row_x2 - $east_x) / $site_w}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east_sites $site_w
    }
  }
}

# The placement blockage alone leaves the rows, and taps would land in the
# square. The rows end at its halo (macros.tcl).
lassign $::keepout_box kx1 ky1 kx2 ky2
set halo $::env(KEEPOUT_HALO)
cut_rows_around $block {*}[lmap value [list [expr {$kx1 - $halo}] [expr {$ky1 - $halo}] \
  [expr {$kx2 + $halo}] [expr {$ky2 + $halo}]] {expr {round($value * $dbu)}}]

# No cells in the narrow gaps between the engines, whose column runs from
# the die's south to its north edge. The strip east of it stays open for
# the ciphertext port buffers.
set die [$block getDieArea]
set column_x1 [$die xMax]
set column_x2 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ENGINE_MASTER)} {
    set box [$inst getBBox]
    set column_x1 [expr {min($column_x1, [$box xMin])}]
    set column_x2 [expr {max($column_x2, [$box xMax])}]
  }
}
cut_rows_around $block $column_x1 0 $column_x2 [$die yMax]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Taps every 25 um keep each cell within the 30 um rule. End caps are taps
# too, so the short rows of the RAM channels get one at each end.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $::env(MACRO_ROW_HALO) \
  -halo_width_y $::env(MACRO_ROW_HALO)
