# ==========================================================================
# place_report.tcl  Placed top: timing at SS, figures, DEF
# ==========================================================================

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $::env(TOP_RESULTS)/3_6_place_repair_timing.odb

# Functional mode as signed off, with the test pins held
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TOP_BUILD)/place_report.txt
set out [open $report w]

# --------------------------------------------------------------------------
# Cells and utilization
# --------------------------------------------------------------------------

# Utilization counts the top's cells and RAMs over the die less the
# engines and the keep-out.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set ram_area 0.0
set engine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq "tlstx_engine"} {
    set engine_area [expr {$engine_area + $area}]
    continue
  }
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set keepout_area 0.0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    set keepout_area [expr {$keepout_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

puts $out [format "die_um          %.3f x %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $out [format "utilization_pct %.1f" \
  [expr {100.0 * ($cell_area + $ram_area) / ($die_area - $engine_area - $keepout_area)}]]
puts $out [format "cell_area_um2   %.1f" $cell_area]
puts $out [format "cells           %d" $cells]
foreach vt {R L SL} {
  puts $out [format "cells_%-9s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

puts $out [format "setup_wns_ps    %.1f" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $out [format "setup_tns_ps    %.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $out [format "hold_wns_ps     %.1f" [expr {1e12 * [sta::worst_slack_cmd min]}]]
close $out

set paths $::env(TOP_BUILD)/place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -violators > $::env(TOP_BUILD)/place_drv.txt

write_def $::env(TOP_BUILD)/placed.def
