# ==========================================================================
# eco.tcl  Timing repair on the routed top
# ==========================================================================

# --------------------------------------------------------------------------
# Design and corners
# --------------------------------------------------------------------------

# The main pass loads SS and FF together. A last pass loads FF alone and
# mends hold only, without margin, since sign-off times one corner at a
# time and picks its port reference register at that corner. On top run
# 31 the two-corner view read hold +5.0 ps where the fast corner alone read
# -57.7 ps at engine 3's ports; on run 32 the last pass added 478 buffers
# and took setup at SS from -222.4 to -239.7 ps.
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(ECO_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_FLOW)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------

# Each corner reads the SPEF on its own, since one read leaves the fast
# corner's hold several ps off.
proc extract_both {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(ECO_DIR)/$name.spef
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_DIR)/$name.spef
  }
}

proc slack_line {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, %d instances." \
    $label $setup $hold [llength [$::block getInsts]]]
}

# The router can rest with a short between two rerouted nets, and
# extraction then refuses the layout (top run 33: one M2 short at the
# keep-out's south-east corner). Such nets lose their wires and are routed
# again, up to four times. From the second time on, so do the nets of
# every cell within 3, 6 and then 10 um of each short, since on top run 34
# the same two nets shorted again at that corner three times over.
proc short_window_nets {boxes margin nets_var} {
  upvar $nets_var nets
  set dbu [$::block getDbUnitsPerMicron]
  set margin [expr {round($margin * $dbu)}]
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach inst [$::block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $x1 - $margin || [$cell xMin] > $x2 + $margin ||
          [$cell yMax] < $y1 - $margin || [$cell yMin] > $y2 + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
}

proc clear_shorts {label} {
  foreach margin {0 3 6 10} {
    set report [open $::env(ECO_DIR)/${label}_drc.rpt]
    set nets [dict create]
    set boxes {}
    set short 0
    foreach line [split [read $report] "\n"] {
      if {[regexp {^violation type: (.*)$} $line -> type]} {
        set short [expr {$type eq "Short"}]
      } elseif {$short && [regexp {srcs:(.*)$} $line -> sources]} {
        foreach source [regexp -all -inline {net:\S+} $sources] {
          set net [$::block findNet [string range $source 4 end]]
          if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
          }
        }
      } elseif {$short && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        lappend boxes [list $x1 $y1 $x2 $y2]
      }
    }
    close $report
    if {![dict size $nets]} {
      return
    }
    if {$margin > 0} {
      short_window_nets $boxes $margin nets
    }
    utl::info FLW 973 "[dict size $nets] nets with shorts or within $margin um of one routed again after the $label."
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DIR)/${label}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
}

# The router may rest with faults left. One more pass works on them, since
# extraction refuses a layout with shorts, and without extraction the
# repair would chase the global router's estimates instead.
detailed_route -output_drc $::env(ECO_DIR)/clean_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
clear_shorts clean
if {[catch {extract_both before} message]} {
  utl::warn FLW 972 "No repair, extraction refused the routed top: $message"
  write_db $::env(ECO_OUTPUT)
  exit
}
slack_line "Routed"

# --------------------------------------------------------------------------
# Edits and their routing
# --------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, before an edit
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# A net loses its wires where one of its cells was added, moved, resized or
# joined to another net; the changed nets are then routed again.
proc reroute_changed {before label} {
  set touched [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 971 "[dict size $touched] nets rerouted after the $label."
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DIR)/${label}_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  clear_shorts $label
}


# The fillers are put back at the end with the same masters
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $fill_masters [$master getName]] < 0} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Branches of the routed tree that arrive early can get delay chains
# (clock_balance.tcl), read at SS with the engines' insertion from their SS
# view, in CLOCK_BALANCE_PASSES passes. The first pass takes
# CLOCK_BALANCE_DELAY as a chain buffer's delay and rounds chains down;
# each later pass rounds to the nearest, with the delay that the chains
# measured once routed. On top run 27 two passes put one chain of one
# buffer (78.8 ps once routed) before the north half of the tree and left
# setup at -175.1 ps after the repair, against -152.5 ps without it
# (top_eco_27a in runs/), so the flow makes no pass.
source $::env(TOP_FLOW)/clock_offsets.tcl
set ::engine_insertion [clock_balance::view_insertion \
  [lsearch -inline -glob $::env(ECO_LIBS_SS) *tlstx_engine_SS.lib]]

# The chains in front of the engines' and error stages' clock pins
# (CLOCK_OFFSETS) are set again from the extracted arrivals to the leads of
# CLOCK_LEADS. The same tree, routed on runs 36b and 36c, put the
# registers' mean late arrival at SS 77 ps apart and the engines' clock
# pins up to 80 ps apart, so chains sized on the placement's estimates
# left the error stages 90 ps after their target.
if {[llength $::env(CLOCK_LEADS)] && "SS" in $::corners} {
  set before [snapshot]
  global_route -start_incremental
  set changed [clock_balance::set_offsets $::env(CLOCK_LEADS)]
  if {[llength $::env(CLOCK_PORT_WINDOW)]} {
    incr changed [clock_balance::port_window {*}$::env(CLOCK_PORT_WINDOW)]
  }
  if {$changed > 0} {
    detailed_placement
    check_placement
    reroute_changed $before offsets
    extract_both offsets
    slack_line "Clock offsets set again"
  } else {
    global_route -end_incremental
  }
}

set delay $::env(CLOCK_BALANCE_DELAY)
for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
  if {$pass == 1} {
    utl::info FLW 976 [format "Engine insertion %.1f ps at SS." $::engine_insertion]
  }
  set ::clock_balance::round_up [expr {$pass == 1 ? 0.0 : 0.5}]
  set before [snapshot]
  global_route -start_incremental
  set chains [clock_balance::balance_clock clk $delay]
  if {$chains == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  check_placement
  reroute_changed $before balance$pass
  extract_both balance$pass
  slack_line "Clock tree evened out, pass $pass"
  set measured [clock_balance::measured_delay]
  if {$measured ne {} && $measured > 0} {
    set delay $measured
    utl::info FLW 977 [format "A chain buffer takes %.1f ps at SS once routed." $delay]
  }
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Hold and setup repaired on the extracted parasitics, in ECO_ROUNDS
# rounds. Each round after the first starts from the wires that the one
# before it routed: on top run 28 a second round took setup from -240.0 to
# -222.4 ps after the first had stopped short (top_eco_28a in runs/). The
# first round mends hold first, since hold then fails by far more; the
# last one ends with hold, since its setup repair had left hold at -4.5 ps
# there.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before [snapshot]
  global_route -start_incremental
  if {$::env(ECO_REPAIR) eq "hold"} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(ECO_HOLD_ARGS) -verbose
  } elseif {$round == 1} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
  } else {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  detailed_placement
  check_placement
  reroute_changed $before repair$round
  if {$round < $::env(ECO_ROUNDS)} {
    extract_both repair$round
    slack_line "After repair round $round"
  }
}

# Slew after the last reroute. On top run 36d the short clearing's 10 um
# neighbourhood left one pin at 372 ps of slew, which the timing repair
# does not mend. Each signal net that breaks the limit gets a buffer after
# its driver. repair_design there (top run 37a) also rebuffered 1,760 long
# wires and 1,104 nets over the engines, rerouted 5,505 nets and took
# setup at SS from -162.3 to -397.3 ps.
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} {
        utl::warn FLW 986 "Slew at port $name left as it is."
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      } else {
        utl::warn FLW 985 "Slew at $name on a [$net getSigType] net left as it is."
      }
    }
  }
  return $nets
}

if {$::env(ECO_REPAIR) ne "hold"} {
  extract_both rounds
  slack_line "After the repair rounds"
  set nets [slew_nets]
  utl::info FLW 984 "[dict size $nets] signal nets break the slew limit after the repair rounds."
  if {[dict size $nets]} {
    set before [snapshot]
    global_route -start_incremental
    dict for {name net} $nets {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets $name] -buffer_name slewbuf -net_name slewnet
    }
    detailed_placement
    check_placement
    reroute_changed $before slew
  }
}

filler_placement $fill_masters
global_connect

# Grid metal that the last pass adds once routing is done
if {[info exists ::env(ECO_FINISH_TCL)] && $::env(ECO_FINISH_TCL) ne ""} {
  source $::env(ECO_FINISH_TCL)
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

extract_both after
slack_line "After repair"
write_db $::env(ECO_OUTPUT)
