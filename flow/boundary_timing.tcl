# =============================================================================
# boundary_timing.tcl   Worst path of each pipe-boundary class
# =============================================================================

# Environment: BOUNDARY_SETUP (flat, or views for the engine with the pipes'
# timing views), FLAT_CORNER, SIGNOFF_MODE and REPORT_FILE. The flat setup
# takes the environment of flat_design.tcl; the views setup takes ENGINE_DEF,
# ENGINE_SPEF, ENGINE_SDC and PIPE_VIEW_DIR. Setup is reported at SS and hold
# at FF, each path with its clock paths expanded, so that the same class can
# be compared between timers and views.
set setup  $::env(BOUNDARY_SETUP)
set corner $::env(FLAT_CORNER)

if {$setup eq "flat"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} else {
  source [file join [file dirname [info script]] engine_views_design.tcl]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

# Each class is named by its engine ports, or by the pipe pins of a bus that
# stays inside the engine
set classes {
  rx_data   from {rx*_valid rx*_sop rx*_eop rx*_mty* rx*_data* rx*_side*}
  rx_ready  to   {rx*_ready}
  tx_data   to   {tx*_valid tx*_sop tx*_eop tx*_mty* tx*_data* tx*_side*}
  tx_ready  from {tx*_ready}
  bus_in    thru {cfg_req_ready tbl_wr_valid tbl_wr_cmd tbl_wr_data* ack_* core_rst_n mbist_mode mbist_valid
                  mbist_write mbist_addr* mbist_data mbist_clear}
  bus_out   thru {cfg_req_valid cfg_req_last cfg_req_data* tbl_wr_done mbist_fail* mbist_idle core_rst_done}
}
set side [expr {$corner eq "SS" ? "max" : "min"}]

set report [open $::env(REPORT_FILE) w]
puts $report "Pipe-boundary classes, $setup timing, mode $::env(SIGNOFF_MODE), corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"
puts $report "mean clock arrival [format %.1f [mean_clock_arrival core_clk]] ps"
close $report

foreach {class how names} $classes {
  switch $how {
    from {
      set paths [find_timing_paths -path_delay $side -from [get_ports $names] -sort_by_slack]
    }
    to {
      set paths [find_timing_paths -path_delay $side -to [get_ports $names] -sort_by_slack]
    }
    thru {
      set pins {}
      foreach name $names {
        lappend pins {*}[get_pins -quiet u_pipe*/$name]
      }
      set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack]
    }
  }
  if {![llength $paths]} {
    # The mode's constraints may set no such relation (no hold check on the
    # lane ports in shift)
    puts [format "CLASS %-9s %s %8s  %s" $class $side none "no path in mode $::env(SIGNOFF_MODE)"]
    set report [open $::env(REPORT_FILE) a]
    puts $report "\n=== $class: no $side path in mode $::env(SIGNOFF_MODE) ==="
    close $report
    continue
  }
  set worst [lindex $paths 0]
  set start [get_property $worst startpoint]
  set end   [get_property $worst endpoint]
  puts [format "CLASS %-9s %s %8.1f  %s -> %s" $class $side [get_property $worst slack] \
    [get_full_name $start] [get_full_name $end]]

  set report [open $::env(REPORT_FILE) a]
  puts $report [format "\n=== %s: %.1f ps ===" $class [get_property $worst slack]]
  close $report
  report_checks -path_delay $side -from $start -to $end -format full_clock_expanded \
    -fields {slew cap} -digits 1 >> $::env(REPORT_FILE)
}
puts "CHECK PASS"
