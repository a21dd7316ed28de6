# =============================================================================
# ready_trace.tcl       The tx*_ready paths of the engine, arc by arc
# =============================================================================

# Environment: READY_SETUP (views, or flat for both levels' netlists and
# extractions), REPORT_FILE, and that of engine_views_design.tcl or of
# flat_design.tcl. Runs in the layout's timer and in OpenROAD alike, so that
# the two can be set side by side on the same DEF, extraction and views.
# Reports the clock's mean arrival, the reference register that the port
# budgets count from and its arrival, each tx*_ready pin's slack (setup at
# SS, hold at FF) and the worst path from each pin with its clock paths
# expanded.
if {[info exists ::env(READY_SETUP)] && $::env(READY_SETUP) eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  source [file join [file dirname [info script]] engine_views_design.tcl]
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set words [at_mean_arrival core_clk]
set at [lsearch $words -reference_pin]
if {$at < 0} {
  puts "FAIL  no reference register for the port budgets"
  puts "CHECK FAIL"
  exit 1
}
set reference [lindex $words $at+1]

set report [open $::env(REPORT_FILE) w]
puts $report "tx*_ready, mode $::env(SIGNOFF_MODE), corner $corner, $check"
puts $report [format "mean clock arrival %.2f ps" [mean_clock_arrival core_clk]]
puts $report "reference register [get_full_name $reference]"
with_output_to_variable arrival {report_arrival $reference}
puts $report $arrival
close $report

foreach port [get_ports tx*_ready] {
  set name [get_full_name $port]
  set path [lindex [find_timing_paths -path_delay $side -from $port -sort_by_slack] 0]
  if {$path eq ""} {
    # The mode's constraints may set no such relation (no hold check in
    # shift, where tx*_ready carries no data)
    puts [format "READY %s %s none -" $name $check]
    set report [open $::env(REPORT_FILE) a]
    puts $report "\n=== $name $check: no path in mode $::env(SIGNOFF_MODE) ==="
    close $report
    continue
  }
  puts [format "READY %s %s %.2f %s" $name $check [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  set report [open $::env(REPORT_FILE) a]
  puts $report [format "\n=== %s %s %.2f ps ===" $name $check [get_property $path slack]]
  close $report
  report_checks -path_delay $side -from $port -to [get_property $path endpoint] -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 2 >> $::env(REPORT_FILE)
}
puts "CHECK PASS"
