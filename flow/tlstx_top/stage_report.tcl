# ==========================================================================
# stage_report.tcl  Slack, clock arrivals and figures of one stage
# ==========================================================================

set stage  $::env(TOP_STAGE)
set corner $::env(REPORT_CORNER)

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(TOP_RESULTS)/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/layer_rc.tcl

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# Estimates as the flow made them at its stage, extraction once routed.
switch -glob $stage {
  4_* {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_1_* {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(TOP_BUILD)/${stage}_$corner.spef
    read_spef $::env(TOP_BUILD)/${stage}_$corner.spef
  }
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report $::env(TOP_BUILD)/${stage}_$corner.txt
set out [open $report w]
puts $out [format "stage           %s at %s" $stage $corner]
puts $out [format "cells           %d" $cells]
puts $out [format "cell_area_um2   %.1f" $cell_area]
puts $out [format "setup_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Clock arrival at the top's registers and at the engines' clock pins, on
# the rising edge of clk. An engine's own insertion delay comes on top.
set arrivals {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts $out [format "clk_arrival_ps  %.1f min, %.1f mean, %.1f max over %d register pins" \
  [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
foreach pin [lsort [get_pins -hierarchical u_engine*/clk]] {
  puts $out [format "engine_clk_ps   %.1f at %s" \
    [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

# Offsets for CLOCK_OFFSETS (config.mk) from this stage's arrivals at SS:
# each engine's registers (clock pin plus the view's mean insertion) 25 ps
# before the registers' mean, and each error stage 15 ps before it. The
# chain already in front of a pin counts from the input of its first
# buffer.
set engine_lib [lsearch -inline -glob $::env(REPORT_LIBS) *tlstx_engine_SS.lib]
if {$engine_lib ne ""} {
  source $::env(TOP_FLOW)/clock_balance.tcl
  set insertion [clock_balance::view_insertion $engine_lib]
  set targets {}
  foreach pin [lsort [get_pins -hierarchical u_engine*/clk]] {
    lappend targets $pin [expr {$mean - 25.0 - $insertion}]
  }
  foreach pin [lsort [get_pins u_error_stage*.q*/CLK]] {
    lappend targets $pin [expr {$mean - 15.0}]
  }
  foreach {pin target} $targets {
    set iterm [sta::sta_to_db_pin $pin]
    set start $iterm
    while {1} {
      set driver [clock_balance::driver [$start getNet]]
      if {$driver eq "NULL" || ![string match clkbal_* [$driver getName]]} {
        break
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set start $input
        }
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    set chain 0.0
    if {$start ne $iterm} {
      set chain [expr {$arrival - [get_property [get_pins [$start getName /]] arrival_max_rise]}]
    }
    puts $out [format "clock_offset    %s %.1f ps now, %.1f ps for its target %.1f ps" \
      [get_full_name $pin] $chain [expr {$chain + $target - $arrival}] $target]
  }
}
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(TOP_BUILD)/${stage}_${corner}_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(TOP_BUILD)/${stage}_${corner}_hold.txt
report_clock_skew -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators > $::env(TOP_BUILD)/${stage}_${corner}_drv.txt
