# =============================================================================
# eco_hook.tcl          Router repair settings for the ECO stage
# =============================================================================

# The routed levels miss by a few picoseconds with area to spare, so speed is
# priced above its default and the ends within reach are closed even where
# one cannot be
set_opt_config -area_per_period 20 -close_reachable 1
