# ==========================================================================
# trial_clock_routed.tcl  laypnr trials on a routed top's clock and timing
# ==========================================================================

# On a routed database (TRIAL_DB, a 5_route_base.odb) with the SS and FF
# libraries of the repair stage, one of:
#   tree    repair_clock_tree -max_skew 40 with routing and extraction
#   routed  repair_routed_timing -rounds 4 -hold_margin 5
# then setup and hold on extracted parasitics at both corners. Runs of
# top_route_27.rst section 5 (on top run 26). Environment: ECO_LIBS_SS,
# ECO_LIBS_FF, TRIAL_DB, TRIAL_VARIANT, TRIAL_DIR, TOP_SDC, TOP_FLOW,
# PLATFORM_DIR, DONT_USE_CELLS, SDC_SCAN_FREE=1 and SDC_TEST_FREE=1.

define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -close_reachable 1
set rules [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

proc extracted {label} {
  extract_parasitics {*}$::rules
  write_spef $::env(TRIAL_DIR)/$label.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(TRIAL_DIR)/$label.spef
  }
  puts [format "TRIAL %s: setup %.1f ps, hold %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

extracted before
set start [clock seconds]
switch $::env(TRIAL_VARIANT) {
  tree {
    repair_clock_tree -max_skew 40 -route_args [list -droute_end_iter 20] -extract_args $rules
  }
  routed {
    remove_fillers
    repair_routed_timing -rounds 4 -hold_margin 5 -extract_args $rules -route_args [list -droute_end_iter 20]
  }
}
puts "TRIAL $::env(TRIAL_VARIANT) took [expr {[clock seconds] - $start}] s"
extracted after
