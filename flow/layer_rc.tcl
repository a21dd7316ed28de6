# =============================================================================
# layer_rc.tcl          Resistance of the power-only layers
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis. The resistances are those of the kit's extraction rules, and the
# capacitance is taken from M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
