# =============================================================================
# flat_timing.tcl       Engine slack through the hierarchy, one mode and corner
# =============================================================================

# Environment: as flat_design.tcl, with REPORT_FILE for the paths,
# PARASITICS naming where the SPEF files came from, and SLACK_LIMIT.
source [file join [file dirname [info script]] flat_design.tcl]

foreach name {REPORT_FILE PARASITICS SLACK_LIMIT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit    $::env(SLACK_LIMIT)
set mode     $::env(SIGNOFF_MODE)
set tag      ${mode}_[string tolower $corner]

# Port, top or pipe of a pin
proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_pipe\d)/} $name -> pipe]} {
    return $pipe
  }
  if {[get_property $pin is_port]} {
    return port
  }
  return top
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set boundary [get_pins u_pipe*/*]
set slack    {}
foreach side {max min} {
  set worst [sta::worst_slack -$side]
  if {![finite $worst]} {
    fail "no constrained $side path in $mode at $corner"
  }
  set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  if {![llength $crossing]} {
    fail "no constrained $side path across the pipe boundary in $mode at $corner"
  }
  set violators [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 \
    -endpoint_path_count 1]
  dict set slack $side worst    $worst
  dict set slack $side tns      [sta::total_negative_slack -$side]
  dict set slack $side crossing [get_property [lindex $crossing 0] slack]
  dict set slack $side count    [llength $violators]
}

foreach {side check} {max setup min hold} {
  puts [format "FIGURE flat_%s_slack_%s_ps %.1f" $check $tag [dict get $slack $side worst]]
  puts [format "FIGURE flat_%s_tns_%s_ps %.1f" $check $tag [dict get $slack $side tns]]
  puts [format "FIGURE flat_%s_violations_%s %d" $check $tag [dict get $slack $side count]]
  puts [format "FIGURE flat_%s_boundary_slack_%s_ps %.1f" $check $tag [dict get $slack $side crossing]]
}

# Setup is judged at SS, hold at both corners
set setup [dict get $slack max worst]
set hold  [dict get $slack min worst]
if {$corner eq "SS"} {
  verdict [expr {$setup >= $limit}] [format "setup slack %+.1f ps in %s at SS (at least %s)" $setup $mode $limit]
} else {
  puts [format "INFO  setup slack %+.1f ps in %s at FF, not judged" $setup $mode]
}
verdict [expr {$hold >= $limit}] [format "hold slack %+.1f ps in %s at %s (at least %s)" $hold $mode $corner $limit]

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

set report [open $::env(REPORT_FILE) w]
puts $report "Flat timing of mup_engine, mode $mode, corner $corner, parasitics: $::env(PARASITICS)"
puts $report "engine $::env(ENGINE_NETLIST) with $::env(ENGINE_SPEF)"
puts $report "pipes  $::env(PIPE_NETLIST) with $::env(PIPE_SPEF), read for [join $pipes {, }]"
puts $report ""
foreach {side check} {max setup min hold} {
  puts $report [format "%-6s worst %8.1f ps  TNS %10.1f ps  %6d endpoints below 0  across the boundary %8.1f ps" \
    $check [dict get $slack $side worst] [dict get $slack $side tns] [dict get $slack $side count] \
    [dict get $slack $side crossing]]
}
close $report

foreach {side check} {max setup min hold} {
  set report [open $::env(REPORT_FILE) a]
  puts $report "\n=== $check: twenty worst paths across the pipe boundary ===\n"
  puts $report [format "%-9s %-9s %9s  %s" from to slack path]
  set crossing [lrange [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack] 0 19]
  foreach end $crossing {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    puts $report [format "%-9s %-9s %9.1f  %s -> %s" [level_of $start] [level_of $stop] \
      [get_property $end slack] [get_full_name $start] [get_full_name $stop]]
  }
  puts $report "\n=== $check: worst path across the pipe boundary ===\n"
  close $report
  set worst [lindex $crossing 0]
  report_checks -path_delay $side -from [get_property $worst startpoint] -through $boundary \
    -to [get_property $worst endpoint] -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)

  set report [open $::env(REPORT_FILE) a]
  puts $report "\n=== $check: twenty worst endpoints of each path group ===\n"
  close $report
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format summary >> $::env(REPORT_FILE)
  set report [open $::env(REPORT_FILE) a]
  puts $report "\n=== $check: worst path ===\n"
  close $report
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  report_checks -path_delay $side -from [get_property $worst startpoint] \
    -to [get_property $worst endpoint] -fields {slew cap fanout} -digits 1 >> $::env(REPORT_FILE)
}

# Each section must be in the report
set channel [open $::env(REPORT_FILE)]
set text [read $channel]
close $channel
foreach check {setup hold} {
  foreach section {"twenty worst paths across the pipe boundary" "worst path across the pipe boundary" \
                   "twenty worst endpoints of each path group" "worst path"} {
    if {[string first "=== $check: $section ===" $text] < 0} {
      fail "report lacks the $check section: $section"
    }
  }
}
if {[regexp -all {Startpoint:} $text] < 4} {
  fail "report holds fewer than four full paths"
}

puts [expr {$failures ? "CHECK FAIL ($failures)" : "CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
