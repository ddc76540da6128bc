# ==========================================================================
# place_report.tcl  Placed engine: timing at SS, figures, DEF
# ==========================================================================

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $::env(ENGINE_RESULTS)/3_6_place_repair_timing.odb

# Functional mode as signed off: scan flops, clock gates, derates and
# uncertainty, with the test pins held.
read_sdc $::env(ENGINE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(ENGINE_BUILD)/place_report.txt
set out [open $report w]

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set counts [dict create R 0 L 0 SL 0]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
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
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $out [format "core_um         %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $out [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $out [format "cells           %d" $cells]
foreach vt {R L SL} {
  puts $out [format "cells_%-9s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------

puts $out [format "setup_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(ENGINE_BUILD)/place_paths.txt
report_check_types -max_slew -max_capacitance -violators > $::env(ENGINE_BUILD)/place_drv.txt

write_def $::env(ENGINE_BUILD)/placed.def
