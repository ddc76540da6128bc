# ==========================================================================
# flat_timing.tcl  Top and engines timed flat at one corner
# ==========================================================================

proc fail {message} {
  puts "flat: $message"
  puts "FLAT FAIL"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# Settings
foreach name {FLAT_CORNER FLAT_LIBS FLAT_ENGINE_NETLIST FLAT_TOP_NETLIST FLAT_ENGINE_SPEF
              FLAT_TOP_SPEF FLAT_SDC FLAT_ENGINES FLAT_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner  $::env(FLAT_CORNER)
set engines $::env(FLAT_ENGINES)
set reports $::env(FLAT_REPORTS)

# A placed top has no parasitics of its own. Only a trial run sets this,
# and its top nets are then timed without wires.
set placed_top [expr {[info exists ::env(FLAT_PLACED_TOP)] && $::env(FLAT_PLACED_TOP) eq "1"}]

# Files
set layouts [list $::env(FLAT_ENGINE_NETLIST) $::env(FLAT_ENGINE_SPEF)]
if {!$placed_top} {
  lappend layouts $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF)
}
set missing 0
foreach file [lsort -unique [concat $::env(FLAT_LIBS) $layouts $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]] {
  if {![file readable $file]} {
    puts "flat: missing $file"
    incr missing
  }
}
if {$missing} {
  fail "$missing inputs missing"
}

# A SPEF older than its netlist belongs to an earlier layout.
foreach {netlist spef} $layouts {
  if {[file mtime $spef] < [file mtime $netlist]} {
    fail "$spef is older than $netlist"
  }
}
file mkdir $reports

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes tlstx_top]} {
  fail "tlstx_top does not link"
}

# Engine copies
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == tlstx_engine"] {get_full_name $cell}]]
if {$copies ne [lsort $engines]} {
  fail "engine copies in the netlist ($copies) are not those listed ($engines)"
}
foreach instance $engines {
  if {![get_property [get_cells $instance] is_hierarchical]} {
    fail "$instance is not linked to the engine's netlist"
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

foreach instance $engines {
  read_spef -path $instance $::env(FLAT_ENGINE_SPEF)
}
if {!$placed_top} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Functional mode as signed off, so scan_en is held. Port budgets count
# from the mean arrival of the built tree.
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Port loads set after a SPEF are timed wrongly in OpenSTA until the SPEF
# is read again.
if {!$placed_top} {
  read_spef $::env(FLAT_TOP_SPEF)
}

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

# Drivers of nets without loads (unused adder outputs, say) have no wire
# and are left out of the counts.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] eq ""} {
    return 0
  }
  if {[catch {with_output_to_variable text [list report_net $name]} message]} {
    fail "no net found for $name: $message"
  }
  if {![regexp {Number of loads:\s+(\d+)} $text -> loads]} {
    fail "no load count for $name"
  }
  return $loads
}

proc level_of {name engines} {
  set first [lindex [split $name /] 0]
  expr {$first in $engines ? $first : "top"}
}

# Drivers without parasitics, by level
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create top 0]
set partial     [dict create top 0]
foreach instance $engines {
  dict set unannotated $instance 0
  dict set partial     $instance 0
}
set section ""
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> expected_unannotated]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> expected_partial]} {
    set section partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
    incr listed
    set level [level_of $name $engines]
    if {$section eq "partial"} {
      dict incr partial $level
    } elseif {!($placed_top && $level eq "top") && [load_count $name] > 0} {
      dict incr unannotated $level
    }
  } elseif {[string trim $line] ne ""} {
    fail "unparsed annotation line: $line"
  }
}
if {![info exists expected_unannotated] || ![info exists expected_partial]
    || $listed != $expected_unannotated + $expected_partial} {
  fail "annotation report incomplete, $listed drivers listed"
}

# --------------------------------------------------------------------------
# Slack and paths
# --------------------------------------------------------------------------

# Slack is in seconds here, and INF where nothing was timed.
set figures [dict create]
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    fail "no $check paths are timed"
  }
  dict set figures ${check}_wns [sta::time_sta_ui $worst]
  dict set figures ${check}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/flat_${corner}_$check.txt
}

# Unconstrained endpoints
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
  fail "unparsed check_setup report"
}
set out [open $reports/flat_${corner}_unconstrained.txt w]
puts -nonewline $out $text
close $out

# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------

# Latency is the midpoint of early and late arrival of the rising edge at
# each register's clock pin, as the port budgets take it. Macros and
# clock gates are not counted.
set arrivals [dict create]
set unclocked 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      incr unclocked
      continue
    }
    set level [level_of [get_full_name $pin] $engines]
    dict lappend arrivals [list $clock $level] [expr {($early + $late) / 2.0}]
  }
}
if {![dict exists $arrivals {clk top}]} {
  fail "no register is clocked by clk"
}

# Tree reports
report_clock_latency -digits 1 > $reports/flat_${corner}_clocks.txt
report_clock_skew -setup -digits 1 >> $reports/flat_${corner}_clocks.txt
report_clock_skew -hold -digits 1 >> $reports/flat_${corner}_clocks.txt

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# Verdict
set failures {}
foreach check {setup hold} {
  if {[dict get $figures ${check}_wns] < 0} {
    lappend failures "$check slack [format %.1f [dict get $figures ${check}_wns]] ps"
  }
}
dict for {level count} $unannotated {
  if {$count} {
    lappend failures "$count unannotated drivers in $level"
  }
}
dict for {level count} $partial {
  if {$count && !$placed_top} {
    lappend failures "$count partly annotated drivers in $level"
  }
}
if {$unclocked} {
  lappend failures "$unclocked register clock pins without arrival"
}

# Table
set lines {}
lappend lines [format "flat timing at %s, tlstx_top with %s" $corner [join $engines ", "]]
if {$placed_top} {
  lappend lines "placed top: top nets have no parasitics"
}
lappend lines ""
foreach {label value} [list \
    "setup WNS (ps)"          [format %.1f [dict get $figures setup_wns]] \
    "setup TNS (ps)"          [format %.1f [dict get $figures setup_tns]] \
    "hold WNS (ps)"           [format %.1f [dict get $figures hold_wns]] \
    "hold TNS (ps)"           [format %.1f [dict get $figures hold_tns]] \
    "unconstrained endpoints" $unconstrained \
    "unannotated drivers"     [tcl::mathop::+ {*}[dict values $unannotated]] \
    "partly annotated"        [tcl::mathop::+ {*}[dict values $partial]]] {
  lappend lines [format "%-26s %10s" $label $value]
}
lappend lines ""
lappend lines [format "%-6s %-10s %9s %9s %9s %9s %9s" clock registers count min_ps mean_ps max_ps skew_ps]
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 0}]] {
  foreach level [concat top $engines] {
    if {![dict exists $arrivals [list $clock $level]]} {
      continue
    }
    set times [dict get $arrivals [list $clock $level]]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-6s %-10s %9d %9.1f %9.1f %9.1f %9.1f" \
      $clock $level [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}
lappend lines ""
foreach failure $failures {
  lappend lines "flat: $failure"
}
lappend lines [expr {[llength $failures] ? "FLAT FAIL" : "FLAT PASS"}]

set out [open $reports/flat_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {[llength $failures]} {
  exit 1
}
