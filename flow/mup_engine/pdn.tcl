# =============================================================================
# pdn.tcl               Engine power grid, M1 to M9
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Top grid
# -----------------------------------------------------------------------------

# Rails and M5/M6 straps serve the top's own cells in the slot and strips.
# M7 crosses the strips and channels; over the pipes the pipe grid below
# lays its own, denser M7. M8 and M9 carry power only, in straps as wide and
# as close as the kit allows (2 um at most, 1 um apart), VDD and VSS
# alternating every 2.8 um: with the first grid's straps, 1.6 um every 25 um,
# the drop at the workload was 10.0% (run R10), all of it in M7 to M9
# between the bumps and the load. The M9 straps are the engine's supply
# pins; every bump of the 50 um grid has about three straps of its rail
# under its 16 um pad. The M6 offset puts the top's straps in the channels
# in line with the pipes' own M6 supply pins (pipes at y = 11.328 um).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 0.528
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.0   -pitch 5.6   -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.0   -pitch 5.6   -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays between M6 and M7, and between M8 and M9, break the
# kit's cut spacing: the cut pitch is set by hand
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Pipes
# -----------------------------------------------------------------------------

# Each pipe's M6 supply pins are joined from M7 straps of the pipe's own
# grid, a VDD and VSS pair every 1.344 um over the whole pipe. The drop
# analysis draws a pipe's current at the middle of each of its supply pins,
# and an M6 pin has 1.3 ohm/um, so a VDD strap stands on the pipe's centre
# line and its VSS strap 0.672 um east of it (the stripes count from the
# halo's west edge, 1 um west of the pipe, in either orientation). With
# straps every 2.688 um the estimate was 1.75%, with these 1.56% (run R11).
# The top routes no signal over the pipes on M7. The top's M6 straps
# stop 1 um short of the pipes' east and west edges, whose M6 signal pins
# also stand in line with the pipes' own straps.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells mup_pipe -halo {1 0 1 0}
add_pdn_stripe -grid pipes -layer M7 -width 0.544 -spacing 0.128 -pitch 1.344 -offset 0.619
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid pipes -layers {M7 M8}

# -----------------------------------------------------------------------------
# Shadow banks
# -----------------------------------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
