# =============================================================================
# post_global_place.tcl Scan chains, then the spare groups
# =============================================================================

# The chains are stitched before the spares exist, so that no spare flop
# joins one
source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/spare_cells.tcl
