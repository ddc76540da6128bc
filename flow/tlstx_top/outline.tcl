# ==========================================================================
# outline.tcl  Top die from the scan netlist and engine size
# ==========================================================================

source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------

# Flops count at the area of their scan twins, which they become before
# placement. The engines and the keep-out are outside the utilization.
set cell_area 0.0
set ram_area  0.0
set engine_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set master [$db findMaster $twin_name]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $::env(ENGINE_MASTER)} {
    set engine_master $master
    incr engine_count
  } elseif {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set engine_w [expr {double([$engine_master getWidth]) / $dbu}]
set engine_h [expr {double([$engine_master getHeight]) / $dbu}]
set ram_w    [expr {double([[$db findMaster fakeram_256x128] getWidth]) / $dbu}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The width is the largest of three: the area at the target utilization,
# the engine stack at the aspect ratio, and four RAM lanes with their
# channels beside the engines.
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set aspect      $::env(TOP_ASPECT)
set keepout     $::env(KEEPOUT_SIZE)
set lanes       $::env(RAM_LANES)
set channel     $::env(RAM_CHANNEL_MIN)

set die_area [expr {($cell_area + $ram_area) / $utilization \
                    + $engine_count * $engine_w * $engine_h + $keepout * $keepout}]
set width_by_area  [expr {sqrt($die_area / $aspect)}]
# Engines stack at a pitch of whole 0.192 um steps, which keeps their pins
# on the top's tracks. The stack keeps a gap from the north and south edges,
# since every top wire to the ciphertext side east of the engines passes
# there.
set engine_pitch [expr {ceil(($engine_h + $::env(ENGINE_GAP)) / 0.192 - 1e-6) * 0.192}]
set width_by_stack [expr {($engine_count * $engine_pitch + 2 * $::env(ENGINE_EDGE_GAP)) / $aspect}]
set width_by_lanes [expr {$engine_w + $::env(ENGINE_EAST_GAP) + $lanes * ($ram_w + $channel) + $channel}]

# Whole sites across, an even number of rows up
set die_w [expr {ceil(max($width_by_area, $width_by_stack, $width_by_lanes) / 0.054) * 0.054}]
set die_h [expr {ceil($die_w * $aspect / 0.540) * 0.540}]

set open_area [expr {$die_w * $die_h - $engine_count * $engine_w * $engine_h - $keepout * $keepout}]
utl::info FLW 940 [format "Cells %.1f um2 with scan flops, RAMs %.1f um2, die %.3f x %.3f um, utilization %.1f%%." \
  $cell_area $ram_area $die_w $die_h [expr {100.0 * ($cell_area + $ram_area) / $open_area}]]
utl::info FLW 941 [format "Width by area %.1f, by engine stack %.1f, by RAM lanes %.1f um." \
  $width_by_area $width_by_stack $width_by_lanes]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
