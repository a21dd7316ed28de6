# =============================================================================
# mup_engine.toml       Engine drop analysis with all-macro MBIST activity
# =============================================================================

include = "signoff/mup_engine.toml"

[power]
workload = "+test=mbist"
from_ns  = "mbist_start_ns"
to_ns    = "mbist_done_ns"
