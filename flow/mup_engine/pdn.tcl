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
# M7 crosses the pipes; M8 and M9 carry power only, in wide straps under the
# 50 um bump grid (each rail's bumps every 50 um, so straps every 25 um).
# The M9 straps are the engine's supply pins, where the bumps land. Bump
# columns stand at x = 25 + 50i um, and the M9 offset centres a VDD and VSS
# pair under each column, so that every bump has a strap of its own rail
# under its pad. The M6 offset puts the top's straps in the channels in line
# with the pipes' own M6 supply pins (pipes at y = 11.328 um).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 0.528
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 25.0  -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 25.0  -offset 21.82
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

# Each pipe's M6 supply pins are joined from the M7 straps above them. The
# top's M6 straps stop 1 um short of the pipes' east and west edges, whose M6
# signal pins also stand in line with the pipes' own straps.
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells mup_pipe -halo {1 0 1 0}
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.078 0.078}

# -----------------------------------------------------------------------------
# Shadow banks
# -----------------------------------------------------------------------------

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_2048x39 -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
