# ==========================================================================
# layer_rc.tcl  Resistance of the power-only layers M8 and M9
# ==========================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are the extraction rules' per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
