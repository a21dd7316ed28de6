# =============================================================================
# clock_split.tcl       Pipe clock pins off the top's tree
# =============================================================================

source $::env(PROJECT_ROOT)/flow/clock_wires.tcl

# The tree builder balances the pipes' clock pins with the top's registers
# from a root in the middle, which took the pins to about 450 ps. The pins
# are taken off the clock here and fed after the tree by the spine.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[regexp {^u_pipe\d$} [$inst getName]]} {
    [$inst findITerm core_clk] disconnect
  }
}
