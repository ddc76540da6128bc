# ==========================================================================
# cts_setup.tcl  Clock wire values, RAM clock pins off the tree
# ==========================================================================

set_wire_rc -clock -layer M5

# The tree builder would put the RAMs on a branch of their own with the
# engines, clocked apart from the registers around them. Their clock pins
# leave the clock net for the build, and cts_repair.tcl hangs them on the
# register tree. The engines stay on the tree, which balances them by the
# insertion delay of their timing views.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(ENGINE_MASTER)} {
    lappend ::macro_clock_pins $iterm
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 940 "Took [llength $::macro_clock_pins] RAM clock pins off [$clock_net getName]."
