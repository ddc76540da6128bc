# ==========================================================================
# grt_ports.tcl  Input port buffers restored after global routing
# ==========================================================================

# Timing repair may fold a port buffer into the logic behind it, and every
# switching port needs one. An input whose loads are not all buffers or
# inverters gets a buffer at its pin again, once the last repair is done.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  if {[get_property [get_ports [$bterm getName]] is_clock]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$restored} {
    global_route -start_incremental
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
    -buffer_name port_buffer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
  utl::info FLW 950 "Buffer [get_full_name $buffer] on input [$bterm getName]."
  incr restored
}

if {$restored} {
  detailed_placement
  global_route -end_incremental
}
