# =============================================================================
# report_timing.tcl     Slack of a saved stage at one corner
# =============================================================================

# Environment: STAGE_DB, LEVEL_SDC, REPORT_FILE, SIGNOFF_MODE, REPORT_CORNER
# (slow or fast), EXTRA_LIBS for the views of hardened blocks and macros,
# and STAGE_SPEF for a routed stage.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(REPORT_CORNER)
set flavour  [dict get {slow SS fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${flavour}_nldm_220123.lib
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# Parasitics before the constraints, since the port budgets take their
# reference register from the clock arrivals as the SDC is read; the
# extraction is read again after it, since a load set later is otherwise
# timed without it
set ::clock_tree_built [regexp {^[4-6]_} [file tail $::env(STAGE_DB)]]
source $platform/setRC.tcl
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
read_sdc $::env(LEVEL_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
set report [open $::env(REPORT_FILE) w]
puts $report "stage [file tail $::env(STAGE_DB)], mode $::env(SIGNOFF_MODE), $flavour corner, $parasitics"
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.0f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"

# -----------------------------------------------------------------------------
# mbist_mode switch
# -----------------------------------------------------------------------------

# mbist_mode switches while traffic flows, so its path from the top's
# synchronizer to each pipe's pin register, and that register's fan-out,
# must have setup and hold checks in every mode. A group without them
# reads untimed, and one whose pins are missing reads no pins.
proc mode_switch_line {report what args} {
  foreach pins $args {
    if {![llength [lindex $pins 1]]} {
      puts $report "mbist_mode $what: no pins"
      return
    }
  }
  set options {}
  foreach pins $args {
    lappend options [lindex $pins 0] [lindex $pins 1]
  }
  set line "mbist_mode $what:"
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side {*}$options -sort_by_slack]
    if {[llength $paths]} {
      append line [format " %s %.1f ps" $check [get_property [lindex $paths 0] slack]]
    } else {
      append line " $check untimed"
    }
  }
  puts $report $line
}

if {[llength [get_ports -quiet mbist_mode]]} {
  mode_switch_line $report "pin to register" [list -from [get_ports mbist_mode]]
  mode_switch_line $report "register fan-out" [list -through [get_pins -quiet test_mode*/QN]]
} else {
  set synchronized [get_pins -quiet u_test_bus.u_mode_sync.stage2*1*/QN]
  mode_switch_line $report "synchronizer fan-out" [list -through $synchronized]
  foreach pipe {u_pipe0 u_pipe1 u_pipe2 u_pipe3} {
    mode_switch_line $report "synchronizer to $pipe" [list -through $synchronized] \
      [list -to [get_pins -quiet $pipe/mbist_mode]]
  }
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary >> $::env(REPORT_FILE)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
