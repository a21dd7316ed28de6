# =============================================================================
# layer_rc.tcl          Layer and via resistance for the final extraction
# =============================================================================

# The platform gives M8 and M9 no resistance, which stops the final drop
# analysis. The resistances are those of the kit's extraction rules, and the
# capacitance is taken from M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# The technology LEF gives the cut layers no resistance, so the extraction
# left vias out and read the top's clock hops about 20 ps early. The values
# are the platform's via resistances, in ohms.
foreach {cut ohms} {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6 8.2   V7 8.2
  V8 6.3   V9 6.3
} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
