# ==========================================================================
# floorplan.tcl  Engine outline from the scan netlist's area
# ==========================================================================

source $::env(FLOW_COMMON)/scan.tcl
source $::env(ENGINE_FLOW)/repair_setup.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------

# Flops count at the area of their scan twins, which they become before
# placement. Macros count in full.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Width and height keep the planned 176 x 130 um proportion. The width
# steps by 8 sites and the height by two rows, so the rails alternate
# alike at both edges.
set utilization  [expr {$::env(ENGINE_UTILIZATION) / 100.0}]
set aspect       [expr {130.0 / 176.0}]
set width_step   0.432
set height_step  0.540
set margin       2.160

set core_area [expr {($cell_area + $macro_area) / $utilization}]
if {[info exists ::env(ENGINE_CORE_SIZE)] && $::env(ENGINE_CORE_SIZE) ne ""} {
  lassign $::env(ENGINE_CORE_SIZE) core_width core_height
} else {
  set core_width  [expr {ceil(sqrt($core_area / $aspect) / $width_step) * $width_step}]
  set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
}

set die_width  [expr {$core_width  + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 910 [format "Cells %.1f um2 with scan flops, macros %.1f um2, core %.2f x %.2f um (%.1f%%)." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
