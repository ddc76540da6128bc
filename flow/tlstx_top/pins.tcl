# ==========================================================================
# pins.tcl  Top-level pin sides and ranges
# ==========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Engines in index order, u_engine0 north
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(ENGINE_MASTER)} {
    regexp {(\d+)} [$inst getName] -> index
    lappend engines [list $index $inst]
  }
}
set engines [lsort -integer -index 0 $engines]

# --------------------------------------------------------------------------
# Streams, each at its engine's height
# --------------------------------------------------------------------------

set column_east 1e9
foreach entry $engines {
  lassign $entry index inst
  set box [$inst getBBox]
  set range [format "%.3f-%.3f" [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set_io_pin_constraint -pin_names [get_ports pt${index}_*] -region left:$range
  set_io_pin_constraint -pin_names [get_ports ct${index}_*] -region right:$range
  set column_east [expr {min($column_east, double([$box xMin]) / $dbu)}]
}

# --------------------------------------------------------------------------
# Descriptors north, APB, clocks and test south
# --------------------------------------------------------------------------

# Both stay over the top column, clear of the engines
set column [format "0-%.3f" $column_east]
set_io_pin_constraint -pin_names [get_ports {rd_* sd*}] -region top:$column
set_io_pin_constraint -pin_names [get_ports {clk rst_n pclk presetn apb_* test_mode scan_*}] \
  -region bottom:$column
