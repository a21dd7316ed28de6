# =============================================================================
# abstract.tcl          Pipe abstract and one corner's timing view
# =============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(VIEW_CORNER)
set flavour  [dict get {slow SS typical TT fast FF} $corner]
set lib_dir  $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(STAGE_DB)

# Constraints without drivers (SDC_NO_DRIVERS), all test controls free, so
# that the view keeps the scan and MBIST arcs for every mode of the top
set ::env(SIGNOFF_MODE) flow
set ::clock_tree_built [regexp {^[4-6]_} [file tail $::env(STAGE_DB)]]
# Parasitics before the constraints, whose port budgets take their
# reference register from the clock arrivals, and again after them
source $platform/setRC.tcl
proc read_parasitics {} {
  if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics
read_sdc $::env(PROJECT_ROOT)/constraints/mup_pipe.sdc
read_parasitics
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mup_pipe_$corner $::env(VIEW_DIR)/mup_pipe_$corner.lib
if {$corner eq "slow"} {
  # The top balances its registers to the pipes' mean flop arrival, which
  # the view's earliest and latest tree paths do not give
  source $::env(PROJECT_ROOT)/flow/view_insertion.tcl
  set clock_slew [get_property [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"] slew_max_rise]
  set midpoint [view_insertion $::env(VIEW_DIR)/mup_pipe_$corner.lib [lindex $clock_slew 0]]
  set mean [mean_clock_arrival core_clk]
  set channel [open $::env(VIEW_DIR)/mup_pipe_clock.txt w]
  puts $channel "# mup_pipe clock insertion at SS from the clock pin, written with the timing views"
  puts $channel [format "mean_flop_arrival_ps %.2f" $mean]
  puts $channel [format "tree_path_midpoint_ps %.2f" $midpoint]
  puts $channel [format "mean_offset_ps %.2f" [expr {$mean - $midpoint}]]
  close $channel

  set lef $::env(VIEW_DIR)/mup_pipe.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The top mirrors two of the four copies, which the abstract must allow
  set channel [open $lef]
  set text [read $channel]
  close $channel
  regsub {CLASS BLOCK ;\n} $text "CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
