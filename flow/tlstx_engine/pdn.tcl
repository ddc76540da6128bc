# ==========================================================================
# pdn.tcl  Engine power grid up to M6 pins
# ==========================================================================

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails on M1 and M2 under every row, vertical M5 straps at 2.7 um and
# horizontal M6 straps at 5.4 um. The M6 straps end in pins at the
# outline, where the top's M7 straps land on them. M5 at 5.4 um left rails
# of up to 4.5 um beside the macros' halos, the worst cells of the drop in
# engine_signoff_01.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------

# The macros' supply straps are on M4. The core's M5 straps cross them and
# take them down through V4.
define_pdn_grid -name park -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid park -layers {M4 M5}

# A keystream FIFO half draws about 8 mW on 18 M4 straps of each supply.
# Crossed by the core's straps alone, its few V4 cuts set the engine's worst
# drop (engine_signoff_01), so it gets M5 straps of its own at 1.08 um.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid fifo -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.300
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
