# ==========================================================================
# tapcell.tcl  Well taps and end caps for the engine
# ==========================================================================

# Taps every 25 um keep each cell well within 30 um of one. Rows are cut
# 1 um round each macro.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 \
  -halo_width_y 1.0
