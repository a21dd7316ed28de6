# =============================================================================
# mup_pipe.toml         Pipe drop analysis with all-macro MBIST activity
# =============================================================================

include = "signoff/mup_pipe.toml"

[power]
workload = "+test=mbist"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_done_ns"
