# =============================================================================
# mup_pipe.toml         Pipe drop analysis with all-macro MBIST activity
# =============================================================================

include = "signoff/mup_pipe.toml"

[power]
workload = "+test=mbist"
