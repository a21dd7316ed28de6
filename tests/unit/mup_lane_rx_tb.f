// =============================================================================
// mup_lane_rx_tb.f      Unit testbench files, mup_lane_rx
// =============================================================================

// Simulation checks in the RTL
+define+MUP_CHECKS

rtl/common/mup_pkg.sv
rtl/pipe/mup_lane_rx.sv
tests/unit/mup_lane_rx_tb.sv
