# ==========================================================================
# macros.tcl  Park buffer and keystream FIFO macro placement
# ==========================================================================

# Every macro has its pins on its west edge and its supply straps on M4, so
# it is placed R0 or MX and never turned, with logic west of it.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Park buffer
# --------------------------------------------------------------------------

# Both banks stand on the south edge, the second in the south-east corner.
# A band of logic between them takes the first bank's write data and the
# second bank's hold buffers, and ct_out sits north of the second bank by
# the ct_* pins. MX puts the read data at the top of each bank.
set park_band 30.0

set park [macros_of fakeram_256x128]
if {[llength $park] != 2} {
  utl::error FLW 920 "Expected 2 fakeram_256x128, found [llength $park]."
}
lassign [macro_size [lindex $park 0]] park_width park_height

place_at [lindex $park 1] [expr {$core_right - $park_width}] $core_bottom MX
place_at [lindex $park 0] [expr {$core_right - 2 * $park_width - $park_band}] $core_bottom MX

# --------------------------------------------------------------------------
# Keystream FIFO
# --------------------------------------------------------------------------

# The two halves stand stacked on the north edge at mid width, between the
# ring exits to the west and the XOR path. Their read data meet at the
# seam between them, which is kept 1.08 um wide for the rails.
set fifo [macros_of fakeregfile_64x64]
if {[llength $fifo] != 2} {
  utl::error FLW 921 "Expected 2 fakeregfile_64x64, found [llength $fifo]."
}
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
set fifo_left [expr {$core_left + 0.5 * ($core_right - $core_left)}]

set fifo_gap 1.08

place_at [lindex $fifo 0] $fifo_left [expr {$core_top - $fifo_height}] R0
set upper_bottom [expr {double([[[lindex $fifo 0] getBBox] yMin]) / $dbu}]
place_at [lindex $fifo 1] $fifo_left [expr {$upper_bottom - $fifo_gap - $fifo_height}] MX

foreach inst [concat $park $fifo] {
  set box [$inst getBBox]
  utl::info FLW 922 [format "%s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
