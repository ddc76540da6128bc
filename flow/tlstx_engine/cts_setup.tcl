# ==========================================================================
# cts_setup.tcl  Clock wire values, macro clock pins off the tree
# ==========================================================================

# The tree's trunks run on M5, whose resistance is well under the
# platform's clock wire estimate.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a branch of their own, clocked
# apart from the registers around them. Their clock pins leave the clock
# net for the build, and cts_repair.tcl hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 940 "Took [llength $::macro_clock_pins] macro clock pins off [$clock_net getName]."
