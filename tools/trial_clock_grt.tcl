# ==========================================================================
# trial_clock_grt.tcl  laypnr trials on a top clock tree at global route
# ==========================================================================

# Global routing of a saved tree (TRIAL_DB, a 4_cts.odb) in one of these
# variants, then the register clock arrivals of clk at global route:
#   base   as the flow routes it
#   bound  set_net_routing -max_length 1.25 x HPWL + 10 um on each clock
#          net of over 20 um
#   nondr  the tree's non-default rules taken off
#   repair repair_clock_tree TRIAL_REPAIR_ARGS after the route
# Runs of top_route_27.rst section 5 (on top run 26's tree). Environment:
# TRIAL_LIBS (SS), TRIAL_DB, TRIAL_SDC, TRIAL_VARIANT, PLATFORM_DIR and the
# flow's MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, MIN_CLK_ROUTING_LAYER.

foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set variant $::env(TRIAL_VARIANT)

proc clock_nets {} {
  lmap net [$::block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}
}

if {$variant eq "nondr"} {
  set count 0
  foreach net [clock_nets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr count
    }
  }
  puts "TRIAL $count clock nets without their rule"
}
if {$variant eq "bound"} {
  set count 0
  foreach net [clock_nets] {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] < 2} {
      continue
    }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$hpwl < 20} {
      continue
    }
    set_net_routing -max_length [expr {1.25 * $hpwl + 10}] [get_nets [$net getName]]
    incr count
  }
  puts "TRIAL $count clock nets bounded"
}

proc arrivals {label} {
  set low 1e9
  set high -1e9
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[get_property [get_property $pin clocks] full_name] ne "clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  puts [format "TRIAL %s: clk register arrivals %.1f to %.1f ps; setup %.1f ps, hold %.1f ps" $label \
    $low $high [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

pin_access
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
arrivals $variant
foreach name {clknet_7_0_0_clk clknet_3_0_0_clk} {
  report_wire_length -net $name -global_route
}
if {$variant eq "repair"} {
  repair_clock_tree {*}$::env(TRIAL_REPAIR_ARGS)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  arrivals "$variant, after the tree's repair"
}
