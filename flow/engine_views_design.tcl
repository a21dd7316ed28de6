# =============================================================================
# engine_views_design.tcl  The routed engine with the pipes' timing views,
#                          at one corner
# =============================================================================

# Environment: FLAT_CORNER (SS or FF), ENGINE_DEF, ENGINE_SPEF, ENGINE_SDC,
# PIPE_VIEW_DIR, SIGNOFF_MODE and FLOW_HOME. Reads the engine as sign-off
# and the layout read it: the DEF with the cells' and the pipe's LEF, the
# pipe as its Liberty view of the corner, the extraction before and after
# the constraints, whose port budgets take their reference register from
# the clock arrivals.
set corner $::env(FLAT_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_2048x39.lib
read_liberty $::env(PIPE_VIEW_DIR)/mup_pipe_[dict get {SS slow FF fast} $corner].lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $::env(PIPE_VIEW_DIR)/mup_pipe.lef
read_def $::env(ENGINE_DEF)

set ::clock_tree_built 1
read_spef $::env(ENGINE_SPEF)
read_sdc $::env(ENGINE_SDC)
read_spef $::env(ENGINE_SPEF)
