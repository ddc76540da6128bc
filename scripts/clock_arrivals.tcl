# ==========================================================================
# clock_arrivals.tcl  Arrival, slew and wire at every pin on a clock net
# ==========================================================================

# Writes one line per input pin on a clock net of a saved stage:
#   net driver pin master x_um y_um arrival_ps slew_ps net_wire_um
# with the driver "PORT" where a port drives the net. The arrivals are
# the latest rising ones at the corner of the libraries read.
#
# Environment: ARRIVAL_LIBS (Liberty files of one corner), ARRIVAL_DB (the
# stage's database), ARRIVAL_SDC, ARRIVAL_SPEF (a SPEF file, or "placement"
# or "global_route" for the estimates), ARRIVAL_OUT, PLATFORM_DIR.

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
switch $::env(ARRIVAL_SPEF) {
  placement {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_route {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
  }
  default {
    read_spef $::env(ARRIVAL_SPEF)
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(ARRIVAL_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver PORT
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set wire 0.0
  if {[$net getWire] ne "NULL"} {
    set wire [expr {[[$net getWire] getLength] / double($dbu)}]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    puts $out [format "%s %s %s %s %.2f %.2f %s %s %.1f" [$net getName] $driver $name \
      [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] $wire]
  }
}
close $out
