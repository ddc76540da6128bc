# ==========================================================================
# pdn.tcl  Top-level grid from rails to bump straps
# ==========================================================================

source $::env(TOP_FLOW)/bumps.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The bump pitch is a multiple of the strap pitch, so the straps keep the
# same place against every bump, and a 16 um pad covers two or three
# straps of its own rail. The grid takes an offset to the centre of the
# first strap, which is VDD.
set m89_width $::env(GRID_M89_WIDTH)
set m89_pitch $::env(GRID_M89_PITCH)
set bump_x [lindex $::bump_sites 0 2]
set bump_y [lindex $::bump_sites 0 3]
set m9_offset [expr {fmod($bump_x - 0.75 * $m89_pitch + 10 * $m89_pitch, $m89_pitch)}]
set m8_offset [expr {fmod($bump_y - 0.75 * $m89_pitch + 10 * $m89_pitch, $m89_pitch)}]
set m89_spacing [expr {$m89_pitch / 2.0 - $m89_width}]
set m7_width $::env(GRID_M7_WIDTH)
set m7_pitch $::env(GRID_M7_PITCH)
set m7_spacing [expr {$m7_pitch / 2.0 - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(GRID_M5_PITCH) -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m89_width -spacing $m89_spacing -pitch $m89_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m89_width -spacing $m89_spacing -pitch $m89_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# RAMs and engines
# --------------------------------------------------------------------------

# RAM supply pins are M4 straps, joined by the core M5 straps over them
define_pdn_grid -name rams -macro -cells {fakeram_256x128 fakeram_256x64} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid rams -layers {M4 M5}

# Engine supply pins are M6 straps, joined by the core M7 straps over them
define_pdn_grid -name engines -macro -cells $::env(ENGINE_MASTER) \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# --------------------------------------------------------------------------
# Monitor hole
# --------------------------------------------------------------------------

# M1 to M7 already avoid the square through its routing blockages. M8 and M9
# are held off the monitor pads and the ring band around them until the
# grid is drawn, and ring.tcl then releases them.
lassign [lmap value $::ring_box {expr {round($value * $dbu)}}] rx1 ry1 rx2 ry2
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $rx1 $ry1 $rx2 $ry2
}
