# =============================================================================
# pdn.tcl               Pipe power grid to M6
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------

# M6 straps are the block's supply pins, which the top joins from M7. M5
# straps stand every 2.16 um, since at 4.32 um the thin M2 rails between them
# dropped 0.75% in the lookup channels, against the pipe's share of 0.4%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08

# Channel end straps
#
# The regular straps leave the rail ends in both lookup channels 2.0 um from
# a via, and clock buffers placed there dropped up to 0.45%. One pair stands
# just inside each end of those rows. The channels repeat every 47.44 um, and
# the offsets must follow the way positions in macros.tcl.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 47.44 -offset 18.92 \
  -number_of_straps 2
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 47.44 -offset 24.27 \
  -number_of_straps 2

add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# Table macros
# -----------------------------------------------------------------------------

# The macros' M4 rails are joined by M5 straps at the core's density, since
# each 256x128 way draws 2.4 mW through its own footprint
#
# The halo is 1 um above and below the macros, inside the rows' 2 um, so
# that the core straps reach the last rail under the path table. At 2 um they
# stopped 0.3 um short of it, and that rail, fed along M2 from x 36.9 um
# only, dropped 0.71% (run R12).
define_pdn_grid -name tables -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -halo {2 1}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
