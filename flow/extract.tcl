# =============================================================================
# extract.tcl           Parasitic extraction of a routed level
# =============================================================================

# Environment: FINAL_DEF, SPEF_OUT, FLOW_HOME, PROJECT_ROOT, and EXTRA_LEF
# (abstracts of hardened blocks). The level is read from its DEF with the
# kit's LEFs, as sign-off reads it, and extracted with the kit's one rule set.
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach lef [lsort [glob $platform/lef/fakeram*.lef]] {
  read_lef $lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  read_lef $::env(EXTRA_LEF)
}
read_def $::env(FINAL_DEF)

# Cut resistances
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
puts "extract: [llength [[ord::get_db_block] getNets]] nets to $::env(SPEF_OUT)"
