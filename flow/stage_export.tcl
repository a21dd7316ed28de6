# =============================================================================
# stage_export.tcl      Netlist, DEF and estimated SPEF of a stage
# =============================================================================

# Environment: STAGE_DB, LEVEL_SDC, EXPORT_PREFIX, and EXTRA_LIBS for the
# macros and hardened blocks of the level.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set prefix $::env(EXPORT_PREFIX)
file mkdir [file dirname $prefix]
write_verilog $prefix.v
write_def $prefix.def

# Placement parasitics, with the clocks defined so that clock nets are
# estimated as clock wires
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [regexp {^[4-6]_} [file tail $::env(STAGE_DB)]]
read_sdc $::env(LEVEL_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $prefix.spef
