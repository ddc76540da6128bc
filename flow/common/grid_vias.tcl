# ==========================================================================
# grid_vias.tcl  Via arrays that the grid generator made
# ==========================================================================

# The first via of the block whose name matches a pattern
proc grid_via {pattern} {
  foreach via [[ord::get_db_block] getVias] {
    if {[string match $pattern [$via getName]]} {
      return $via
    }
  }
  utl::error FLW 980 "No grid via matches $pattern."
}
