# =============================================================================
# cts.tcl               Port budgets after the tree, then repair
# =============================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# now: the constraints are read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Engine clock spine
# -----------------------------------------------------------------------------

# The port budgets move with the top's registers, so the constraints are
# read again once the spine has padded them
if {[llength [get_pins -quiet u_pipe*/core_clk]]} {
  source $::env(PROJECT_ROOT)/flow/mup_engine/clock_spine.tcl
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

# Checks read the tree's stage as DEF too
write_def $::env(RESULTS_DIR)/4_cts.def
