# ==========================================================================
# pins.tcl  Engine pin sides and bus order
# ==========================================================================

# ct_* leave by the east edge to the top's port buffers. All other pins
# face the top column on the west edge, each bus beside the logic it feeds.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# Ports whose names match the patterns, buses in ascending bit order.
proc ports_matching {patterns} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set bit 0
        regexp {^(.*)\[(\d+)\]$} $name -> base bit
        lappend keyed [list [lsearch -exact $patterns $pattern] $bit $name]
        break
      }
    }
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

# One group of ports in order on a stretch of an edge, given as shares of
# the core height from its bottom.
proc pin_group {edge from to patterns} {
  upvar core_bottom core_bottom core_height core_height
  set names [ports_matching $patterns]
  if {![llength $names]} {
    utl::error FLW 930 "No ports match $patterns."
  }
  set begin [expr {$core_bottom + $from * $core_height}]
  set end   [expr {$core_bottom + $to * $core_height}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $begin $end]
  set_io_pin_constraint -pin_names $names -group -order
}

# --------------------------------------------------------------------------
# West edge, north to south
# --------------------------------------------------------------------------

pin_group left 0.80 0.98 {ctx_valid ctx_ready ctx_data*}
pin_group left 0.56 0.80 {pt_tvalid pt_tready pt_tlast pt_tkeep* pt_tdata*}
pin_group left 0.36 0.56 {tag_valid tag_fail tag_slot* tag_data*}
pin_group left 0.12 0.36 {part_valid part_ready part_info* part_data*}
pin_group left 0.02 0.12 {clk rst_n test_mode scan_en bist_start bist_done bist_fail* idle scan_in* scan_out*}

# --------------------------------------------------------------------------
# East edge, north of the park buffer
# --------------------------------------------------------------------------

# The south part of the east edge is the second park bank, whose M4
# obstruction the pins must clear by 2 um.
set park_top $core_bottom
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set park_top [expr {max($park_top, double([[$inst getBBox] yMax]) / $dbu)}]
  }
}
set park_top_share [expr {($park_top + 2.0 - $core_bottom) / $core_height}]
pin_group right $park_top_share 0.98 {ct_tvalid ct_tready ct_tlast ct_tuser* ct_tkeep* ct_tdata*}
